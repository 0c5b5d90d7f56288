==========================
Run record: release 1.2
==========================

1. Run
======

Release 1.2 is to be one ``make signoff NUM_CORES=8`` on a clean clone of
commit 8d7c128 with an empty ``build/``, beside the locked limits, which
rebuilds the released design of release 1.1 and makes functional ECO 1 on
its routed top. The steps ran side by side for the first time (up to
three at once, sign-off at ``-j 4``). The run started at 06:31 and was
stopped by the end of the machine's session at about 07:35, in the lane's
ECO stage. It was taken up at 07:48 with ``make signoff NUM_CORES=8`` in
the same tree. The flow stages that had ended were skipped by their
content stamps, and every step ran again from its start. The second
build of release 1.1 (run record "release 1.1", section 2) ran beside it
at NUM_CORES 6 until 13:00.

The steps of the second invocation ended at the following times.

=================  =========  ===========  ==========================================
Step               Ended      Took         Result
=================  =========  ===========  ==========================================
xprop              07:48      under 1 min  pass
lane_final         07:50      2 min        pass (its final report and GDS only;
                                           the earlier stages had ended)
lane_abstract      07:52      2 min        pass
floorplan_lane     07:50      under 1 min  pass
eco_synth          07:53      1 min        pass
signoff_lane       08:22      32 min       pass, SIGNOFF PASS (28 checks)
insertion_lane     08:23      1 min        pass
top_final          12:24      4 h 32 min   pass
vt_share           12:24      under 1 min  pass
floorplan_top      12:24      under 1 min  pass
scan_shift         12:32      8 min        pass
eco_layout         13:13      49 min       pass
vt_share_eco1      13:13      under 1 min  pass
scan_shift_eco1    13:20      7 min        pass
xprop_eco1         13:20      under 1 min  pass
=================  =========  ===========  ==========================================

The lane's run with the release bars (dqm_lane.release_1_2, ``-j 3``)
ran once its sign-off had passed, from 08:22 to 09:03, and the top's
(dqm.release_1_2, ``-j 3``, on the lane report of dqm_lane.release_1_2)
once the top's flow had ended.

2. Reproduction
===============

The released design's flow inputs of commit 8d7c128 are those of commit
7d80958, the commit of release 1.1, and the top's flow repeated release
1.1 pass for pass.

* The detailed route went 23,090, 4,109, 3,375, 229, 16, 12 and 0
  markers, the route of the whole top in the ECO stage 23,863, 4,141,
  3,243, 205, 9, 6, 6 and 0, the last ECO stage's clock session 480, 24,
  14, 2, 2 and 0, and its final route 639, 54, 25, 4, 4 and 0.
* The flow's clock reports give release 1.1's insertion and skew at every
  stage: 84.2 / 74.5 ps of skew at SS / FF on the detailed route's first
  extraction, 48.1 / 48.6 ps after the route stage's clock edits and
  50.6 / 45.4 ps after the ECO stage's route.
* The last ECO stage added 63 cells and resized 14 in its functional
  round, 18 in its clock session and 9 in its shift round, as in release
  1.1.
* The lane's sign-off run signoff.dqm_lane and its run with the release
  bars gave release 1.1's figures to the last digit (setup +15.6 ps at
  SS, hold +4.4 ps at FF in shift, 3,060.2 um2, 4.88 mW), with SIGNOFF
  PASS and 28 checks each.

3. Functional ECO 1
===================

The ECO's layout step ran from 12:24 to 13:13 on the rebuilt top, and
repeated the ECO's second run on release 1.1's databases (run record
"functional ECO 1", section 5): 46 gates written by the script and four
buffers of the repair, 50 cells in all with none resized, 109 nets
routed in passes of 164, 17, 21 and 0 markers, and the open check
passed:

::

   ECO functional 1 repaired: 50 cells added, 0 resized
   check_opens.tcl: PASS every loaded net is extracted (59 unloaded drivers left out)

Its sign-off (signoff_eco1, ``-j 4``) and the run with the release bars
(dqm_eco1.release_1_2, ``-j 3``) started at 13:13.

4. Not ended
============

This record was written while the run went on, and its steps after the
top's flow had not all ended. The machine's session ends every process,
so the steps that remain are to be taken up in the same tree, each by
its own target (``make signoff_step_NAME NUM_CORES=8``), since the
runner of ``make signoff`` clears every step's status when it starts.

* Running at 13:28: signoff_top, signoff_eco1, and the runs with the
  release bars dqm.release_1_2 and dqm_eco1.release_1_2. signoff_top and
  dqm.release_1_2 had passed 25 checks each, with none failed, and were
  in their mutants and DRC checks.
* Not started: views, the released top's own scripts (flat_timing,
  parasitics_top, handoff, clock_skew_top) and the ECO's own scripts
  that read its sign-off's extraction (flat_timing_eco1,
  clock_skew_eco1, handoff_eco1).

Release 1.2 is not released until every step has passed.
