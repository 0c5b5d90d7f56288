==================================================
Run record: top lockup latches and reset placement
==================================================

1. Run
======

Run "top lockup 1" is the top level ``dqm`` built from synthesis with
``make top_final NUM_CORES=8`` on commit f9c9dc6, whose RTL is that of
233ff8c (the lanes' held pool counts at their own width), on the lane views
of lane ECO 2. It took 3 h 11 min. The lane build is unchanged. Its sign-off
was run again as dqm_lane.signoff_6, because the levels check takes a lane
run as stale once any RTL file of the design changed (here the top's
``dqm_queue_mgr.sv``). The top was judged by sign-off runs dqm.signoff_9 to
dqm.signoff_11 (signoff 1.6d, -j 6 and -j 10), and the own scripts ran on
the extraction of dqm.signoff_9:

::

   signoff run signoff/dqm.toml -j 10 --record --out build/signoff/dqm.signoff_11 \
     -D lane_report=build/signoff/dqm_lane.signoff_6/report.json
   make signoff_step_flat_timing SIGNOFF_CHECKS=build/checks/dqm.signoff_9 \
     SIGNOFF_TOP_OUT=build/signoff/dqm.signoff_9 SIGNOFF_LANE_OUT=build/signoff/dqm_lane.signoff_5

and likewise for the steps clock_skew_top, handoff, parasitics_top,
vt_share, floorplan_top, scan_shift and xprop.

2. Causes
=========

Sign-off run dqm.signoff_8 (run top clock 2) failed setup in functional
mode by 263.1 ps at SS on one scan link:

::

   FAIL  slack   setup func SS  scan_lockup_7/Q to u_queue_mgr.retire_tag[39]/SI  -0.2631 ns

Every lockup latch was a DLLx1 clocked by one BUFx4 at the packer's cluster
root (288 um, 171 um). Chain 7 came from lane 7's ``scan_out`` (454 um,
104 um) up to the latch and went back down to its segment's first flop
(446 um, 106 um), 790 ps of wire and repeaters after the latch, which opens
half a period after its early clock. In release 1.0 the same kind of link
passed with 0.0 ps by borrowing.

The flat timing script of the same run failed at SS by 53.1 ps from the
``rst_n`` flop to ``u_lane7/u_line_asm.line_valid``. Placement had drawn
the flop, which resets the top and all eight lanes in one cycle, to its
synchronizer at the west end, 440 um from lane 7. The top's sign-off
through the lane's view passed the same path by 31.9 ps, because the
view's setup arc at ``rst_sync_n`` is a scalar written at an ideal input
slew, while the top's wire reached the pin at 273 ps of slew and the
lane's first buffer behind it took 170 ps.

3. Fixes
========

* Chains 1 to 7 enter the top through a DHLx1 instead (scan_stitch.tcl).
  The tree stage orders the segment from the lane's ``scan_out``, then
  clocks the latch from the leaf of the first flop and places it beside
  that flop (cts.tcl). The latch is open while its clock is high, so it
  holds the lane's bit through the low phase, and the first flop never
  takes a bit that the lane launched at the same edge, whichever tree is
  later, by up to half a period. Chain 0 keeps its two DLLx1 latches at
  the roots, since its pclk segment is not balanced to clk_port.
* The ``rst_n`` flop, its inverter and ``rst_n_buf`` move to the middle of
  the lane row after global placement, the placement's buffers on the
  reset nets are removed, and repair_design buffers them again from there
  (resize.tcl). The longest reach is about 230 um each way.

The tree stage's log shows the latches beside their first flops:

::

   Reset flop rst_n$_DFF_P_ at 228.3 111.6 um, 54 placement buffers removed
   Lockup scan_lockup_7 on clkbuf_tree_queue_leaf_85_out beside u_queue_mgr.g_order\[7\].released\[14\]$_SDFF_PN0_ at 451.4 106.4 um
   Scan hold under one leaf: 3989 links, slack worst 14.9 ps, median 24.2 ps

4. Flow
=======

The detailed route converged in seven passes (23,090, 4,109, 3,375, 229,
16, 12, 0 markers), the ECO stage's route of the whole top in eight
(23,863 to 0), and the last ECO stage's route in six (639 to 0). The flow's
clock reports give the clk_port skew over lanes and top at SS and FF as
follows.

