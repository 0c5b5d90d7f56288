=====================
erwinia-dqm run table
=====================

Each flow run that decided something is listed in the following table, with
the record that describes it. Slack is at the SS corner unless noted, and
area is standard-cell area. A dash marks a figure that the stage does not
give or that was not recorded. The hold figures of top routes 5, 7 and 8
are those of the shift mode, the worst of their modes.

==================  ========  ===========  ========  =========  ===========  ========  ======  =========
Run                 Level     Stage        WNS (ps)  TNS (ps)   Hold (ps)    Overflow  DRC     Area um2
==================  ========  ===========  ========  =========  ===========  ========  ======  =========
lane placement 1    dqm_lane  placement    -94.0     --         --           --        --      2,806
lane route 1        dqm_lane  sign-off     +10.9     0          -0.16 (FF)   0         0       3,008
lane route 2        dqm_lane  sign-off     +15.6     0          -4.4 (FF)    0         0       3,045
lane ECO 1          dqm_lane  sign-off     -2.4      -2         +4.9 (FF)    --        10,766  3,060
lane ECO 2          dqm_lane  sign-off     +15.6     0          +4.4 (FF)    0         0       3,060
top placement 1     dqm       placement    -142.0    --         +22.6        --        --      4,556
top route 1         dqm       global rt.   -12.2     -60        -40.6 (FF)   0         33,266  5,343
top route 2         dqm       detail rt.   -2.1      -3         -22.6 (FF)   0         6,519   5,505
top sign-off 1      dqm       sign-off     -93.8     -10,590    -22.9 (FF)   --        6,519   5,537
top clock 1         dqm       global rt.   -33.3     -1,455     -4.2 (FF)    0         --      --
top floor 1         dqm       global rt.   --        --         --           0         --      --
top route 3         dqm       detail rt.   -34.0     -391       -20.8 (FF)   0         7,518   5,540
top band 30         dqm       global rt.   -4.2      -115       +6.6 (FF)    0         --      --
top TX buffer       dqm       global rt.   0.0       0          -0.3 (FF)    0         --      --
top route 4         dqm       detail rt.   0.0       0          +5.3 (FF)    0         108     5,372
top link gates      dqm       global rt.   -9.7      -53        +6.9 (FF)    0         --      5,281
top route 5         dqm       sign-off     0.0       0          -142.1 (SS)  0         0       5,314
top port buffers    dqm       global rt.   0.0       0          +9.5 (FF)    0         --      5,247
top route 6         dqm       detail rt.   --        --         --           0         0       --
top route 7         dqm       sign-off     -68.3     -209       -10.1 (FF)   0         0       5,289
top route 8         dqm       sign-off     0.0       0          +10.1 (FF)   0         2       5,294
top route 8, ECO 2  dqm       sign-off     0.0       0          +10.1 (FF)   0         2       5,295
top route 8, ECO 3  dqm       sign-off     0.0       0          -21.5 (FF)   0         0       5,299
top route 8, ECO 4  dqm       sign-off     -0.14     -0.14      +8.2 (SS)    0         0       5,299
top route 8, ECO 5  dqm       sign-off     0.0       0          +8.2 (SS)    0         0       5,298
release 1.0         dqm_lane  sign-off     +15.6     0          +4.4 (FF)    0         0       3,060
release 1.0         dqm       sign-off     0.0       0          +8.2 (SS)    0         0       5,298
top names 1         dqm       placement    --        --         --           --        --      4,884
top clock 2         dqm       sign-off     -263.1    -263       +1.9 (FF)    0         0       5,624
top lockup 1        dqm       sign-off     0.0       0          +8.1 (SS)    0         0       5,541
release 1.1         dqm_lane  sign-off     +15.6     0          +4.4 (FF)    0         0       3,060
release 1.1         dqm       sign-off     0.0       0          +8.1 (SS)    0         0       5,541
ECO 1, first        dqm       sign-off     0.0       0          +8.1 (SS)    0         0       5,546
ECO 1, second       dqm       sign-off     0.0       0          +8.1 (SS)    0         0       5,546
release 1.1, 2nd    dqm       sign-off     0.0       0          +8.1 (SS)    0         0       5,545
release 1.2         dqm_lane  sign-off     +15.6     0          +4.4 (FF)    0         0       3,060
==================  ========  ===========  ========  =========  ===========  ========  ======  =========

