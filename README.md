# erwinia-dqm

erwinia-dqm is the device-to-host credit and queue manager of one x16 CXL
port. Eight compute tiles send requests, responses and write messages on eight
source-synchronous lanes at the south edge; the block stores them in ten
`fakeregfile_128x64` macros, keeps their order, spends link credits on them and
sends one 512-bit flit per `clk_port` cycle (57.6 GB/s) at the north edge. APB3
registers sit on the west edge. It is built in ASAP7 for 900 MHz at the SS
corner, as a top level `dqm` and eight copies of one hardened lane partition
`dqm_lane`.

![Routed top level, coloured by unit](runs/pictures/dqm_routed.png)

The picture shows the routed top of route 8 (455.6 x 184.8 um), drawn by
`scripts/layout_picture.py` (`make picture_top_routed`) from the database
that run dqm.signoff_3 judged: the eight lane partitions along the south edge (light blue), the row of ten register files
(grey), the write merge between them (green), the queue manager (red), the
flit packer under the north edge (blue), the arbiter (orange) and the APB
registers on the west edge (purple). The routed lane alone is shown in
`runs/pictures/dqm_lane_routed.png`.

## Status

The design is **not signed off**. The lane partition is closed by its own
sign-off run dqm_lane.signoff_4 (SIGNOFF PASS, 27 checks, recorded in
`runs/signoff.csv`). The top's latest recorded sign-off run is
dqm.signoff_4, of route 8 (run record "top route 8"): the post-route
stages of commits bcd1ba1 and 6afda8d on route 6's detailed route, with
leaf buffers moved to their flops and a last ECO stage that repairs the
routed top and routes only what it changed. Every setup and hold item
meets in both modes at SS, TT and FF, no pin is over Liberty's slew limit,
and routing, LVS, IR drop, power, equivalence with the synthesized
netlist, bench, coverage, mutants, gate simulation, crossings and levels
pass (25 checks). Three items stay open: clock pin slew at TT (64.1 ps
against 60 on four pins of one link clock gate's leaf), two DRC markers of
M6.W.3 on a short piece of the clock trunk's double-width wire, and the
rtl check, which is listed as a fault of the command (the weaknesses
listed below and `signoff/pending`). The electrical check failed only on
its pending row, which nothing failed under any more and which is now
removed. The own scripts pass on route 8 but for flat timing in shift at
FF, where scan_clk reaches the lanes' rx reset synchronizers late
(-107.7 ps of removal slack).

Lane figures are from run dqm_lane.signoff_4 (commit 0f93c94, the lane ECO
stage run at NUM_CORES 8). Figures marked "route 5" come from the detailed
route of commit fc31701 with the pass databases of commit 1549742
(NUM_CORES 8) and from sign-off run dqm.route5_noeco on it (signoff 1.6d,
-j 6) with the project's own scripts on that run's extraction. Figures
marked "port buffers" come from the placement with the credit-return port
buffers (commit 69668fc) built to global route in a scratch build at
NUM_CORES 4. Figures marked "top route 4" are the flow's own estimates at
global route on the sources of commit b80c16b. Bench figures are from
bench.top_mut3 and bench.lane_bench3 (commit c7e6149). Figures marked
"route 7" come from sign-off run dqm.signoff_2 (signoff 1.6d, -j 6,
recorded) on the post-route stages of commit 44f687e at NUM_CORES 8.
Figures marked "route 8" come from sign-off run dqm.signoff_4 (signoff
1.6d, -j 8, recorded) on the post-route stages of commits bcd1ba1 and
6afda8d at NUM_CORES 8. Figures marked "route 8, own script" come from the
project's own scripts on the extraction of run dqm.signoff_3 (the same
route with the last ECO stage of commit 083dfb6, which differs by the scan
enable tree's slew buffers and a few hold buffers). A row that names another run says so.

| Target | Limit | Measured | From |
|---|---|---|---|
| Full flits, workload run | at least 99% | 100% | dqm_lane.signoff_4, bench.top_mut3 |
| Uncontended latency | at most 14 cycles | 12 cycles | same runs |
| RTL line and branch coverage | 90% each | top 98.8% and 98.1%, lane 100% and 100% | bench.top_mut3, dqm_lane.signoff_4 |
| Mutants | 85% of 30, 70% of 20 | top 96.7% and 100%, lane 93.3% and 85% | bench.top_mut3, dqm_lane.signoff_4 |
| Lane outline and utilization | 1 x 2, 58%, at most 4,940 um2 | 49.68 x 99.36 um (4,936 um2), 58.7% placed | run record "lane receive tree and second sign-off" |
| Lane setup slack, SS and FF | 0 | +15.6 ps and +31.2 ps (func) | dqm_lane.signoff_4 |
| Lane hold slack, FF | 0 | func +7.2 ps, shift +4.4 ps | dqm_lane.signoff_4 |
| Lane routing, DRC, LVS, IR drop | clean, 1.5% | pass, pass, pass, 0.39% | dqm_lane.signoff_4 |
| Capture skew, SS and FF | at most 80 ps | 10.0 ps and 10.6 ps | dqm_lane.signoff_4, own script |
| TX pin window, SS and FF | within 70 ps of the falling edge | -11.5 to -0.2 ps, -8.7 to -4.6 ps | dqm_lane.signoff_4, own script |
| rx_fclk insertion in the lane | at most 150 ps | 135.9 ps at SS, 88.8 ps at FF | dqm_lane.signoff_4, own script |
| clk_port insertion in the lane | its 230 ps share of 600 ps | 207.8 ps at SS, 133.9 ps at FF, skew 23.7 ps | dqm_lane.signoff_4, own script |
| Top clk_port insertion and skew, routed | 600 ps and 100 ps | 436.3 ps and 92.2 ps at SS, 301.1 ps and 83.3 ps at FF over 31,612 sinks of lanes and top | route 8, own script |
| rx_fclk insertion from the top pins | at most 150 ps | 137.0 to 137.5 ps at SS, 89.6 to 90.9 ps at FF in all eight lanes; capture skew 10.3 to 11.0 ps | route 8, own script |
| Top setup slack, SS | 0 | 0.0 ps func (the lockup latches borrow), +4.54 ns shift; every corner met | route 8 |
| Top hold slack | 0 | +10.1 ps at FF in both modes, +8.2 ps func at SS | route 8 |
| TX window at the top's pins | within 70 ps of the falling edge | -28.3 to -18.8 ps at SS, -18.5 to -13.1 ps at FF (flat, all eight lanes) | route 8, own script |
| Flat timing over lanes and top | 0 in every mode | func SS and FF and shift SS met; shift FF hold -107.7 ps on removal checks at the lanes' rx_fclk reset synchronizers (open) | route 8, own script |
| Top clock pin slew at TT | 60 ps | 64.1 ps on 4 of 5,434 pins, link clock gate 28's leaf (open) | route 8 |
| Top slew and port buffers | Liberty's limits, a buffer at every switching port | 0 pins over, worst 316.2 ps at SS against 320; every port buffered | route 8 |
| Top routing, DRC, LVS | clean | pass; 2 markers of M6.W.3 on the clock trunk (open); pass | route 8 |
| Top IR drop | 1.5% | 1.071% VDD, 1.109% VSS | route 8 |
| Crossings and structure at the top | every crossing listed | every item passes | route 8 |
| SLVT share | at most 32% | lane 11.2%, top 16.2% of 39,000 cells | route 8, own script |
| Scan shift through every chain | every bit | lane 5,025 bits; top 8 chains of 5,638 or 5,639 flops, 5,703 or 5,704 bits each, 0 differ | route 8, `make check_scan_shift` |
| Hand-off views read back | pins and arcs equal the RTL ports | both levels 10 of 10, damaged view fails | `make views` on the lane and on dqm.signoff_1's database |
| Sign-off | SIGNOFF PASS at every level | lane SIGNOFF PASS; top SIGNOFF FAIL (25 checks pass; clocks, drc and rtl open; electrical failed only on its stale pending row) | dqm_lane.signoff_4, dqm.signoff_4 |

Open items with their figures stand in `signoff/pending`. Besides them, these
weaknesses are known:

- The ECO's rounds still end with a route of the whole top from a new
  global route, which moved setup by up to 68 ps and shift hold by up to
  20 ps after the rounds had met them (route 7), and which also laid the
  clock trunk's piece that DRC flags on route 8. The last ECO stage
  repairs what that route moves, over the kept wires.
- The clock pin slew at TT is open on one link clock gate's leaf (64.1 ps
  on route 8). A single BUFx12f drives each link gate's 13 flops, which
  placement spreads over 30 to 40 um. The packer's leaves, which stood at
  the tree builder's H-tree points, are cured by the post-route clock
  stage. A wide wire rule and a split of each slow leaf at global route
  were tried and are out of the flow (run record "top route 5").
