==========================================
Run record: top route 4, reserve and delay
==========================================

1. Run
======

``make top_grt NUM_CORES=8`` rebuilt the top from its floorplan on the lane
views of dqm_lane.signoff_4, with the 30 um band under the register file row
and the delay buffer on each tx_fclk port. The lane's stamps were taken
again by hand first, because its pin table and the shared procedure files
had changed its stage inputs, while its databases and views had been shown
to come out identical. The top's placement and tree are those of the
30 um band build of run record "top route 3" (same database checksums up to
global route). The global route was then run with three reserves, and the
tree stage once more with shared delay chains, before the detailed route
of commit b80c16b started. The placed top is shown in
``runs/pictures/dqm_placed.png`` (``make picture_top_placed``).

2. Global route reserve
=======================

Route 3's detailed router left most of its markers on M2 to M4, where its
global route had reserved 20%, 25% and 10%. The same placement was routed
globally with each layer at the platform's 25%, and then with 25% on M2 to
M5 and 10% on M6. The results after the stage's repair are given in the
following table.

======================  ========  =====================  ====================  ====================
Reserve, M2/M3/M4/M6    Overflow  Repair, setup start    Hold buffers          clk_port, SS
======================  ========  =====================  ====================  ====================
20/25/10/10%            0         -22.0 ps, 113          0                     444.9 / 72.8 ps
25% on every layer      0         -295.1 ps, 794         530                   508.8 / 130.0 ps
25/25/25/10% (shared)   0         -105.0 ps, 78          212                   475.0 / 96.9 ps
======================  ========  =====================  ====================  ====================

The setup figures are the stage's own, with ``scan_en`` free, and each
repair ended at 0.0 ps or within 6 ps of it on a scan input. With 25% on
every layer the global router took long ways round the band. The merge
stage bus wr_line[53] started at -295.1 ps, and the trunk's west branch
(``clktrunk_middle`` to ``clktrunk_west``) took 118.5 ps against 84.6 ps
for the east branch, as the following excerpt from the SS path to lane 3
shows.

::

     2   62.3   54.5   45.7   75.0 ^ clktrunk_middle/Y (BUFx12f_ASAP7_75t_SL)
     3   34.5   47.2  118.5  193.5 ^ clktrunk_west/Y (BUFx12f_ASAP7_75t_SL)
     2   18.7   26.2   40.0  233.5 ^ clktrunk_pair2/Y (BUFx12f_ASAP7_75t_SL)

Lanes 0 to 3 received clk_port at 260.1 to 264.0 ps, lanes 4 to 7 at 228.7
to 231.9 ps. The trunk runs along the band on M6 at double width, so M6
went back to 10%, and the lanes' pins then lie within 6.8 ps of each other.

3. Shared delay chains
======================

The hottest window after the tree was the queue manager east of the
register file row (x = 310 to 340 um, y = 130 to 150 um). Its cells fill
72% of it, as the following count by kind shows.

==========================================  ======  ==========
Cells in the window                         Count   Area um2
==========================================  ======  ==========
Link flops (SDFHx1)                         559     203.8
Buffers of the link clock gates' trees      335     88.2
Delay cells on link clock leaves (BUFx2)    550     40.1
Hold buffers                                172     12.5
Other logic, taps and port buffers          --      about 90
==========================================  ======  ==========

The tree stage put each leaf's delay chain ahead of its own leaf buffer, so
each link clock gate, whose two leaf buffers were equally early, took two
chains of three cells. The delay that every leaf below a buffer or clock
gate needs now stands once ahead of that input (``balance_cluster_leaves``
in ``flow/dqm/clock_taps.tcl``). On the same placement the tree stage gave
the following figures.

=========================  ============  ============
Figure at the tree         Leaf chains   Shared
=========================  ============  ============
Delay cells                1,155         212
Of them, queue cluster     782           108
Hold buffers               2,545         2,489
Skew, SS                   60.8 ps       62.7 ps
Skew, FF                   45.5 ps       52.8 ps
=========================  ============  ============

4. Timing at global route
=========================

The shared chains with 25% on M2 to M5 and 10% on M6 were timed at global
route, each corner in a session of its own with the functional SDC. Setup
at SS is met (the eight lockup latches borrow and close at 0.0 ps), and
hold at FF is +5.3 ps. The clock report is given in the following excerpt.

::

   Scene  Group       Sinks  Earliest      Mean    Latest
   slow   lane pins       8     228.1     230.3     234.9
   slow   lane flops   view     378.2     397.7     419.6
   slow   apb           311     396.9     408.7     432.1   tap 2
   slow   packer       1697     380.2     426.4     451.3   tap 5
   slow   queue        2717     390.0     411.2     456.7   tap 1
   slow   row           639     394.3     425.3     475.0   tap 6
   slow   insertion 475.0 ps, skew 96.9 ps
   fast   insertion 315.5 ps, skew 78.5 ps

