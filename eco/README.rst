=============================
erwinia-dqm functional ECO 1
=============================

1. Change
=========

Functional ECO 1 makes revision 2 of the interface (the interface
specification, section 9.1). A write of ``FLITS`` clears the flit count, and
``ID`` reads 0x44514D02. Ports, pins, clocks, modes and the lane partition
are unchanged.

The released RTL, testbench, model and scripts are left as they are, so that
the build still makes the released database. The change is kept as one
patch, ``functional_1.patch``, which make applies to a fresh copy of the
sources under ``build/eco1/src``. The patch changes the files in the
following table, and no others, so that it still applies over changes to the
rest of the top.

==============================  ====================================================
File                            Change
==============================  ====================================================
rtl/top/dqm_apb_regs.sv         FLITS clear through the count's reset term, ID value
constraints/dqm_func.sdc        The count's registers under the held index's exception
tb/dqm_ref_model.sv             Cycle of every flit, clear and read rules of FLITS
tb/dqm_link.sv                  Flits reported to the model, a pause of flit_ready
tb/dqm_tb_pkg.sv                ID value, the pause, folder of the test inputs
tb/dqm_tb.sv                    FLITS cases in ``+test=registers``
tests/cases/registers_idle.hex  ID value
==============================  ====================================================

2. Netlist change
=================

The clear is decoded from the terms that already drive the ``LANE_ERR``
clears (``perform`` and ``hold_write``, with ``hold_index`` = 7) and joins the
synchronous reset of the count. It adds no flop, and a flit in the clear's
own cycle is lost with the count. The patched constraints add the count's
registers to the exception of the held register index, which the clk_port
side reads only while the synchronized request is high.

The layout change is written by hand in ``functional_1.tcl``, which finds
each gate's inputs by the RTL's register names and port names. A trial
synthesis of the register block alone, before and after, kept its 158 flops
and 744 cells, so a resynthesized cone would have replaced far more than
the change needs. The gates are given in the following table. Every SDFH
has QN only, so each term is taken from a register's QN.

=====================================  ======  ==========================================
Gates                                  Cells   Function
=====================================  ======  ==========================================
NOR3, NOR3, AND2, NAND3                4       not (request_sync and armed and not port_ack
                                               and hold_write and hold_index = 7)
AND2 at each count register's D        33      D and not clear, for flits_low, flits_high
                                               and flits_low_full
OR5, OR5, NOR2, NOR2, AND5, AND2, INV  7       An ID read ending: psel, not pwrite,
                                               paddr[11:2] = 0, not pready, apb_state =
                                               0, preset synchronizer out of reset
AND2 and OR2 at prdata[0] and [1]      2       ID bits 0 and 1 forced to 0 and 1
=====================================  ======  ==========================================

The preset term is read at the synchronizer's last flop. The RTL takes
``presetn`` from its pin instead while ``test_mode`` is 1, where ``scan_en``
keeps the read register's D pins out of use. The targets of the change are
derived in the specification, section 11.4.

3. Making the patch
===================

``make eco_source`` copies ``rtl/``, ``tb/``, ``constraints/`` and ``tests/cases/`` to
``build/eco1/src``, applies the patch there and writes
``build/eco1/design.json``, which names the copy's files. To change the
patch, edit the files in ``build/eco1/src`` and run ``make eco_patch``, which
diffs them against a fresh copy of the released files and rewrites
``functional_1.patch``.

4. Verification
===============

``make eco_function`` runs bench, coverage and mutants of the patched design
with its own configuration, ``signoff/dqm_eco1.toml``, which includes the
top's locked limits. It is part of ``make ci``. The testbench adds the cases
in the following table to ``+test=registers``, so the bench keeps its eleven
runs.

===========================  ==========================================================
Case                         Check
===========================  ==========================================================
Idle clear                   FLITS reads 0 after a write of 0
Clear meeting a flit         A flit is taken in every cycle of the clear's access, and
                             the read that follows it after an idle pclk cycle returns
                             n - 1 for setup phases n clk_port cycles apart
Clear in mid-traffic         The link layer takes no flit during the clear and for two
                             cycles after it, and FLITS read once idle equals the
                             flits that it took afterwards
Clear in port reset          The write ends with pslverr = 1. The reset clears the
                             count itself, so FLITS reads 0 after the release.
New ID                       ID reads 0x44514D02, also among the idle register values
===========================  ==========================================================

The results of the patched design, from ``make eco_function`` at NUM_CORES 4
(8 min 31 s on a shared machine), are given in the following table.

==============================  =============================================  ==============
Check                           Result                                         Bar
==============================  =============================================  ==============
Bench                           11 of 11 runs pass                             Every run
Line coverage                   98.8% (731 of 740)                             90%
Branch coverage                 98.1% (260 of 265)                             90%
Mutants, all                    29 of 30 caught                                26 of 30
Mutants, control                20 of 20 caught                                14 of 20
==============================  =============================================  ==============

The one survivor is the released design's own (the rx_fclk clock mux of lane
4, seen only in test mode), and coverage and mutants give the released top's
figures. No mutant of the draw falls in the changed lines.

``make ci`` was timed as CI runs it (``make -j 4 NUM_CORES=4``), from a build
with no flow results, once without the ECO's run and once with it, on the
same shared machine. The ECO's run starts once the four-state simulation has
ended and runs beside the released top's function run, which it outlasts by
38 s. The times are given in the following table.

==================  =========  =========================================
make ci             Wall time  Last to end
==================  =========  =========================================
Without the ECO     547 s      Released top's bench, coverage and mutants
With the ECO        592 s      ECO's bench, coverage and mutants (555 s)
==================  =========  =========================================

The patched testbench was run once by hand against two wrong designs, and
failed on both as given in the following table. These runs are not kept as
tests.

=========================================  ===================  ==================================================
RTL                                        Runs that fail       Errors
=========================================  ===================  ==================================================
Released, revision 1                       registers,           ID reads 0x44514D01. FLITS is not cleared, and
                                           apb_reset            reads 449 where 53 flits followed the clear that
                                                                met a flit.
Revision 2 with the flit of the clear's    registers            FLITS reads 54 after the clear that met a flit,
cycle counted                                                   where 53 are expected.
=========================================  ===================  ==================================================

5. Layout
=========

``make eco_synth`` synthesizes the patched RTL with the top's own
synthesis rule in ``build/eco1/synth``, for sign-off's equivalence check.
``make eco_layout`` runs ``functional_1.tcl`` on the released top's
``6_final.odb`` in ``build/eco1/flow`` and then the flow's own final steps,
which write the GDS and the reports. Sign-off judges the result with
``signoff/dqm_eco1.toml``, whose ``[frozen]`` table starts from the released
database and whose goals are the targets of the specification, section
11.4. ``make signoff`` runs both targets, that configuration and the own
scripts on the ECO's database once the released top is routed.

The script has run twice on release 1.1's routed top (run record
"functional ECO 1"). On the first run the new nets had been made before
the incremental global route started, so 23 of them had no route guide
and were left open with no marker from the router. The global route now
starts before the first new net, and the routed database must pass the
open check of the top's flow (``flow/dqm/check_opens.tcl``) before the
final steps run.
