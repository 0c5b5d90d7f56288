==========================
Run record: release 1.1
==========================

1. Run
======

Release 1.1 is one ``make signoff NUM_CORES=8`` on a clean clone of commit
7d80958 with an empty ``build/``, on a newly installed machine of the same
kind (signoff 1.6d). The clone stood beside the locked limits, so the lock
check compared them. Every flow stage ran at 8 threads and the sign-off
command at ``-j 8``. The top was rebuilt from synthesis on the lane's
views, and the lane from its RTL with the sources of release 1.0. Beside
the top's flow, the lane was also judged with the release bars (run
dqm_lane.release_1_1, ``-j 3``), and once the top's flow had ended, the
top too (run dqm.release_1_1, ``-j 4``, reading the lane report of
dqm_lane.release_1_1). The end of the machine's session stopped that run
in its DRC check, and it ran again in full from 02:54 to 04:15.

The make steps of release 1.1 ran in the following order and times.

==================  =========  ==========  ===========================================
Step                Ended      Took        Result
==================  =========  ==========  ===========================================
lane_final          21:00      55 min      pass
lane_abstract       21:01      1 min       pass
top_final           00:52      3 h 51 min  pass
signoff_lane        01:11      19 min      pass, SIGNOFF PASS (28 checks)
signoff_top         01:52      41 min      pass, SIGNOFF PASS (30 checks)
views               02:21      13 min      pass
flat_timing to      02:54      33 min      pass, each of the ten steps
xprop
eco_synth           02:09      1 min       pass
eco_layout          02:49      40 min      pass, with 23 nets left open (see below)
signoff_eco1        03:37      48 min      fail, SIGNOFF FAIL
flat_timing_eco1    04:05      28 min      fail on the open nets, the rest pass
to xprop_eco1
==================  =========  ==========  ===========================================

The run started at 20:05. The top's flow took 40 minutes longer than
run top lockup 1's 3 h 11 min, because the second build (section 2) ran
beside it until 23:02. The machine's session ended at about 02:00, while
the views step ran, and every process ended with it. The remaining steps
were taken up at 02:08 in the same tree with ``make signoff NUM_CORES=8
SIGNOFF_STEPS=...``, in two invocations side by side: the views and the
released top's own scripts in one, functional ECO 1's steps in the other.
The steps that had ended were not run again.

Every step of the released design passed. Functional ECO 1's steps, which
ran here on a routed top for the first time, failed: its route left 23 of
its 109 nets open with no marker, and its patched bench read one flit too
many at seeds 2 and 3. Both causes and their fixes are in the run record
"functional ECO 1". They lie in the ECO's files only, so the released
design and its sign-off stand.

2. Reproduction
===============

The top's flow inputs of commit 7d80958 are those of commit f9c9dc6,
whose build on the previous machine was run "top lockup 1". The later
commits changed documents, sign-off configurations, the ECO's files and
the steps of ``make signoff`` only. The previous machine's databases were
not kept, so the two builds are compared by the figures that both
recorded.

* The detailed route went 23,090, 4,109, 3,375, 229, 16, 12 and 0
  markers, the route of the whole top in the ECO stage 23,863, 4,141,
  3,243, 205, 9, 6, 6 and 0, the last ECO stage's clock session 480, 24,
  14, 2, 2 and 0, and its final route 639, 54, 25, 4, 4 and 0. Run top
  lockup 1 recorded the same first and last counts and the same number
  of passes for each route.
* The flow's clock reports give the same insertion and skew at every
  stage to the tenth of a ps: 42.2 / 43.6 ps of skew at SS / FF in the
  tree stage, 74.3 / 64.8 ps at global route, 84.2 / 74.5 ps on the
  detailed route's first extraction, 48.1 / 48.6 ps after the route
  stage's clock edits, 50.6 / 45.4 ps after the ECO stage's route and
  50.5 / 46.5 ps after the last ECO stage's clock session. The tree
  stage's log places the reset flop and lockup latch 7 at the same
  coordinates, and finds the same 3,989 scan links under one leaf.
* The layout picture drawn from the release's routed top
  (``make picture_top_routed``) is the committed file byte for byte.
* The lane's sign-off runs give release 1.0's figures to the last digit,
  and their record check (within 2% of ``runs/signoff.csv``) passed.
* The own scripts give run top lockup 1's figures on every line that its
  record holds, both in ``make signoff`` on signoff.dqm's extraction and
  when run by hand on dqm.release_1_1's: flat hold +9.1 / +6.4 ps
  in func and +32.3 / +8.4 ps in shift at SS / FF, register-to-register
  setup +27.1 ps at SS from the same path, clk_port insertion 415.4 /
  282.6 ps with 52.4 / 53.2 ps of skew over 31,587 sinks, the worst tree
  pin 93.0 ps at SS, capture skew 10.3 to 10.6 ps and rx_fclk insertion
  137.0 to 137.4 ps at SS, and the SLVT shares 17.9% and 11.2%.

A second build of the same commit at NUM_CORES 4 ran in a scratch folder
beside the release, on the release's lane. Its databases are byte for
byte the release's from synthesis through placement, the tree and global
route (``1_2_yosys.v``, ``2_floorplan.odb``, ``3_3_place_gp.odb``,
``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``), and its detailed route
gave the release's 23,090 and 4,109 markers in its first two passes.
The thread count therefore does not move this layout, so this build
cannot show the margin that a move would test. Its router was stopped by
the kernel for lack of memory at 23:02, in its third pass, while the
release's ECO stage routed the whole top beside it (the two routers held
about 23 and 25 GB of the machine's 47 GB).