5. Detailed route
=================

The detailed router's passes are given in the following table, with those
of route 3 for comparison.

=====  ===================  ===================
Pass   Route 3              Route 4
=====  ===================  ===================
1      33,454 (49 min)      27,061 (37 min)
2      8,509 (74 min)       5,724 (57 min)
3      7,518 (69 min)       4,402 (47 min)
4      stopped              588 (46 min)
5      --                   167 (33 min)
6      --                   108 (27 min)
=====  ===================  ===================

The router now writes its markers after every pass. Those of the second
pass lie as the following table shows, counted from
``5_route_drc.rpt-1.rpt``.

==============================================  =======
Area                                            Markers
==============================================  =======
Queue manager (x 300 to 350, y 120 to 160 um)   2,236
Band under the row (x 150 to 300, y 100 to 130)  1,133
Packer, north of y = 160 um                     797
Register file row (x 150 to 300, y 130 to 160)  472
Elsewhere                                       1,086
==============================================  =======

By layer, M2 holds 2,781, M3 1,544 and M4 756, and by kind end-of-line
keep-out 2,390, spacing 1,540 and shorts 689. The nets named most often
after the unnamed logic nets are ``line_data`` (575), the link clock gates'
nets and their tree (about 1,000 together), the merge stage buses (452) and
the register files' read data (244). The link flops of each of the 128
queue entries are spread bit by bit over the whole queue, so each gate's
net spans about 50 x 40 um, and the tree builder put a BUFx12f and two leaf
BUFx12f under each gate. Those 384 buffers and their nets cross the same
window 128 times over. After the fourth pass 338 of the 588 markers were
still in that window, and after the sixth 107 of the 108 (104 of them
within x = 325 to 350 um, y = 130 to 150 um), on M2 to M4.

6. Link clock gates
===================

The placed and clocked top of this run was built again to global route in
a scratch build with two treatments of the 128 link gates, each against
the link clock trees of the routed run. The results are given in the
following table. Density is the fullest 10 um square of the queue window,
slew is the worst at a link flop's clock pin at SS, and timing is
functional, each corner in a session of its own.

=============================  ==============  ==============  ===============
Figure at global route         Builder's tree  Gate alone      One BUFx12f
                               (this run)      (ICGx4)         (committed)
=============================  ==============  ==============  ===============
Fullest square, queue window   77.1%           53.9%           59.9%
Hold buffers at the tree       2,489           1,971           2,273
Hold buffers at global route   212             1               185
Link flop clock slew, SS       --              132.9 ps        66.3 ps
clk_port, SS                   475.0 / 96.9    453.5 / 76.2    452.1 / 76.7
clk_port, FF                   315.5 / 78.5    295.3 / 64.9    299.1 / 64.2
Setup, SS                      0.0 ps          0.0 ps          -9.7 ps, 12
Hold, FF                       +5.3 ps         +6.9 ps         +6.9 ps
=============================  ==============  ==============  ===============

The gate alone gave the emptiest window, but its 133 ps of clock slew at SS
is far over what sign-off allows (60 ps at the typical corner). One BUFx12f
at the middle of each gate's 13 flops keeps the slew at 66.3 ps at SS,
takes two thirds of the buffers out of the window and lowers the skew by
about 20 ps at both corners. The flow now builds the link gates' nets so,
and the next run starts from it. The detailed route of this run is of
commit b80c16b, with the builder's trees.

The 12 setup misses of the last column are on ``flit_ready``, an input
whose budget is counted from the clock of a queue manager register
(``u_queue_mgr.pop[22]``, 438.5 ps at SS) into the packer's queue flops,
whose clock arrives about 75 ps earlier, as the following excerpt shows.
The post-route clock stage picks the cluster taps again on routed timing,
and the figure on the routed top is not known.

::

                      500.0  938.5 ^ input external delay
     1    1.0   14.5    2.2  940.7 ^ flit_ready (in)
                36.9    0.1 1421.3 ^ u_flit_packer.queued_line[1][0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                            1421.3   data arrival time
    15   13.7   19.5   28.6 1471.5 ^ clkbuf_4_14__f_clkroot_packer_regs/Y (BUFx12f_ASAP7_75t_SL)
                20.5    2.2 1473.8 ^ u_flit_packer.queued_line[1][0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

7. Open
=======

The detailed route was cut in its seventh pass, at 103 violations
part-way, so route 4 has no routed database. The router writes no database
before it ends, so the passes are lost with it. The post-route clock stage,
the hold ECO, the final stage and the sign-off run have not run on it. The
next run starts from the present flow, whose tree differs from route 4's in
the link gates' nets only (section 6). That change was judged at global
route only, and its 12 setup misses on ``flit_ready`` are open.
