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

The picture shows the routed top of route 5 (455.6 x 184.8 um), drawn by
`scripts/layout_picture.py` from the database that run dqm.route5_noeco
judged: the eight lane
partitions along the south edge (light blue), the row of ten register files
(grey), the write merge between them (green), the queue manager (red), the
flit packer under the north edge (blue), the arbiter (orange) and the APB
registers on the west edge (purple). The routed lane alone is shown in
`runs/pictures/dqm_lane_routed.png`.

## Status

The design is **not signed off**. The lane partition is closed by its own
sign-off run dqm_lane.signoff_4 (SIGNOFF PASS, 27 checks, recorded in
`runs/signoff.csv`). The top's first recorded sign-off run is
dqm.signoff_2, of route 7 (the post-route stages of commit 44f687e on
route 6's detailed route, run record "top route 7"). It passed 25 checks,
routing, DRC, LVS, IR drop, power, equivalence, bench, coverage, mutants
and levels among them. It failed on setup at SS (-68.3 ps on the write
merge's grant paths) and shift hold at FF (-10.1 ps on four scan inputs),
both of which moved in the ECO's route of the whole top after its rounds
had met them, on clock pin slew at TT (79.8 ps at the packer's leaves),
on slew over Liberty's limit on 20 pins at SS, and on the rtl check
(1,879 registers unmatched and 57 differing between the routed netlist and
the RTL, cause not found). The record check failed only on its stale
pending row.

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
recorded) on the post-route stages of commit 44f687e at NUM_CORES 8. A row
that names another run says so.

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
| Top clk_port insertion and skew, routed | 600 ps and 100 ps | 425.3 ps and 84.1 ps at SS, 297.0 ps and 79.8 ps at FF over 31,612 sinks of lanes and top | route 5, own script on dqm.route5_noeco's extraction |
| rx_fclk insertion from the top pins | at most 150 ps | 137.0 to 137.5 ps at SS, 89.5 to 91.2 ps at FF in all eight lanes; capture skew 10.2 to 11.0 ps | route 5, own script on dqm.route5_noeco's extraction |
| Top setup slack, SS | 0 | -68.3 ps on 8 endpoints (write merge grant to `wr_line[132]`), func; shift +4.52 ns | route 7 |
| Top hold slack | 0 | func +0.2 ps at FF; shift -10.1 ps at FF on 4 scan inputs (open) | route 7 |
| TX window at the top's pins | within 70 ps of the falling edge | -25.7 to -16.0 ps at SS, -17.8 to -12.6 ps at FF (flat, all eight lanes); through the lane's views +10.3/+10.0 ps at SS at global route, +11.1/+5.7 ps with the credit-return port buffers | route 5, own script; port buffers |
| Top clock pin slew at TT | 60 ps | 79.8 ps on 9 of 5,434 pins, the packer's leaves (open) | route 7 |
| Top slew and port buffers | Liberty's limits, a buffer at every switching port | slew over 320 ps on 20 pins at SS, up to 465 ps at `clkmux_queue/B2` (open); every port buffered | route 7 |
| Top routing, DRC, LVS | clean | pass, pass, pass | route 7 |
| Top IR drop | 1.5% | 1.071% VDD, 1.105% VSS | route 7 |
| Crossings and structure at the top | every crossing listed | every item passes | route 5, dqm.route5_noeco |
| SLVT share | at most 32% | lane 11.2%, top 16.0% of 39,221 cells | route 5, own script on its final database |
| Scan shift through every chain | every bit | lane 5,025 bits; top 8 chains of 5,638 or 5,639 flops, 5,703 or 5,704 bits each, 0 differ | route 5, `make check_scan_shift` on dqm.route5_noeco's netlists |
| Hand-off views read back | pins and arcs equal the RTL ports | both levels 10 of 10, damaged view fails | `make views` on the lane and on dqm.signoff_1's database |
| Sign-off | SIGNOFF PASS at every level | lane SIGNOFF PASS; top SIGNOFF FAIL (25 checks pass; slack, clocks, electrical open, rtl failed) | dqm_lane.signoff_4, route 7 |

Open items with their figures stand in `signoff/pending`. Besides them, these
weaknesses are known:

- The ECO ends with a route of the whole top from a new global route,
  which moved setup by up to 68 ps and shift hold by up to 20 ps after
  the ECO's rounds had met them (route 7). scan_clk reaches the cluster
  muxes through repeaters on signal nets, whose new wires came out up to
  19 ps slower.
- The clock pin slew at TT is open (79.8 ps on route 7). The tree builder
  leaves the leaf buffers of the packer's few ungated flops at its H-tree
  points, 60 to 80 um from their flops. A wide wire rule and a split of
  each slow leaf were tried and are out of the flow (run record "top
  route 5", section 4).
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
- The rtl check of route 7 failed (1,879 registers unmatched, 57
  differing) where equiv proves the routed netlist equal to the
  synthesized one and that synthesized netlist passed rtl on route 5. The
  cause has not been found.
- The top's wire estimates are scaled to sign-off's extraction of the old
  routed top. The scaling applies to clock nets as well, so at global route
  the tree's insertion reads 452.1 ps at SS at global route on route 5
  and 418.3 ps on its extraction.
- The detailed router does not converge over kept wires, at either level:
  the lane's ECO and the top's ECO rebuild every signal wire from a global
  route.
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
