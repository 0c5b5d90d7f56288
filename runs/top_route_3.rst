==============================================
Run record: top route 3, on the signed lane
==============================================

1. Run
======

``make top_route NUM_CORES=8`` rebuilt the top from synthesis on the lane
views of dqm_lane.signoff_4, with the revised clock distribution, floorplan,
tap cells and power grid of the run records "top clock distribution" and
"top floorplan, taps and power grid", and the write grant registered at
each merge stage. Synthesis to global route ran on the sources of commit
9b9a198. The route stage's stamp was taken at commit 639534a (shift
budget from the tester's strobe).

The detailed router did not converge. It was stopped after its third pass,
with 7,518 violations left, so this run has no routed database, no
extraction and no sign-off run. The figures below are the flow's, on its
own estimates.

2. Placement, tree and global route
===================================

Synthesis, floorplan and placement took 9 minutes, the tree 15 and the
global route with its repair 15. The global route left no overflow on any
layer (M2 26.6%, M3 23.0%, M4 25.5%, M5 14.7%, M6 20.1%, M7 2.6% used).
The placed top of this run is shown in ``runs/pictures/dqm_placed.png``
(``make picture_top_placed``). The following table gives the top's cells
after the global route, read from ``5_1_grt.odb``.

=====================  ==========
Figure                 Value
=====================  ==========
Core cells             40,835
Cell area              5,539.8 um2
Hold buffers           4,124
Clock delay cells      806
SLVT share             17.5%
=====================  ==========

Timing at global route, each corner in a session of its own with the
functional SDC (``scan_en`` held at 0), is given in the following table.

=========================  =====================  ==========================================
Check                      Worst, endpoints       Where
=========================  =====================  ==========================================
Setup, SS                  -34.0 ps, 86           40 ``tx_credit`` pins (-3.0 to -4.2 ps),
                                                  33 link clock gate enables, lockup latch 0
                                                  into the APB flops' scan inputs (-34.0 ps)
Hold, FF                   -20.8 ps, 94           queue manager flops on late clock leaves
=========================  =====================  ==========================================

The write merge paths that failed dqm.signoff_1 by 93.8 ps are no longer
among the misses, which is the effect of the grant copies at each merge
stage. The ``tx_credit`` window is the same in every lane and is read
through the lane's views, which derate the lane's whole clock path while
flat timing would give back the common part.

The lockup latch path is a clk_port to pclk crossing that carries data in
shift only. In functional mode it is timed at the nearest edges of the two
clocks (a falling clk_port edge at 9,443.5 ps against the pclk edge at
10,000 ps). Lockup latch 0 stands at the packer's cluster root, 220 um east
of the APB flops, so its wire needs three BUFx16f. dqm.signoff_1 passed the
same path by 53.7 ps with two.

3. Clock
========

The tree's report at global route (``clock_grt.rpt``) is given in the
following excerpt.

::

   Scene  Group       Sinks  Earliest      Mean    Latest
   slow   lane flops   view     385.7     415.5     445.7
   slow   apb           376     402.7     416.8     428.6   tap 2
   slow   packer       1756     415.4     431.0     452.1   tap 6
   slow   queue        2588     415.1     446.4     549.5   tap 0
   slow   row           644     387.4     435.8     470.5   tap 5
   slow   insertion 549.5 ps, skew 163.8 ps
   fast   insertion 408.8 ps, skew 156.4 ps

About 30 of the queue cluster's sinks read 100 ps later than the cluster's
mean. They hang on leaves behind BUFx2 delay cells that the tree stage put
in on placement estimates, and the same late capture clocks give the 94
hold misses. The post-route clock stage (``flow/dqm/clock_eco.tcl``) now
takes those cells out again, last first, wherever a removal brings a leaf
nearer to its cluster's mean, before it picks the cluster taps. It was
tried on a copy of the global-routed database with the flow's estimates,
as the following table shows.

=========================  ============  ============
Figure                     Before        After
=========================  ============  ============
Delay cells removed        --            17
Skew, SS                   163.8 ps      119.5 ps
Skew, FF                   156.4 ps      109.8 ps
Latest sink, SS            549.5 ps      505.2 ps
Hold, FF                   -20.8 ps, 94  +1.0 ps, 0
Setup TNS, SS              -390.7 ps     -171.7 ps
=========================  ============  ============

The skew is still over the 100 ps limit on these estimates, which read the
clock nets about 70 ps late. The routed figure is unknown.

4. Detailed route
=================

The router's passes are given in the following table. The machine was
shared with two other jobs during the second pass.

=====  ==========  ========
Pass   Violations  Time
=====  ==========  ========
1      33,454      49 min
2      8,509       74 min
3      7,518       69 min
=====  ==========  ========

The third pass's count by layer and kind is given in the following excerpt.

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    154      0     91      0
   EOL                  0    463      0    136      0    140      0     17
   Metal Spacing      238    205      0   1056      0    359      0     95
   Short                0    530     20    245      3    292      1     62
   eolKeepOut           0   1801      0    451      0    680      0     71

