=======================================================
Run record: top route 8, leaf buffers and the last ECO
=======================================================

1. Run
======

Route 8 ran the post-route stages of commit bcd1ba1 on route 6's detailed
route, in a scratch build at NUM_CORES 8 whose stage checksums equal those
of the repository: the clock stage with the leaf buffer rule, the ECO
rounds and the route of the whole top, and then, with the change of
commit 083dfb6, the last ECO stage and the final stage. Sign-off judged it
in run dqm.signoff_3 (signoff 1.6d, ``-j 6``, with the lane report of
dqm_lane.signoff_4, ``--record``), and again after the change of section 6
in run dqm.signoff_4.

2. Clock stage
==============

The clock stage moved eight leaf buffers to the middle of their sinks
(the packer's four H-tree leaves among them) and nine sinks to nearer
leaves, and legalized the moved cells. With the routed skew at 90.5 ps at
SS, it also trimmed four delay cells and picked the taps that route 7
picked. 86 nets lost their wires, the moved cells' nets among them.

3. ECO rounds and the route of the whole top
============================================

=======================================  ==================  ==================
Item                                     Route 7             Route 8
=======================================  ==================  ==================
Func round, hold before (both corners)   -7.3 ps             -26.2 ps
Func round, hold buffers                 43                  60
Shift round, hold buffers                95                  103
Route of the whole top, passes           19                  7
Route of the whole top, time at 8 thr.   65 min              58 min
Shift hold after that route              -10.1 ps            -4.2 ps
=======================================  ==================  ==================

The route of route 8 went 24,671, 4,643, 3,591, 224, 5, 5 and 0 markers,
and peaked at 26.4 GB.

4. Last ECO stage
=================

On the routed top, with its extraction read in a session of its own, the
functional round found setup at SS at -13.9 ps and hold at -4.2 ps, and
met both with one upsizing, one Vt swap, four slew buffers and 32 hold
buffers (77 nets changed). The shift round then found 8.4 ps and added two
hold buffers. Only the changed nets lost their wires, and the router laid
them over the kept wires, as the following excerpt shows.

::

   ECO last: net14816 routed again for u_queue_mgr.g_link\[56\].tag\[2\]$_DFF_P_/D
   [INFO DRT-0199]   Number of violations = 508.
   [INFO DRT-0199]   Number of violations = 115.
   [INFO DRT-0199]   Number of violations = 108.
   [INFO DRT-0199]   Number of violations = 0.

The router stopped once on a pin without an access point and took that
net's wire up as well (``eco_route.tcl``). Its four passes took 26 minutes
and 26.3 GB at 8 threads. Timed again, shift hold read 10.1 ps with both
corners loaded.

5. Sign-off
===========

Run dqm.signoff_3 passed 24 checks, among them routing, LVS, IR drop
(1.071% on VDD, 1.109% on VSS), power (135.7 mW), equivalence with the
synthesized netlist, the bench, coverage, mutants, gate simulations,
crossings and levels. Every setup and hold item met, as the following
table shows against route 7; the slack check failed only on its pending
row, which nothing failed under any more.

===========================  ===================  ===================
Item                         Route 7              Route 8
===========================  ===================  ===================
Setup func SS                -68.3 ps (8)         0.0 ps
Hold func FF                 +0.2 ps              +10.1 ps
Hold shift FF                -10.1 ps (4)         +10.1 ps
Clock pin slew at TT         79.8 ps (9 pins)     64.1 ps (4 pins)
Slew over 320 ps at SS       20 pins              21 scan enable pins
DRC                          clean                2 markers (M6.W.3)
rtl                          fail                 fail
===========================  ===================  ===================

The setup figure of 0.0 ps is the scan lockup latches' borrowing, met
exactly. The other items that stay open are these.

* Clock pin slew. The packer's leaves are cured. The slowest pins now hang
  on link clock gate 28's leaf: one BUFx12f drives the gate's 13 flops,
  which placement spreads over 30 to 40 um.
* Slew. The ECO's route of the whole top left the scan enable tree slower
  than Liberty's 320 ps at 21 SE pins at SS (up to 345.8 ps). The rounds'
  repair_design leaves that net alone, because it is constant in both
  modes.
* DRC. Two edges of a 0.208 um piece of the clock trunk's double-width
  wire on M6 above lane 0, at (55.71, 106.16) and (55.92, 106.16) um, break
  M6.W.3, which forbids a vertical width of an even multiple of the
  minimum. It came with the route of the whole top; route 7's had none.
* rtl. The same result as on route 7. Re-run alone on route 7's netlist
  (run dqm.rtl_r7b), it gives the same points in 204 s; re-run on route 5's
  netlist (run dqm.rtl_r5b, scratch build of commit f332dd7), it passes
  again. The register names of the two netlists are the same 5,421, and
  equiv proves each of them equal to the one synthesized netlist.

The project's own scripts on dqm.signoff_3's extraction (scratch copy of
route 8's build, NUM_CORES 2) passed every item but one, as the following
table shows.

=====================================  ======================  ======================
Item                                   SS                      FF
=====================================  ======================  ======================
clk_port insertion, 31,612 sinks       436.3 ps                301.1 ps
clk_port skew                          92.2 ps                 83.3 ps
Capture skew, eight lanes              10.3 to 10.5 ps         10.7 to 11.0 ps
rx_fclk insertion from the top pins    137.0 to 137.5 ps       89.6 to 90.9 ps
TX window from the falling edge        -28.3 to -18.8 ps       -18.5 to -13.1 ps
Flat setup and hold, func              0.0 ps, +9.2 ps         0.0 ps, +6.4 ps
Flat hold, shift                       +6.3 ps                 -107.7 ps (fail)
=====================================  ======================  ======================

The flat shift hold at FF fails on removal checks at the lanes' rx_fclk
reset synchronizers (``u_lane4.u_rx_reset_sync.stage_q[1]/RESETN``, 2,561 ps
in all), launched by the top's ``rst_n`` flop on scan_clk. One BUFx6f
drives the scan_clk pins of all eight lanes, and 361 ps pass between it
and lane 4's first clock buffer, so the lanes' rx trees in shift run late
against the top's. Sign-off, which times each lane through its views,
does not see these paths.

The scan shift simulation moved every bit through all eight chains (5,703
or 5,704 bits each) and the lane's chain, and the SLVT share is 16.2% of
the top's 39,000 cells.

6. Fixes that followed
======================

The last ECO stage lifts the case analysis on scan_en as well as on
test_mode for its slew repair (commit 6afda8d). Rerun on route 8's ECO
database, its functional round buffered five nets, two of them the scan
enable tree with BUFx16f, and its incremental route went 541, 116, 108
and 0 markers. Sign-off run dqm.signoff_4 (``-j 8``, ``--record``) then
found no pin over the slew limit (worst 316.2 ps at SS) and every slack
item met, with the same clock pin slew (64.1 ps), the same two DRC
markers and the same rtl points. Its electrical check failed only on the
pending row that nothing failed under any more.