====================================  ==================  ==================
Stage (flow's report)                 Top clock 2         Top lockup 1
====================================  ==================  ==================
Tree stage, placement estimates       42.5 / 47.2 ps      42.2 / 43.6 ps
Global route, after its taps          69.1 / 67.1 ps      74.3 / 64.8 ps
Detailed route, its first extraction  86.4 / 75.9 ps      84.2 / 74.5 ps
After the route stage's clock edits   46.8 / 49.4 ps      48.1 / 48.6 ps
After the ECO stage's whole route     48.7 / 57.3 ps      50.6 / 45.4 ps
After the last ECO's clock session    47.5 / 57.8 ps      50.5 / 46.5 ps
Sign-off extraction (clock script)    58.1 / 64.6 ps      52.4 / 53.2 ps
====================================  ==================  ==================

5. Sign-off
===========

dqm.signoff_9 failed two checks, both on stale inputs rather than on the
layout: slack had nothing left under its pending row (the row was then
removed), and levels found the lane's run dqm_lane.signoff_5 older than
the top's RTL. dqm_lane.signoff_6 passed on the same lane build (SIGNOFF
PASS, 28 checks). dqm.signoff_10 was started before the lane's run had
written its report, and its power, ir and levels checks stopped on the
missing file. dqm.signoff_11 then judged the same top again, with its
figures recorded:

::

   SIGNOFF PASS dqm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures against run top clock 2 are given in the following table.

================================  ======================  ======================
Figure                            dqm.signoff_8           dqm.signoff_9 and 11
================================  ======================  ======================
Setup, func SS, TT, FF            -263.1 / -21.2 / 0.0    0.0 / 0.0 / 0.0 ps
                                  ps                      (latches borrow)
Lockup 7 to its first flop, SS    -263.1 ps               +742.9 ps
Hold, func SS / FF                -- / +1.9 ps            +8.1 / +10.1 ps
Hold, shift SS / FF               --                      +27.0 / +10.1 ps
Worst slew, SS                    255.4 ps                263.6 ps (limit 320)
rtl check                         4 registers differ      6 of 6 items pass
Cell area                         5,623.8 um2             5,541.0 um2
Wire                              --                      790,454 um
Power                             137.6 mW                137.08 mW
IR drop, VSS / VDD                1.136 / -- %            1.093 / 1.090 %
DRC, LVS, routing                 pass                    pass
================================  ======================  ======================

The own scripts on dqm.signoff_9's extraction all pass. Flat timing gives
setup 0.0 ps in func (the latches' borrowing) and +4.56 ns in shift, hold
+9.1 / +6.4 ps in func and +32.3 / +8.4 ps in shift at SS / FF, and a worst
register-to-register setup of +27.1 ps at SS (``u_queue_mgr.sel_hdr[7]``
to ``u_lane7/u_line_asm.hdr_beat[53]``) and +421.5 ps at FF. The reset
path to lane 7 is no longer the worst. The clock script gives insertion
415.4 / 282.6 ps and skew 52.4 / 53.2 ps at SS / FF over 31,587 sinks,
and a worst tree pin of 93.0 ps at SS against the tree's 150 ps. Each
lane's capture skew is 10.3 to 10.6 ps at SS, rx_fclk insertion 137.0 to
137.4 ps, and the TX window -28.4 to -18.8 ps at SS. The SLVT share is
17.9% of the top's cells and 11.2% of the lane's, the scan shift
simulation compares every bit of all eight top chains and the lane's
chain with none differing, and the four-state simulation passes.

6. Not done here
================

Release 1.1 is not made by this run. It is made by ``make signoff`` on a
clean clone, and the second build of the same commit at NUM_CORES 4 was
started in a scratch folder after this run's routing ended. Through
global route its figures equal this run's (the placed database is
byte-identical, the tree and global route databases differ in bytes
only).

The lane's timing view gives every input's setup as a scalar at an ideal
input slew, so a top wire that reaches a lane pin slowly reads better at
the top than flat. Only the flat timing script sees that, and it passed
here by 27.1 ps.