- clk_port skew over lanes and top is 92.2 ps at SS on route 8, within the
  requirement's 100 ps but over the specification's 80 ps target.
- The credit-return port buffers (commit 69668fc) were judged at global
  route only; the TX window through the lane's views then has +5.7 ps of
  hold at SS, the least margin of its four figures.
- The clock trunk is routed within M4 to M7, not held to M6 and M7, because
  holding clock nets to M6 and M7 overflowed M6 over the queue manager's
  gated trees. With 25% reserved on M6 as well, the trunk's west branch
  detoured by 34 ps, so M6 keeps 10%.
- Lockup latch 0, at the packer's cluster root, feeds the APB flops' scan
  inputs 220 um away. In functional mode that path is a clk_port to pclk
  crossing timed at the nearest edges. It passes by borrowing at the latch,
  though it carries data only in shift and has no bound of its own.
- The post-route stage's removal of delay cells finds only chains that
  stand directly ahead of a leaf, since shared chains stand higher in the
  tree; it runs only when the routed skew is over 90 ps, which route 5's
  was not.
- The post-route clock stage prints a worst setup slack of several
  hundred ps with both corners loaded. The paths behind it are the
  tx_credit outputs against tx_fclk, whose generated clocks take their
  latency from both corners in one session (-203.5 ps on route 6's
  clock stage database; alone at SS the worst is -7.6 ps, which the ECO
  repairs).
