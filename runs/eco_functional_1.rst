===============================
Run record: functional ECO 1
===============================

1. Runs
=======

Functional ECO 1 (revision 2 of the interface, interface specification,
section 9.1) was made twice on the routed top of release 1.1, the
``6_final.odb`` that sign-off runs signoff.dqm and dqm.release_1_1 judged.
Both runs used the release's lane and its sign-off run signoff.dqm_lane,
and the flow at NUM_CORES 8.

=====================  ========  ======================================================
Run                    Commit    What ran
=====================  ========  ======================================================
ECO 1, first           7d80958   The ECO's steps of release 1.1's ``make signoff``:
                                 eco_synth, eco_layout, signoff.dqm_eco1 and the own
                                 scripts on its extraction
ECO 1, second          0e2b155   ``make eco_synth eco_layout`` in a clone whose build
                                 links to the release's top and lane, sign-off run
                                 dqm_eco1.signoff_1 (``--record``, -j 4) and the own
                                 scripts on its extraction
=====================  ========  ======================================================

2. Netlist change
=================

The change is written by hand in ``eco/functional_1.tcl``, which finds its
terms by the RTL's register and port names: four gates decode the
``FLITS`` write from the terms of the ``LANE_ERR`` clears, 33 AND2 gates
put the clear on the D pins of the count's registers, and nine gates force
bits 0 and 1 of the APB read register while an ``ID`` read ends. The
script placed the 46 gates in the gaps of the fill with every released
cell locked, and repair_design, with every released cell and net held,
added four buffers on the clear's net of 33 loads and sized its NAND3 up.
The log of the second run reads:

::

   ECO functional 1: 46 cells added, 0 resized
   [INFO RSZ-0038] Inserted 4 buffers in 1 nets.
   ECO functional 1: worst max slack of the new paths 320.53 ps
   ECO functional 1: worst min slack of the new paths 53.30 ps
   ECO functional 1 repaired: 50 cells added, 0 resized
   ECO functional 1: 109 nets to route: ...

The new paths met the flow's margins on placement estimates (15 ps of
setup, 10 ps of hold). The 109 nets whose pins changed lost their wires
and were routed over the kept ones. Sign-off's goals count 94 rerouted
nets, which leaves out the nets that are new.

3. First run
============

The first run's route ended with no marker (171, 8, 12 and 0 in its four
passes), and the ECO's sign-off failed:

::

   FAIL  frozen       6 of 7 items passed
           fail listed: 1 frozen.except names that match no change: FILLER*
   FAIL  routing      5 of 6 items passed
           fail opens: 23 of 48032 signal nets open: eco1_id_select_n_out (eco1_id_bit0/B
           on M1 at 2.511 137.835 um does not reach eco1_id_select_n/Y), ...
   FAIL  gatesim      20 of 22 items passed
           fail synth/test=registers: fails from seed2, seed3: BENCH FAIL: 1 errors in test
           registers, after: ERROR at 5846.982 ns: FLITS reads 0000019f, expected 0000019e
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for dqm_eco1: run once with --record
   SIGNOFF FAIL dqm_eco1 (not signed off): 25 passed; failed: gatesim, frozen, routing,
     lvs, parasitics, record

The lvs and parasitics checks and the flat timing script failed on the
same 23 nets, and every other check and own script passed, equiv among
them (5,402 of 5,402 registers' next states equal to the patched RTL's
synthesis).