The lane placement's WNS is the tx_credit window against tx_fclk. Its clk_port
and rx_fclk groups had +140.2 ps and +121.9 ps. Lane route 1's hold figure
is the shift mode at FF, on one scan path. DRC counts the router's checker,
since the KLayout deck was not run. Lane route 2 ran the deck (no marker
beyond a stock block's), and its hold figure is the shift mode at FF, on
three input-port paths. Lane ECO 1 is the shift-mode hold ECO on the
routed lane of lane route 2. Its hold figure is the shift mode at FF, and
its DRC figure counts the deck's markers in 36 of the 50 windows (V1
enclosure by M2, M2 and M3 corner spacing, V1 spacing), which came from
the router's patches that the ECO's database lost. Lane ECO 2 is the corrected
stage, whose sign-off run dqm_lane.signoff_4 gave SIGNOFF PASS; its hold
figure is the shift mode at FF. The top placement's WNS is the class out
of the lane pins, the tx_credit window seen through the lane's view with
ideal clocks. Its own flops have +55.6 ps.

Both top routes have their slack from the global route, with the flow's
parasitics, on the frozen views of lane route 1. The first was stopped in
its second detailed routing pass, and its DRC figure is the router's count
after the first. The second was routed in two passes only, and its DRC
figure is the router's count after them.

Top sign-off 1 is run dqm.signoff_1. Top route 3 gives its slack from the
global route, each corner in a session of its own, and its DRC figure is
the router's count after its third pass, where it was stopped. Top band 30
is the same netlist placed again in a scratch build with the 30 um band
under the register file row, taken to global route; its record is section 6
of top route 3's. Top TX buffer adds a delay buffer on each tx_fclk port to it. Top clock 1 and top floor 1 are the
rebuilt top's clock distribution and floorplan, placed on the final lane
views and judged at global route with the flow's parasitics. Top clock 1
reads its slack after the cluster taps were picked again, without a repair
after them; top floor 1 stopped its repair at global route, so it gives no
slack. The revised shift constraints, read on the routed top of top
sign-off 1, leave shift hold at FF -22.9 ps on 6 scan inputs and output hold
-258 ps at SS on 34 APB outputs (run top-constraints.cfg3). Run
dqm.shift_check1 tried an output minimum delay of 4 ns in shift, which the
sdc check refused against the shift budget of the time, whose hold side was
0. The shift budget now follows the tester's strobe at 6 ns, with 4 ns on
both sides of every output, and on that database the APB outputs then hold
by 3.742 ns at SS. The early run dqm.early_shift1 passes the sdc check with
it.

Top route 4 is the 30 um band build with the tx_fclk buffer, shared delay
chains and a reserve of 25% on M2 to M5 and 10% on M6, timed at global
route each corner in a session of its own. Its detailed route was cut in
its seventh pass, and its DRC figure is the router's count after the sixth. Top link gates is the same placement with one
BUFx12f under each link clock gate in place of the tree builder's three,
taken to global route in a scratch build; its record is section 6 of top
route 4's.

Top names 1 is the top with its register arrays renamed, taken only to
global placement for the rtl check. Its area is the placer's standard-cell
area at the start of global placement, and its timing was not read.

ECO 1, first and ECO 1, second are functional ECO 1 on release 1.1's
routed top. The first failed sign-off (routing, lvs and parasitics on 23
open nets, gatesim on a race of the patched bench, frozen on an unused
exception and record for want of rows), although its router ended with no
marker. The second gave SIGNOFF PASS.

Release 1.1, 2nd is the second build of release 1.1's flow, whose
detailed route takes the nets in a shuffled order so that the layout
moves. Its sign-off passes, and the clock script fails on one select pin
inside lane 3. Release 1.2's top had not been judged when this table was
last written.

The records are:

* lane placement 1: "Run record: lane synthesis and placement", the first
  synthesis, the choice of ``ORDER_ENTRIES`` and the placed lane.
* lane route 1: "Run record: lane tree, routing and sign-off", the scan
  chain, the forwarded clock, routing and the first sign-off run of the lane.