The second build was therefore taken up again from its global route so
that its layout moves. Its detailed route and every later stage run at
NUM_CORES 6 with ``-or_seed 11 -or_k 1``, which shuffles the order in
which each router worker takes its nets. The release's ``-or_seed 7``
shuffles nothing on its own, since ``-or_k`` is 0 by default: a first
try with ``-or_seed 11`` alone gave the release's 23,090 markers again.
With the shuffle the passes went 23,105 and 4,507, against the release's
23,090 and 4,109. The second build then stands for a rebuild that moves
the layout a little from the detailed route on, as another machine can.
It had not ended when this record was written.

3. Figures
==========

The release's figures are compared in the following table with release
1.0 as recorded and with the rebuild of release 1.0 on another machine.
The top's setup slack of 0.0 ps is a scan lockup latch borrowing on a
functional-mode path from a lane's ``scan_out``. The worst functional
register-to-register paths of the flat timing script are
``u_queue_mgr.sel_hdr[7]`` to ``u_lane7/u_line_asm.hdr_beat[53]`` at SS
(+27.1 ps) and ``rst_n`` to ``u_apb_regs.lane_err_clear[7]`` at FF
(+421.5 ps).

=====================================  =====================  =====================  =====================
Item                                   Release 1.0            Rebuild of 1.0         Release 1.1
=====================================  =====================  =====================  =====================
Lane verdict                           PASS, 27 checks        PASS, the same         PASS, 28 checks
                                                                                     (signoff.dqm_lane;
                                                                                     dqm_lane.release_1_1
                                                                                     with the release bars)
Lane setup SS, hold FF                 +15.6 ps, +4.4 ps      the same               +15.6 ps, +4.4 ps
Lane cell area, power                  3,060.2 um2, 4.88 mW   the same               3,060.2 um2, 4.88 mW
Top verdict                            OPEN (rtl)             FAIL (electrical),     PASS, 30 checks
                                                              rtl open               (signoff.dqm;
                                                                                     dqm.release_1_1
                                                                                     with the release bars)
Worst slew at SS                       316.2 ps               358.3 ps, 9 pins over  263.6 ps, 0 pins over
Top setup func SS                      0.0 ps                 --                     0.0 ps
Top hold func SS, func FF, shift FF    +8.2, +10.1, +10.2 ps  --                     +8.1, +10.1, +10.1 ps
Top cell area, wire                    5,297.9 um2,           5,307.6 um2,           5,541.0 um2,
                                       800,104 um             798,740 um             790,454 um
Top power, IR drop                     135.68 mW, 1.099%      135.82 mW, --          137.08 mW, 1.093%
Detailed route, first pass             25,132 markers         25,436 markers         23,090 markers
clk_port insertion and skew, SS        437.6 ps, 99.0 ps      450.7 ps, 113.7 ps     415.4 ps, 52.4 ps
clk_port insertion and skew, FF        301.2 ps, 89.0 ps      --, 119.6 ps           282.6 ps, 53.2 ps
Worst clock tree pin, SS               --                     358.3 ps               93.0 ps (limit 150)
Flat hold func SS and FF               +9.2 ps, +6.4 ps       --, +2.0 ps            +9.1 ps, +6.4 ps
Flat hold shift SS and FF              +36.0 ps, +8.4 ps      --                     +32.3 ps, +8.4 ps
Register-to-register setup, SS         --                     --                     +27.1 ps
Register-to-register setup, FF         --                     --                     +421.5 ps
SLVT share, lane and top               11.2%, 16.2%           --                     11.2%, 17.9%
Scan shift, 9 chains                   0 bits differ          0 bits differ          0 bits differ
=====================================  =====================  =====================  =====================

4. Per-lane report
==================

``make signoff`` writes the per-lane report of capture skew, rx_fclk
insertion and TX pin skew at SS and FF from sign-off's extraction of the
top, with all eight lanes in place (``build/checks/signoff/capture_skew.rpt``).
The release's figures are given per lane in the following table, in ps.
The TX figures are the earliest and latest change of ``tx_credit`` from
the falling edge of ``tx_fclk`` at the top's pins, within the window of
-62.0 to +37.0 ps that the output delays leave after the uncertainty.

======  ==========  ==========  ==========  ==========  ================  ================
Lane    Capture SS  Capture FF  rx_fclk SS  rx_fclk FF  TX SS             TX FF
======  ==========  ==========  ==========  ==========  ================  ================
0       10.4        10.9        137.0       89.5        -28.2 to -19.0    -18.4 to -13.2
1       10.4        10.9        137.1       89.5        -28.1 to -18.8    -18.4 to -13.1
2       10.4        10.9        137.4       89.7        -28.1 to -19.0    -18.5 to -13.2
3       10.3        10.9        137.0       89.8        -27.9 to -18.8    -18.3 to -13.1
4       10.3        10.9        137.1       89.5        -28.0 to -18.8    -18.4 to -13.1
5       10.4        10.9        137.1       89.5        -28.4 to -19.1    -18.7 to -13.3
6       10.6        11.0        137.0       89.4        -28.0 to -18.8    -18.5 to -13.1
7       10.5        10.9        137.1       89.5        -27.9 to -18.8    -18.4 to -13.1
======  ==========  ==========  ==========  ==========  ================  ================

5. Open
=======

* The second build of section 2, whose detailed route takes the nets in a
  shuffled order so that the layout moves, had not ended when this record
  was written.
* Functional ECO 1's steps failed in this ``make signoff``. Its record
  gives the causes and the run of the fixed commit.
