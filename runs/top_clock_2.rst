======================================================
Run record: top clock trees by bisection, reproduction
======================================================

1. Rebuild of release 1.0
=========================

Release 1.0 was built once more by ``make signoff NUM_CORES=8`` from a
clean clone of commit 4831d07 on another machine of the same kind
(signoff 1.6d). The lane came out the same to the last digit. The top did
not: its sign-off failed the electrical check (nine clock pins over
Liberty's 320 ps at SS, ``clkbuf_leaf_2_clkroot_queue_regs/A`` at
358.3 ps), and the clock script failed the clk_port skew over all sinks
(113.7 ps at SS, 119.6 ps at FF, against 99.0 and 89.0 ps recorded). Flat
hold at FF fell from +6.4 to +2.0 ps. The figures of the two builds are
compared in the following table.

=================================  =====================  =====================
Figure                             Release 1.0            Rebuild
=================================  =====================  =====================
Top verdict                        OPEN (rtl)             FAIL (electrical, rtl)
Worst pin slew at SS               316.2 ps               358.3 ps
clk_port skew, SS and FF           99.0 and 89.0 ps       113.7 and 119.6 ps
Top sinks at SS                    338.6 to 437.6 ps      337.0 to 450.7 ps
Flat hold, func FF                 +6.4 ps                +2.0 ps
First detailed route pass          25,132 markers         25,436 markers
=================================  =====================  =====================

2. First stage that differs
===========================

The stage checksums of the rebuild were compared with release 1.0's build
on this machine (the clone of commit b95a43d, whose flow is that of
4831d07). Synthesis, floorplan and every placement database are
byte-identical. The first database that differs is the tree stage's,
``4_1_cts.odb``, and every later one differs. The tree and global route
stages' metrics are still equal, and the detailed route differs from its
first pass.

The tree stage was run again here, from release 1.0's ``3_place.odb``, in
three scratch folders. With the environment unchanged the log matched
release 1.0's line for line. With glibc's allocator tuned
(``GLIBC_TUNABLES=glibc.malloc.tcache_count=0:glibc.malloc.arena_max=2``),
which moves objects in memory and changes no arithmetic, the list of nets
given to the tree builder came out in another order:

::

   release 1.0:  ... apb_clk u_write_merge.line_clk u_flit_packer.flit_clk u_write_merge.header_clk ...
   tuned malloc: ... apb_clk u_flit_packer.flit_clk u_write_merge.header_clk u_flit_packer.g_beat\[0\].beat_clk ...

``clock_prep.tcl`` collected the clock gates' output nets as database
handles and walked them through ``lsort -unique``, which sorts the
handles' text, and that text holds the object's address. The walk sets the
order in which the 128 link gates' leaf buffers are made and the order of
the builder's nets, so the database's instance and pin order followed the
heap. Two tree stages in two folders with the environment unchanged
already gave databases that differ in bytes, and their global routes the
same guides but another order of the link buffers' supply pins. The
detailed router, which walks the design in database order, then takes a
different first pass.

The walk is now by net name (commit 504d58e). The one other sort of
handles in the top's flow, on the clock cells in
``flow/common/clock_cells.tcl``, only swaps each cell's master, which
does not depend on the order.
The tree stage of the new top was then run three times from one placed
database, in the build folder, in a scratch folder with a longer path and
in a scratch folder with the tuned allocator. The three ``4_1_cts.odb``
are byte-identical (sha256 7b71734f...).

The lane's flow sorts its TX launch flops the same way
(``flow/dqm_lane/cts.tcl``), and picks the leaf that clocks most of them,
so a tie could go either way. The lane stays as released, and its scripts
are not changed: its databases differ in bytes between builds, while
every figure and its GDS geometry repeat.

3. Cause of the spread
======================