The lane's own route went from 5,704 to 593 in its second pass and was
clean in its seventh. The top's count fell by 12% in the third pass, so at
that rate the route would not have ended within the session. The router
writes no marker file before its fifth pass, so the markers of this run
were not placed on the layout. In dqm.signoff_1, whose route was cut after
two passes, the 6,519 markers lay in three places: the queue manager east
of the register file row (x 325 to 375 um, y 120 to 150 um, about 1,700),
the band under the register file row (y 100 to 120 um, about 1,000, on the
write merge's stage buses and ``line_data``) and the packer above the row.

5. Capacity
===========

The top's global route reserves 10 to 25% of each layer
(``flow/dqm/grt.tcl``), less than the platform's 25%, because the band
under the register file row overflowed with more. To see where the router
runs short, the placed and clocked top (``4_cts.odb`` of this run) was
routed globally once more in a scratch session with 50% reserved on M2,
40% on M3 and 30% on M4 to M7, and three rounds against congestion. Its
report is given in the following excerpt.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              765261        270126           35.30%             3 /  0 / 875
   M3             1122566        374718           33.38%             0 /  2 /  4
   M4             1006067        353522           35.14%             6 /  0 / 3463
   M5              982772        245011           24.93%             1 /  2 /  8
   M6              901227        263337           29.22%             4 /  0 / 5090
   M7             1288627         72595            5.63%             1 /  1 /  2

Almost all of the overflow (9,431 of 9,442) is on the horizontal layers.
Summed over 25 um columns it lies between x = 150 and 300 um, the width of
the register file row, and over 10 um rows in two bands: the register file
row itself (y = 130 to 150 um, 3,398) and the lanes' top halves under it
(y = 50 to 90 um, 3,116), where the top can route only on M6 and M7 above
the partitions. The nets that cross the overflowing tiles most often are
the merge stage buses (``u_write_merge.stage_bus``, 2,648), the lanes'
header and line buses (``hdr_beat`` 1,729, ``line_data`` 1,470,
``hdr_rsp_beat`` 1,404) and the register files' read data. Every lane's
buses run sideways to a row that is a third of the die wide, and across the
row the register files leave only M6 free for them.

6. Band under the row
=====================

As a first step the band under the register file row was deepened from
20 to 30 um inside the same 80 um strip (``MACRO_ROW_GAP``), in a scratch
build of the same netlist, run to the tree, and routed globally with the
same 30 to 50% reserve. The results are given in the following table.

=========================  ==========  ==========
Figure                     20 um band  30 um band
=========================  ==========  ==========
Overflow, all layers       9,442       2,171
Overflow, M4 and M6        8,553       1,848
Hold buffers at the tree   3,547       2,359
Skew at the tree, SS       75.6 ps     61.0 ps
Setup at the tree, SS      -54.4 ps    -32.0 ps
=========================  ==========  ==========

The setup figures are the tree stage's, which time the scan inputs with
``scan_en`` free. The scratch build was then taken through the flow's
global route (``make top_grt``, with the flow's own reserve, overflow 0) and
timed there, each corner in a session of its own with the functional SDC,
as the following table shows against this run.

=========================  ==========  ==========
Figure at global route     20 um band  30 um band
=========================  ==========  ==========
Setup, SS                  -34.0 ps    -4.2 ps
Setup endpoints missing    86          40
Hold, FF                   -20.8 ps    +6.6 ps
Insertion and skew, SS     549.5 ps,   438.2 ps,
                           163.8 ps    70.0 ps
Insertion and skew, FF     408.8 ps,   302.0 ps,
                           156.4 ps    63.6 ps
Hold buffers added         184         4
=========================  ==========  ==========

With the 30 um band, only the 40 ``tx_credit`` pins miss (-3.0 to -4.2 ps,
the same in every lane, through the lane's views), while the same pins hold
by +27.3 ps at SS. One SLVT BUFx2 at each ``tx_fclk`` port
(``flow/dqm/resize.tcl``) was then added in the same scratch build, placed
again and taken to global route. The TX window's worst slack is given in
the following table.

===========  ==================  ==================
Corner       Without the buffer  With the buffer
===========  ==================  ==================
Setup, SS    -4.2 ps             +10.3 ps
Hold, SS     +27.3 ps            +10.0 ps
Setup, FF    +18.7 ps            +27.0 ps
Hold, FF     +40.0 ps            +30.2 ps
===========  ==================  ==================

With the buffer the global route shows no setup miss at SS (worst 0.0 ps)
and one hold miss at FF (-0.3 ps on a write merge scan input), with
clk_port at 444.9 ps and 72.8 ps of skew at SS and 288.1 ps and 48.2 ps at
FF. The buffer is taken into the flow for the next run. The remaining overflow is horizontal, between x = 175 and
275 um, on the merge stage buses, the lanes' header buses and the register
files' read data. The 30 um band is taken into the flow for the next run.
It leaves 16.4 um for the packer north of the row, whose timing was not
judged beyond the tree.

7. Next
=======

The next run starts from the 30 um band and is judged at global route with
the platform's reserve before a detailed route. If overflow is left, the
register file row and the merge stages have to be spread along the lane
row, so that each lane's buses rise into a stage above it and only the
merged bus runs sideways.