* lane route 2: "Run record: lane receive tree and second sign-off", the
  tracker's register names, the rx_fclk tree, the shift-mode hold repair and
  the sign-off run with drc and lvs.
* lane ECO 1 and 2: "Run record: lane shift-mode hold ECO", the hold repair on
  the routed lane, its full detailed route and the sign-off run that
  failed on setup, routing, drc and lvs.
* top placement 1: "Run record: top synthesis and placement", the top's size,
  floorplan and placed timing.
* top route 1 and 2, top sign-off 1: "Run record: top scan, clock tree and
  routing", the top's chains, its clock trunk to the lanes, the global-route
  overflow, the routing density and the first sign-off run of the top.
* top clock 1: "Run record: top clock distribution", the trunk to the
  lanes, the tapped cluster roots, the scan order by clock leaf and the
  hold buffers, measured at the tree and at global route.
* top floor 1: "Run record: top floorplan, taps and power grid", the tap
  cell, the link clock gate cluster, the credit-return wires and the top
  power grid.
* top route 3: "Run record: top route 3, on the signed lane", the rebuilt
  top on the signed lane's views, its clock at global route, the removal of
  late leaves' delay cells, and the detailed route that did not converge.
* top route 4 and top link gates: "Run record: top route 4, reserve and
  delay", the global route reserve, the shared delay chains, the link clock
  gates' nets and the detailed route's passes.
* top route 5, top port buffers and top route 6: "Run record: top route
  5, link gate buffers routed", the detailed route that converged, sign-off
  of the routed top without its post-route stages (scratch run
  dqm.route5_noeco), the clock pin slew, the credit-return port buffers,
  the post-route stages and route 6's route.
* top route 7: "Run record: top route 7, the first recorded top sign-off",
  the post-route stages on route 6, sign-off run dqm.signoff_2, and what
  the route of the whole top moved.
* top route 8 and top route 8, ECO 2: "Run record: top route 8, leaf buffers and the last ECO",
  the leaf buffers moved to their flops, the last ECO stage over kept
  wires, sign-off runs dqm.signoff_3 and dqm.signoff_4 and the own
  scripts.
* top route 8, ECO 3 to ECO 5: "Run record: top route 8, clock nets and
  wide pieces in the last ECO", the split link gate leaves, the scan_clk
  chain above the lanes, the wide piece patch, the open check and the
  setup derate of the last ECO stage, with sign-off runs dqm.signoff_5 to
  dqm.signoff_7 and the own scripts.
* release 1.0: "Run record: release 1.0", ``make signoff`` on a clean
  clone of commit b95a43d, the databases it rebuilt, its sign-off runs
  and the per-lane report.
* top names 1: "Run record: top register names and the rtl check", the
  top's register arrays as one named register per entry and the rtl check
  on the placed top.
* top clock 2: "Run record: top clock trees by bisection, reproduction",
  the rebuild of release 1.0 that failed, the first stage whose database
  differed and why, the cluster trees by bisection, the register files'
  tree, the trunk's repeaters, the clock at each stage, and sign-off run
  dqm.signoff_8 with the own scripts.
* top lockup 1: "Run record: top lockup latches and reset placement", the
  lockup latches of chains 1 to 7 beside their segments' first flops, the
  reset flop at the middle of the lane row, sign-off runs dqm.signoff_9
  to dqm.signoff_11 with the lane's dqm_lane.signoff_6, and the own
  scripts.
* release 1.1: "Run record: release 1.1", ``make signoff`` on a clean
  clone of commit 7d80958 on a new machine, its comparison with run top
  lockup 1, the second builds at NUM_CORES 4 and with a shuffled route,
  its sign-off runs with and without the release bars, and the per-lane
  report.
* release 1.1, 2nd: "Run record: release 1.1", section 2, the second
  build with its stages against the release's, the wide piece that could
  not be widened, sign-off run dqm.second_1 and the own scripts.
* release 1.2: "Run record: release 1.2", ``make signoff`` on a clean
  clone of commit 8d7c128, which rebuilds release 1.1 and makes
  functional ECO 1 on it.
* ECO 1, first and ECO 1, second: "Run record: functional ECO 1", the
  ECO's netlist change on release 1.1's routed top, the open nets and the
  bench's race of the first run, and the second run with sign-off run
  dqm_eco1.signoff_1.