The rebuild's clock report (sign-off's extraction, OpenSTA on the sign-off
netlists) put the queue manager's cluster alone over 91.4 ps at SS, from
359.3 ps (leaf 22) to 450.7 ps (leaves 2 to 7 and 18 to 21), and the
register files' clock pins at 337.0 to 369.1 ps, ahead of every flop.
On release 1.0's tree stage the flow's tree builder had made an H-tree of
up to ten levels below the queue cluster's root, 284 ps at SS on
placement estimates, and one of its nets drove ten leaf buffers spread
over 121.8 um (262 ps of slew at SS already on placement estimates).
Leaves 2 to 7 and 18 to 21 hang on that net. The register files hung on
the net above the earliest flop leaf within 60 um, which also drove the
row's flop leaves over 175 um. The trunk's two legs from the middle of the
row to the sides ran about 110 um each with no repeater, at 173 and
145 ps of slew on release 1.0's own extraction, and the west side's input
came 11.6 ps after the east side's.

4. Change
=========

The tree below each cluster root is now built by the flow's own script
(``flow/dqm/clock_tree.tcl``, commit 504d58e), as the specification,
section 10.1, describes: leaves of at most 16 flops within 24 um, cut by
bisection, under a tree of fanout four cut top down, the clock gates under
a second such tree on the same root, and every clock gate with more than
16 flops under a tree of its own. The register files hang under a tree of
their own on the row's root. Each trunk leg has a repeater halfway. The
global route stage trims and adds the leaves' delay cells on its own
parasitics, balances the trunk's sides, picks the taps for the least
spread of the lanes and the cluster together, and routes the top globally
again after each step. The last ECO stage's clock session picks the taps
once more on the routed top (commit 21a59da), since the ECO stage before
it routes the whole top from a new global route.

The top was built from synthesis with these scripts and the RTL's register
names (run record "top register names and the rtl check") at NUM_CORES 8
as run "top clock 2".

5. Clock at each stage
======================

The following table gives the flow's own clock reports of run top clock 2
against release 1.0's build. The lane flops are each lane pin's arrival
plus the lane's own range from its timing view.

