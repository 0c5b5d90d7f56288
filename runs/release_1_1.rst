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

Its stages are compared with the release's in the following table. Skew
is the flow's clock report at SS / FF, over the top's and the lanes'
sinks.

================================  ============================  ============================
Stage                             Release 1.1                   Second build
================================  ============================  ============================
Detailed route, markers by pass   23,090, 4,109, 3,375, 229,    23,105, 4,507, 3,434, 197,
                                  16, 12, 0                     0
Skew, first extraction            84.2 / 74.5 ps                92.9 / 85.8 ps
Skew, after the clock edits       48.1 / 48.6 ps                50.5 / 57.8 ps
ECO stage, whole top route        23,863, 4,141, 3,243, 205,    23,283, 4,387, 3,137, 199,
                                  9, 6, 6, 0                    2, 1, 1, 0
Skew, after the ECO stage         50.6 / 45.4 ps                52.1 / 53.6 ps
Last ECO stage, clock session     18 cells, route 480, 24, 14,  20 cells, route 558, 20, 7,
                                  2, 2, 0                       0
Skew, after the clock session     50.5 / 46.5 ps                50.6 / 53.7 ps
Last ECO stage, functional round  63 cells added, 14 resized    114 cells added, 4 resized
Last ECO stage, shift round       9 cells, hold -4.8 ps before  24 cells, hold -23.7 ps
                                                                before
Last ECO stage, final route       639, 54, 25, 4, 4, 0          573, 73, 58, 0
================================  ============================  ============================

The moved layout needed more repair in the last ECO stage, and the stage
made it, with one exception. Its wide piece patch found a piece of the
clock trunk (``clktrunk_east_out``, 64 x 256 nm on M6 at 337.3, 112.3 um)
with wires of other nets within 72 nm on both sides, so none of its
widened patches fit, and the stage stopped:

::

   wide_pieces: FAIL clktrunk_east_out on M6 at (337.324, 112.304)-(337.580, 112.368) um:
     no side leaves room for a wider piece
   wide_pieces: 1 pieces left unpatched

The stage had written its database before the patch, and a later make
would have taken it as done. Commit b9232b5 draws such a piece out along
its direction to 672 nm, past the 641 nm at which the deck measures its
ends as a width, and removes the stage's database when the stage fails.
A build whose pieces can all be widened, as the release's, writes the
same database as before. The second build's tree was moved to commit
b9232b5, whose flow differs from 7d80958's in those two files only, and
only its last ECO stage ran again, from the same inputs. Its router gave
the same passes, and the patch then drew the trunk piece out to 672 nm
and widened the other (``clktap_queue_branch_out``) as before.

The second build's sign-off run dqm.second_1 (``-j 6``, on the lane
report of signoff.dqm_lane) gave SIGNOFF PASS with 30 checks, and the
own scripts ran on its extraction (``build/checks/second_1`` of the
scratch folder). Flat timing, the parasitics comparison, the per-lane
report (48 of 48 items), the Vt share, the floorplan check and the scan
shift through all nine chains passed. The clock script failed on one
select pin of the clock tree over Liberty's limit.

::

   FAIL  clock_tree_slew dqm SS         115.1 ps at clkbuf_tree_queue_17/A, 0 of 45143 clock
     pins over 150; select and enable pins 355.2 ps at worst (u_lane3/u_clk_mux.u_mux/B2),
     1 over 320

The pin is the ``test_mode`` input of lane 3's clock mux, behind the
lane's pin. Its net at the top (``net17235``, from ``load_slew17236``, a
BUFx16f, to the BUFx24 ``wire17235`` and lane 3's ``test_mode``) was
routed over 122.2 um against the release's 97.0 um. The release's worst
such pin, 287.5 ps at SS, is in lane 3 too, at the clock gate
``u_decode.u_rsp_gate.u_icg/SE`` (``scan_en`` or ``test_mode``).
Sign-off reads the lane as its view, which gives its input pins no slew
limit, and the flow's repair reads the net from the top's side only, so
neither sees the slew inside the lane. Sign-off's worst slew at the top
rose from 263.6 ps (``place14135/A``) to 292.9 ps, at ``wire17235/A`` on
the same net, over the flow's repair target of 256 ps. The static test
inputs into the lanes therefore need a slew budget at the lane pins that
covers the lane's own wire, and the release 1.1 flow has none. This is
open.

The figures of both builds are given in the following table, sign-off's
from signoff.dqm and dqm.second_1, the own scripts' from each run's
extraction.

=====================================  =====================  =====================
Item                                   Release 1.1            Second build
=====================================  =====================  =====================
Verdict                                PASS, 30 checks        PASS, 30 checks
Setup func SS and FF                   0.0 ps, 0.0 ps         0.0 ps, 0.0 ps
Hold func SS and FF                    +8.1 ps, +10.1 ps      +8.1 ps, +9.7 ps
Hold shift SS and FF                   +27.0 ps, +10.1 ps     +27.1 ps, +9.7 ps
Flat register-to-register setup, SS    +27.1 ps               +26.5 ps
Flat hold func SS and FF               +9.1 ps, +6.4 ps       +9.1 ps, +6.4 ps
Flat hold shift SS and FF              +32.3 ps, +8.4 ps      +32.2 ps, +8.4 ps
clk_port insertion SS and FF           415.4 ps, 282.6 ps     429.1 ps, 294.9 ps
clk_port skew SS and FF                52.4 ps, 53.2 ps       59.3 ps, 60.8 ps
Worst clock tree pin, SS               93.0 ps                115.1 ps
Worst select or enable pin, SS         287.5 ps               355.2 ps (over 320)
Worst signal slew at the top, SS       263.6 ps               292.9 ps
Capture skew, 8 lanes                  10.3 to 11.0 ps        10.3 to 11.0 ps
TX window SS, FF                       -28.4 to -18.8 ps,     -28.4 to -18.8 ps,
                                       -18.7 to -13.1 ps      -18.7 to -13.1 ps
Top cells and their area               40,624, 5,541.0 um2    40,680, 5,545.1 um2
Wire, power, IR drop                   790,454 um,            790,055 um,
                                       137.08 mW, 1.093%      137.09 mW, 1.092%
SLVT share of the top                  17.9%                  17.8%
Scan shift, 9 chains                   0 bits differ          0 bits differ
=====================================  =====================  =====================

So the margins of the specification (section 11.3) held for setup, hold,
skew and signal slew at the top, where the moved layout used 6.9 and 7.6
ps of the skew margin and 29 ps of the slew margin, and the clock tree
pins stayed under 150 ps. They did not hold for the static test input
into lane 3.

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

* The second build of section 2, whose layout moved, fails the clock
  script on one select pin inside lane 3 (355.2 ps at SS against
  Liberty's 320 ps), so the margin is not shown for the static test
  inputs into the lanes.
* Functional ECO 1's steps failed in this ``make signoff``. Its record
  gives the causes and the run of the fixed commit.
