==========================
Run record: release 1.0
==========================

1. Run
======

Release 1.0 is one ``make signoff NUM_CORES=8`` on a clean clone of commit
b95a43d with an empty ``build/`` (signoff 1.6d). Every flow stage ran at
8 threads and the sign-off command at ``-j 8``. Its sign-off runs are in
the folders that ``make signoff`` names, ``signoff.dqm_lane`` and
``signoff.dqm``. Once the lane's flow had ended, the lane was also judged
with the release bars beside the top's flow (``signoff run
signoff/dqm_lane.toml --release -j 5``, run dqm_lane.release_1).

The make steps ran in the following order and times.

==================  =========  =========  ===========================================
Step                Ended      Took       Result
==================  =========  =========  ===========================================
lane_final          22:11      44 min     pass
lane_abstract       22:12      1 min      pass
top_final           01:19      3 h 7 min  pass
signoff_lane        01:29      10 min     pass, SIGNOFF PASS
signoff_top         01:56      27 min     fail, SIGNOFF OPEN (rtl)
rtl_synth           02:01      5 min      pass
views               02:10      9 min      pass, read-backs 10 of 10, damaged fails
own scripts (10)    02:26      16 min     pass
==================  =========  =========  ===========================================

The run started at 21:26 and ended at 02:26, five hours in all, and make
reported ``make signoff failed: signoff_top``. Within the top's flow,
placement, the tree and global route took 15 minutes, the detailed route
48, the clock stage, the ECO rounds and their route of the whole top 58,
the last ECO stage 61, and the final stage with the open check 5. The
lane's run with the release bars took 16 minutes and ended SIGNOFF PASS
with 27 checks.

2. Reproduction
===============

The release rebuilt the databases that runs dqm_lane.signoff_4 and
dqm.signoff_7 judged. The top's databases are byte for byte those of the
recorded build at every stage that was compared, from placement
(``3_3_place_gp``) through the tree, global route, detailed route, the
ECO stage and the last ECO stage to ``6_final.odb``, although that build's
tree stage had run at NUM_CORES 4. The GDS files of both levels
differ from the recorded ones only in the dates of their library and
structure records (12,341,120 records at the top, 2,677,471 in the lane).
The lane's databases differ in bytes from the recorded ones, while the
slack, area, cell count, overflow and marker metrics that the flow reports
from placement to detailed route, and every figure of its sign-off run,
are the same.

The detailed route of the top took 48 minutes (25,132 markers after the
first pass, 0 after the eighth),
the route of the whole top in the ECO stage went 24,671, 4,643, 3,591,
224, 5, 5 and 0 markers, and the last ECO stage's clock session routed
549, 119, 112 and 0, exactly as in the recorded build.

3. Figures
==========

The release's figures are compared with the recorded runs in the
following table.

=====================================  =====================  =====================
Item                                   Recorded               Release 1.0
=====================================  =====================  =====================
Lane verdict                           PASS, 27 checks        PASS, 27 checks
                                       (dqm_lane.signoff_4)   (signoff.dqm_lane;
                                                              dqm_lane.release_1
                                                              with the release bars)
Lane setup SS, hold FF                 +15.6 ps, +4.4 ps      +15.6 ps, +4.4 ps
Lane cell area, power, IR drop         3,060.2 um2,           3,060.2 um2,
                                       4.88 mW, 0.39%         4.88 mW, 0.39%
Top verdict                            OPEN, 28 checks pass,  OPEN, 28 checks pass,
                                       rtl open               rtl open
                                       (dqm.signoff_7)        (signoff.dqm)
Top setup func SS                      0.0 ps                 0.0 ps
Top hold func SS, func FF, shift FF    +8.2, +10.1, +10.2 ps  +8.2, +10.1, +10.2 ps
Top cells, cell area                   39,016, 5,297.9 um2    39,016, 5,297.9 um2
Top power, IR drop VDD and VSS         135.7 mW, 1.070%,      135.7 mW, 1.070%,
                                       1.099%                 1.099%
Top DRC, router markers                0, 0                   0, 0
rtl and equiv on the synthesized top   pass (dqm.rtl_synth2)  pass (dqm.rtl_synth)
clk_port insertion and skew, SS        437.6 ps, 99.0 ps      437.6 ps, 99.0 ps
clk_port insertion and skew, FF        301.2 ps, 89.0 ps      301.2 ps, 89.0 ps
Flat hold func SS and FF               +9.2 ps, +6.4 ps       +9.2 ps, +6.4 ps
Flat hold shift SS and FF              +36.0 ps, +8.4 ps      +36.0 ps, +8.4 ps
SLVT share, lane and top               11.2%, 16.2%           11.2%, 16.2%
Scan shift, 9 chains                   0 bits differ          0 bits differ
=====================================  =====================  =====================

Every result line of the project's own reports (clock skew, flat timing,
per-lane report, Vt share, scan shift) is the same as on dqm.signoff_7's
extraction. The record check of both sign-off runs passed, since every
main figure equals the recorded one. The lock check had no locked copy
beside the clean clone to compare with and gave N/A; it passes in the
working checkout (dqm.signoff_7).

4. Per-lane report
==================

``make signoff`` writes the per-lane report of capture skew, rx_fclk
insertion and TX pin skew at SS and FF from sign-off's extraction of the
top, with all eight lanes in place (``build/checks/signoff/capture_skew.rpt``).
The figures of the release are given per lane in the following table.
The TX figures are the earliest and latest change of ``tx_credit`` from
the falling edge of ``tx_fclk`` at the top's pins. The window that the
output delays leave after the uncertainty is -62.0 to +37.0 ps, and every
figure is in ps.

======  ==========  ==========  ==========  ==========  ================  ================
Lane    Capture SS  Capture FF  rx_fclk SS  rx_fclk FF  TX SS             TX FF
======  ==========  ==========  ==========  ==========  ================  ================
0       10.5        11.0        137.0       89.6        -28.2 to -19.0    -18.5 to -13.2
1       10.4        10.8        137.1       89.6        -28.1 to -18.9    -18.5 to -13.1
2       10.4        10.9        137.4       90.0        -28.0 to -18.8    -18.4 to -13.1
3       10.4        10.8        137.0       89.6        -28.0 to -18.8    -18.3 to -13.1
4       10.3        10.8        137.1       89.9        -28.0 to -18.8    -18.5 to -13.1
5       10.3        10.7        137.1       90.5        -28.0 to -18.8    -18.4 to -13.1
6       10.4        10.9        137.0       90.7        -28.3 to -19.1    -18.5 to -13.2
7       10.4        10.9        137.1       90.9        -28.0 to -18.8    -18.4 to -13.1
======  ==========  ==========  ==========  ==========  ================  ================

5. Open
=======

* The top is not signed off: its rtl check stays open as a fault of the
  command (``tool:`` in ``signoff/pending``), with the same 1,872
  registers and 64 macro inputs as in dqm.signoff_7, while the command's
  rtl and equiv checks on the synthesized top pass in its place.
* ``signoff run --release`` was not run on the top, since its rtl check
  is open and the release bars allow nothing open.
* clk_port skew over lanes and top stays at 99.0 ps at SS, within the
  requirement's 100 ps and over the specification's target of 80 ps.
* The figures of this record are those of dqm_lane.signoff_4 and
  dqm.signoff_7 to the last digit, so the README's table stands for
  release 1.0 as it is.