====================================  ==================  ==================
Stage (flow's report)                 Release 1.0         Top clock 2
====================================  ==================  ==================
Tree stage, placement estimates       70.7 / 60.3 ps      42.5 / 47.2 ps
Global route, after its taps          71.2 / 64.4 ps      69.1 / 67.1 ps
Detailed route, its first extraction  90.5 / 88.5 ps      86.4 / 75.9 ps
After the route stage's clock edits   105.9 / 98.9 ps     46.8 / 49.4 ps
After the ECO stage's whole route     --                  48.7 / 57.3 ps
After the last ECO's clock session    --                  47.5 / 57.8 ps
Sign-off extraction (clock script)    99.0 / 89.0 ps      58.1 / 64.6 ps
====================================  ==================  ==================

Each figure is the clk_port skew over the lanes' flops and every top sink
at SS and FF. The release's own global route stage and the route stage
read their figures after the taps that they picked, and the route stage's
figures of top clock 2 are estimates on the extraction before its route
of the changed nets. The global route stage's taps missed: its first
global route put the lanes' pins at 229.6 to 262.1 ps at SS and its last
at 227.9 to 235.6 ps, and the clusters came out 20 to 30 ps early of the
lanes after the route. The route stage picked the taps again on its
extraction (skew over 70 ps) and the last ECO stage's clock session kept
them.

The lanes' pins at SS came out as follows, west group first.

::

   global route, first route   248.7 248.7 262.1 259.2 241.1 241.1 229.6 231.2
   global route, last route    232.6 235.6 231.5 231.3 228.7 227.9 232.4 232.2
   detailed route              218.1 221.5 218.7 218.0 216.0 216.6 220.6 220.5
   after the ECO stage's route 222.6 223.5 226.5 224.1 212.4 212.7 217.4 215.8

The trunk's sides were even at global route (+1.0 ps west less east) and
the ECO stage's new route of the whole top put the west side about 9 ps
later again. The last ECO stage does not balance the sides, since a swap
of a routed repeater needs its two nets routed again.

6. Sign-off
===========

The top was judged by sign-off run dqm.signoff_8 (signoff 1.6d, -j 10) on
run top clock 2's database, with the lane's run dqm_lane.signoff_5 (the
released lane, SIGNOFF PASS, 28 checks), and the own scripts read that
run's extraction. The figures are compared with release 1.0 in the
following table.

======================================  ======================  ======================
Figure                                  Release 1.0             Top clock 2
======================================  ======================  ======================
Verdict                                 OPEN (rtl)              FAIL (rtl, slack,
                                                                record)
Setup, func, SS                         0.0 ps (latch borrows)  -263.1 ps (latch 7's
                                                                scan path)
Hold, func FF / shift FF                +10.1 / +10.2 ps        +1.9 / +10.0 ps
Worst pin slew at SS                    316.2 ps                255.4 ps
rtl check, registers proved             3,248 of 5,120          5,416 of 5,420
Cell area                               5,297.9 um2             5,623.8 um2
Wire length                             800,104 um              789,627 um
Power (workload, TT)                    135.7 mW                137.6 mW
IR drop, VDD / VSS                      1.070 / 1.099%          1.136 / 0.938%
DRC, LVS, routing                       pass                    pass
clk_port insertion, SS / FF             437.6 / 301.2 ps        422.7 / 290.0 ps
clk_port skew, SS / FF                  99.0 / 89.0 ps          58.1 / 64.6 ps
Worst clock tree pin, SS / TT / FF      not measured            145.2 / 137.5 /
                                                                133.9 ps
Flat hold, func SS / FF                 +9.2 / +6.4 ps          +9.1 / +6.4 ps
Flat register setup, func SS            +12.3 ps                -53.1 ps
Capture skew, all lanes, SS and FF      10.3 to 11.0 ps         10.3 to 11.0 ps
rx_fclk insertion from the top, SS      137.0 to 137.4 ps       137.0 to 137.4 ps
TX window at the top's pins, SS         -28.3 to -18.8 ps       -28.4 to -18.7 ps
SLVT share of the top                   16.2%                   16.4%
Scan shift, every chain                 0 bits differ           0 bits differ
======================================  ======================  ======================

Release 1.0's register setup figure is that of the flat timing script's new row
on release 1.0's sign-off outputs. The worst pin slew of top clock 2 is on
the data input of lockup latch 7, the path that fails setup. The worst
tree pin is the input of a BUFx2 delay cell of the queue cluster, 4.8 ps
under the tree's limit at SS.

7. What failed
==============

The top is not signed off. Two checks fail, and both stood in
``signoff/pending``:

::

   fail setup/func/SS: -0.26307 ns (at least 0), scan_lockup_7/Q to u_queue_mgr.retire_tag[39]$_DFFE_PP_/SI
   fail registers: 4 of 5420 registers' next states differ from the RTL: u_queue_mgr.pool_line_used[4], ...

The setup miss is a functional-mode scan path. Every lockup latch stands
at the packer's cluster root (288 um, 171 um), and chain 7 runs from lane
7's scan_out (454 um, 104 um) up to its latch and back down to the
segment's first flop (446 um, 106 um). After the latch the link takes
790 ps of wire and repeaters. Release 1.0 had links of the same kind and
passed them by borrowing at the latch. The cure is to stand each latch
beside the first flop of its segment and clock it from that flop's leaf.

The rtl check passes on the placed top of this run (run
dqm.rtl_3_3_place_gp, 6 of 6 items) and fails from the tree stage on (run
dqm.rtl_4_cts, the same four registers). The four registers sum the
lanes' ``g_lane_use[l].line_held``, whose bits 4 to 7 are always 0, and
synthesis keeps one flop of those bits in each lane. The likely cause is
that the check no longer pairs the merged bits once the tree stage has
repaired the top. The equiv check proves the routed netlist equal to the
synthesized one. The cure is to size the held registers to their range in
the RTL, so that no register is merged.

The RTL cure was made afterwards: the lanes' held pool counts keep only
the bits they can hold (6 for headers, 4 for lines), the bench passes
(run rtlfix.bench), and the rtl check alone on the tree stage's database
of a scratch build of that RTL passes (run dqm_fix.rtl_4_cts, 5,372 of
5,372 registers, 2,268 macro inputs). The routed top of that RTL was not
built. The latch cure was not built either, so release 1.1 was not made, and the second build
at another thread count was not run. The flow's functional rounds also
time the scan inputs (scan_en is left free in the flow), and report the
same path at about -263 ps after each repair.