* Open nets. The script made the new cells and nets before
  ``global_route -start_incremental``, so the incremental global route
  gave those nets no guide, and the detailed router reached only part of
  their pins without a marker. The top's last ECO stage met the same
  fault once (run record "top route 8, clock nets and wide pieces in the
  last ECO") and has checked its routed database for opens since. The
  ECO's stage had no such check.
* The bench's race. The mid-traffic case holds the link layer's
  ``flit_ready`` low during a ``FLITS`` clear and expects the count to
  equal the flits taken after the access. The pause ended in the cycle
  in which the access returned, so at some phases the link layer took a
  flit in the access's last cycle. The design had cleared earlier in the
  access and counted that flit, as the interface specification states,
  while the model counted only flits after the access. The RTL bench
  gives the same error at seeds 2 and 3, so the fault lies in the bench
  and not in the netlist.
* The frozen check does not compare fill cells, so an exception for them
  matches nothing, and the check fails an exception that matches nothing.

4. Fixes
========

* ``eco/functional_1.tcl`` removes the fill and starts the incremental
  global route right after reading the database, before the first new
  net.
* ``eco/eco.mk`` runs ``flow/dqm/check_opens.tcl`` on the ECO's routed
  database ahead of its final steps. On the first run's database it
  fails with the 23 nets, and on the second run's it passes.
* The patched bench keeps the link layer paused for two cycles past the
  access, and the model checks at every read of the count that no flit
  fell inside the clear's access. With the model check alone, the bench
  fails at seeds 2 and 3 with "1 flits were taken inside the FLITS clear
  of cycles 4596 to 4633". With the longer pause, seeds 1 to 4 pass.
* ``signoff/dqm_eco1.toml`` has no exception.

5. Second run
=============

The second run's route went 164, 17, 21 and 0 markers, and the open check
passed:

::

   check_opens.tcl: PASS every loaded net is extracted (59 unloaded drivers left out)

Sign-off run dqm_eco1.signoff_1 (signoff 1.6d, ``--record``, -j 4) gave
SIGNOFF PASS with 30 checks, the goals among them:

::

   PASS  frozen       7 of 7 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS dqm_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The goals read 50 cells added (target 54), 0 moved, 0 resized and 118
nets rerouted (target 120). The frozen check finds no change in the
ports, pins, pin order, outline, placement or clock tree of the released
top. Equivalence with the patched RTL's synthesis holds for 5,402 of 5,402
registers, and the patched bench, its gate simulation on the synthesized
and final netlists, coverage and mutants pass. The own scripts ran on the
run's extraction (``build/checks/eco1_signoff_1`` of the ECO's clone), and
every one passed: flat timing, clock insertion and skew over all sinks,
capture skew, rx_fclk insertion and TX window per lane (48 of 48 items),
Vt share, scan shift through the nine chains (0 bits differ) and the
four-state simulation of the patched RTL.

The ECO's figures are compared with the released top's in the following
table. Sign-off's figures are from signoff.dqm and dqm_eco1.signoff_1,
the own scripts' from each run's extraction.

=====================================  =====================  =====================
Item                                   Release 1.1            Functional ECO 1
=====================================  =====================  =====================
Setup func SS and FF                   0.0 ps, 0.0 ps         0.0 ps, 0.0 ps
Hold func SS and FF                    +8.1 ps, +10.1 ps      +8.1 ps, +10.1 ps
Setup shift SS and FF                  +4,555.4 ps,           +4,555.5 ps,
                                       +4,691.9 ps            +4,692.0 ps
Hold shift SS and FF                   +27.0 ps, +10.1 ps     +27.0 ps, +10.1 ps
Flat register-to-register setup, SS    +27.1 ps               +27.1 ps
Flat hold func SS and FF               +9.1 ps, +6.4 ps       +9.1 ps, +6.4 ps
clk_port insertion SS and FF           415.4 ps, 282.6 ps     415.4 ps, 282.6 ps
clk_port skew SS and FF                52.4 ps, 53.2 ps       52.4 ps, 53.2 ps
Worst signal slew, SS                  263.6 ps               263.6 ps
IR drop, VSS                           1.093%                 1.093%
Power, workload at TT                  137.076 mW             137.077 mW
Top cells and their area               40,624, 5,541.0 um2    40,674, 5,546.2 um2
Wire                                   790,454 um             790,813 um
SLVT share of the top                  17.9%                  17.8%
=====================================  =====================  =====================

The ECO's configuration also passes with the release bars (run
dqm_eco1.release_1, ``--release``, -j 8, on the rows that
dqm_eco1.signoff_1 recorded):

::

   PASS  record       20 of 20 items passed
   SIGNOFF PASS dqm_eco1: 31 passed; not applicable: antenna, rebuilt, faults

No slack of sign-off moved by more than 0.3 ps (the recovery check of
the preset synchronizer, from +1,078.6 to +1,078.3 ps at SS), since no
released cell moved and only the changed nets were routed. The new paths
are not among the worst paths of any mode.

6. Not run
==========

* The fixes have not yet run in a ``make signoff`` from a clean clone,
  which would rebuild the released design and make the ECO on it in one
  run. Until then the second run stands on release 1.1's databases, made
  by commit 7d80958, and on the ECO's files of commit 0e2b155.