- The rtl check is listed as a fault of the command (`tool:` in
  `signoff/pending`). It finds 1,872 registers differing between the routed
  netlists of routes 7 and 8 and the RTL, while the same command proves
  each of those netlists equal to the synthesized netlist, and passes
  route 5's routed netlist, with the same 5,421 register names, against
  the RTL (runs dqm.rtl_r7b and dqm.rtl_r5b). No own check stands in for
  it; the gate-level bench runs on the routed netlist pass.
- The top's wire estimates are scaled to sign-off's extraction of the old
  routed top. The scaling applies to clock nets as well, so at global route
  the tree's insertion reads 452.1 ps at SS at global route on route 5
  and 418.3 ps on its extraction.
- The ECO's rounds rebuild every signal wire from a global route. The last
  ECO stage routes over kept wires and converged (508, 115, 108, 0 markers
  on route 8) once its routing session no longer extracted the database
  itself. The earlier attempts over kept wires that did not converge ran
  in sessions that had extracted the database, which drops the router's
  patch shapes.
- One mutant of the top survives: lane 4's rx_fclk clock mux, which shows
  only in test mode with a tile clock running.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface specification (ports, formats, registers), design review |
| `rtl/` | SystemVerilog RTL: `common/` wrappers and package, `lane/` the partition, `top/` the top level |
| `tb/` | Self-checking top-level testbench, reference model, tile and link models, cell and macro models |
| `model/` | Murphi models of the message protocol and the lane-to-top pipeline |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration and hooks of both levels |
| `scripts/` | Own measurements (floorplan and scan targets, skew, Vt share, flat timing, pictures) |
| `signoff/` | Sign-off configurations and the locked limits |
| `runs/` | Run records and layout pictures |
| `tests/` | Test inputs written for the project (`cases/`) and the four-state simulation |

## Building

The tools are those of the machine: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`) and, for `make model` only, rumur (Debian package `rumur`).
`build/` holds every built file and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | The landing checks, run by `.ci/run`: bench, coverage and mutants at both levels, the four-state simulation, the lane flow through global placement with its constraint, supply and macro checks, the floorplan and scan check (also shown failing on a damaged database), and `signoff --early` on the placed lane and the top's synthesized netlist |
| `make model` | Protocol models in rumur (outside CI) |
| `make lane_final`, `make lane_abstract` | Lane flow to GDS, with the shift hold ECO on the routed lane, and its LEF and Liberty per corner |
| `make top_synth` to `make top_final` | Top-level flow: synthesis, placement, tree, global and detailed routing (with the cluster tap and hold ECO stages), GDS |
| `make views` | Hand-off views of both levels (GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode) into `build/views/`, read back against the RTL ports |
| `make check_parasitics` | The worst setup paths of the routed top on the flow's and on sign-off's parasitics |
| `make checks_selftest` | Each own measurement script run once on a bad input, which must fail |
| `make check_scan_shift` | Scan shift simulation through every chain of both levels |
| `make signoff` | Rebuilds both levels from a clean checkout to GDS, runs `signoff` at each level and every own script, and lists what failed (hours, outside CI) |

The test command is `make ci`.
