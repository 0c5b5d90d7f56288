=====================================================================
Run record: top route 8, clock nets and wide pieces in the last ECO
=====================================================================

1. Run
======

These runs repeat the last ECO stage on route 8's ECO database (the
post-route stages of commit bcd1ba1 on route 6's detailed route, run
record "top route 8") in the repository's build at NUM_CORES 8, to close
the three items that run dqm.signoff_4 left open besides the rtl check:
clock pin slew at TT on the link clock gates' leaves, two DRC markers of
M6.W.3 on the clock trunk, and the flat shift hold at FF on the lanes'
reset synchronizers. Each try was judged by sign-off (signoff 1.6d, with
the lane report of dqm_lane.signoff_4).

=========  =============================================  ==============  ===========
Try        Last ECO stage                                 Sign-off run    Recorded
=========  =============================================  ==============  ===========
ECO 3      Clock nets mended inside the two rounds        dqm.signoff_5   no
ECO 4      A clock session of its own, routed first;      dqm.signoff_6   yes
           wide pieces patched to one side
ECO 5      ECO 4 with each split leaf's second buffer     dqm.signoff_7   yes
           beside the first, and setup repaired under a
           late derate 0.5% above the SDC's
=========  =============================================  ==============  ===========

2. Causes
=========

* Clock pin slew. One BUFx12f under each link clock gate drove the gate's
  13 flops, 30 to 40 um apart; the slowest pin read 64.1 ps at TT and
  68.3 ps at SS, and four more link gates 53 to 57 ps at TT. SS reads
  about 4 ps above TT on these nets, on the flow's extraction as on
  sign-off's.
* DRC. The trunk's rule doubles the wire width on M6 and M7. The deck
  reads a width across the routing direction wherever the two ends of a
  piece stand closer than 0.64 um, and forbids an even multiple of the
  minimum: the ECO's route of the whole top left one jog of 0.208 um on
  M6 between two vias (``clktrunk_pair0_out``). A scan of every wire of
  the database found no other such piece.
* Flat shift hold. One BUFx6f west of lane 1 drove scan_clk to lanes 1 to
  7 over about 350 um and reached lane 4's pin 361 ps after that buffer
  at FF, while the top's reset flop, launched on the top's scan_clk,
  drives the lanes' reset synchronizers: removal failed by up to 107.7 ps.

3. ECO 3
========

The slow leaves were split at the start of the functional round and the
scan_clk chain built at the start of the shift round, before each
round's repair, and the centred patch made the trunk's piece 96 nm wide.
Run dqm.signoff_5 found:

* three split leaves' new nets open (lvs, routing and parasitics fail):
  the nets had been made before the incremental global route started, so
  they had no guides, and the router ended with no marker all the same;
* the repair had timed the new nets without parasitics, and shift hold at
  FF read -21.5 ps on scan inputs under a split leaf
  (``u_queue_mgr.g_link[127].behind[4]/SI``);
* the centred patch stood 64 nm from a neighbour on M6, where the LEF asks
  72 nm beside a wire wider than the minimum (routing check,
  Metal_Spacing);
* no M6.W.3 marker any more.

Each of these led to a change of the stage (commit dba8333):

* a clock session of its own makes the clock edits after the incremental
  global route has started, routes them over the kept wires, and writes
  its database, which the two rounds then extract, so that they time the
  new nets on their wires;
* the patch grows to whichever side leaves the LEF's spacing for its
  width, and the stage fails where none does (seen failing on a copy with
  a shape of another net placed 22 nm above the piece);
* ``flow/dqm/check_opens.tcl`` runs after the stage and fails on any
  loaded net that extraction leaves without parasitics or reaching part of
  its pins. On ECO 3's database it failed on exactly the three open nets
  that sign-off found.

4. ECO 4
========

Clock session: five leaves split (link gates 127, 21, 28, 78 and 113, at
59.5, 57.5, 68.3, 62.6 and 57.7 ps at SS), seven scan_clk buffers above
lanes 1 to 7, 17 BUFx12f in all, 23 nets routed again:

::

   ECO last clock: 17 x BUFx12f_ASAP7_75t_SL
   ECO last clock: 23 nets changed
   [INFO DRT-0199]   Number of violations = 559.
   [INFO DRT-0199]   Number of violations = 122.
   [INFO DRT-0199]   Number of violations = 109.
   [INFO DRT-0199]   Number of violations = 0.
   Clock pin slew after the clock session: worst 53.9 ps at SS on
     clkbuf_u_queue_mgr_g_link_46__u_link_gate_u_icg_out, 0 leaf nets over 55 ps

The route took 26 minutes and 26.0 GB at 8 threads. The functional round
then found setup at -11.5 ps and hold at -3.6 ps, and met both with one
upsizing, seven slew buffers and 42 hold buffers (100 nets changed); the
shift round found +3.6 ps and added eight hold buffers. Their route went
410, 75, 76, 3, 3 and 0 markers, the trunk's piece was patched upwards
(55.708 to 55.916 um by 106.160 to 106.256 um), shift hold read +9.3 ps at
FF on the flow's extraction after the route, and the open check passed
(279 drivers without parasitics, each driving no load).

Run dqm.signoff_6 (``-j 8``, ``--record``) passed routing, DRC, LVS,
parasitics, clocks (no clock pin over 60 ps at TT) and every hold item.
Setup at SS missed by 0.14 ps on one endpoint
(``u_write_merge.u_stage[7].grant_hdr`` to ``wr_line[7]``), which the
flow's extraction read at 0.00 ps. The project's flat timing on its
extraction met shift hold at FF by 8.4 ps (it was -107.7 ps on route 8)
and failed only on that setup path (-0.1 ps at SS).

The project's clock script on the same extraction read the clk_port skew
over lanes and top at 106.6 ps at SS (limit 100 ps; 92.2 ps on route 8)
and 82.2 ps at FF. The latest sinks were the split link gates' flops, up
to 451.9 ps at SS against 436.3 ps before: each link gate's ICGx1 now
drove two buffers some 15 um apart, 9.7 fF at 104 ps of slew and 54.6 ps
of delay, where it had driven one buffer with 3.8 fF in 28.4 ps.

5. Three stopped runs
=====================

The first run with a setup derate set ``set_timing_derate -late 1.005``,
which replaced the SDC's late derate of 1.05 on cells and nets, and
``unset_timing_derate`` then removed the SDC's early derates before the
hold repair: its functional round found no setup miss and one hold miss
where ECO 4's had found 39. It was stopped in its shift round. The stage
now reads the SDC's design-wide late derates from the SDC file, sets them
0.5% higher for the setup repair and sets them back, and fails if the SDC
has none. The second run, with that derate, was stopped in its clock
session once the skew above was read. The third made each split leaf's
ICGx1 an ICGx3 in place, and failed in its clock session: the legalizer
left the wider gate of link gate 21 overlapping a flop that the stage
holds in place (``u_queue_mgr.g_link[81].tag[1]``).

6. ECO 5
========

ECO 4's stage, where a split leaf's second buffer stands beside the first,
so that the gate's output net stays as short as it was and each buffer
drives half the flops over the same wires, and where setup is repaired
with the late derates 0.5% above the SDC's, set back before the hold
repair. A derate leaves the lockup latches' borrowing at 0 ps, where a
setup margin would flag it.

Clock session: the same five leaves split, now with the second buffer
beside the first (12 BUFx12f with the scan_clk chain, 23 nets), route 549,
119, 112 and 0 markers; worst clock pin slew afterwards 54.4 ps at SS on
the flow's extraction (link gate 46), none over 55 ps. Functional round:
setup at -11.6 ps (-17.7 ps under the derate of 1.05525) and hold at
+0.5 ps before the repair; one endpoint repaired by two resizes, seven slew
buffers in five nets and 34 hold buffers (84 nets changed). Shift round:
+8.9 ps before, two hold buffers. Route 442, 71, 64, 3, 3 and 0 markers;
the trunk's piece patched upwards; shift hold +10.2 ps after the route on
the flow's extraction; open check passed (279 unloaded drivers).

Run dqm.signoff_7 (signoff 1.6d, ``-j 12``, ``--record``) is summarised
in section 7; the project's own scripts on its extraction (NUM_CORES 1)
passed every item, as the following table shows.

=====================================  ======================  ======================
Item                                   SS                      FF
=====================================  ======================  ======================
clk_port insertion, 31,612 sinks       437.6 ps                301.2 ps
clk_port skew (limit 100 ps)           99.0 ps                 89.0 ps
Capture skew, eight lanes              10.3 to 10.5 ps         10.7 to 11.0 ps
rx_fclk insertion from the top pins    137.0 to 137.4 ps       89.6 to 90.9 ps
TX window from the falling edge        -28.3 to -18.8 ps       -18.5 to -13.1 ps
Flat setup and hold, func              0.0 ps, +9.2 ps         0.0 ps, +6.4 ps
Flat hold, shift                       +36.0 ps                +8.4 ps
=====================================  ======================  ======================

The scan shift simulation moved every bit through all eight chains (5,703
or 5,704 bits) and the lane's chain, and the SLVT share is 16.2% of the
top's 39,016 cells. The skew of 99.0 ps at SS meets the requirement's
100 ps by 1 ps and misses the specification's target of 80 ps: the top's
earliest sink reads 338.6 ps and its latest 437.6 ps (route 8: 344.1 and
436.3 ps, 92.2 ps).

7. Sign-off of ECO 5
====================

Run dqm.signoff_7 (signoff 1.6d, ``-j 12``, with the lane report of
dqm_lane.signoff_4, ``--record``) ended SIGNOFF OPEN: 28 checks pass and
the rtl check is open on its ``tool:`` row, with the same points as on
routes 7 and 8.

===========================  ===================  ===================
Item                         Route 8, ECO 2       Route 8, ECO 5
===========================  ===================  ===================
Setup func SS                0.0 ps               0.0 ps
Hold func SS                 +8.2 ps              +8.2 ps
Hold func FF                 +10.1 ps             +10.1 ps
Hold shift FF                +10.1 ps             +10.2 ps
Clock pin slew at TT         64.1 ps (4 pins)     no pin over 60 ps
Slew at SS                   316.2 ps             316.2 ps
DRC                          2 markers (M6.W.3)   clean
IR drop VDD, VSS             1.071%, 1.109%       1.070%, 1.099%
Power, func TT               135.7 mW             135.7 mW
Cell area                    5,294.6 um2          5,297.9 um2
rtl                          open                 open
===========================  ===================  ===================

The rtl check was run alone again on route 8's netlist (run
dqm.rtl_retry1, 160 s) with the same 1,872 registers: most of them it
leaves without a partner, where the RTL names ``u_queue_mgr.count[23][2]``
and the netlist ``u_queue_mgr.count[0][16]``. The command's rtl and equiv
checks on the synthesized top with its scan chains (``-D top_db=1_synth``,
run dqm.rtl_synth2) both pass, and equiv proves every routed netlist equal
to the synthesized netlist; this pair stands in (``make signoff`` step
``rtl_synth``), and the step's pass test fails on run dqm.rtl_retry1.
