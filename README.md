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

The picture shows the routed top (455.6 x 184.8 um): the eight lane
partitions along the south edge (light blue), the row of ten register files
(grey), the write merge between them (green), the queue manager (red), the
flit packer under the north edge (blue), the arbiter (orange) and the APB
registers on the west edge (purple). The routed lane alone is shown in
`runs/pictures/dqm_lane_routed.png`.

## Status

The design is **not signed off**. The lane partition is closed by its own
sign-off run dqm_lane.signoff_4 (SIGNOFF PASS, 27 checks, recorded in
`runs/signoff.csv`). The top was rebuilt on that run's views with the
revised clock distribution, spread clock gates, the lane's tap cell, the
finer power grid and the write grant copies (run record "top route 3"). It
placed, built its tree and routed globally without overflow, but its
detailed route did not converge (7,518 violations after three passes) and
was stopped, so the revised top has no routed database and no sign-off run.
The only routed top and the only top sign-off run (dqm.signoff_1) come from
the previous flow, on the views of an earlier lane build, and fail on the
items in `signoff/pending`.

Lane figures are from run dqm_lane.signoff_4 (commit 0f93c94, the lane ECO
stage run at NUM_CORES 8). Figures marked "top route 3" are the flow's own
estimates at global route of the rebuilt top, and those of its 30 um band
build come from the same netlist placed again with the band of commit
763efe4, and then with the tx_fclk buffer of commit 909730d, in a scratch
build (sources of commit 9b9a198 to
global route; the later commits change the lane's pin script, the view
recipe and the flow scripts' procedures, each checked to give the same
databases or views). Top sign-off figures are from run dqm.signoff_1 (flow
of commit f531d54, RTL of commit 156c99e). Bench figures are from
bench.top_mut3 and bench.lane_bench3 (commit c7e6149). A row that names
another run says so.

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
| Top clk_port insertion and skew, rebuilt top | 600 ps and 100 ps | 438.2 ps and 70.0 ps at SS, 302.0 ps and 63.6 ps at FF at global route with the 30 um band; 549.5 ps and 163.8 ps at SS with the 20 um band of top route 3 (open, not routed) | top route 3 and its 30 um band build, estimates |
| Top clk_port insertion and skew, routed | 600 ps, 100 ps | 657.7 ps and 194.0 ps at SS (open) | own script on dqm.signoff_1's database |
| rx_fclk insertion from the top pins | at most 150 ps | 190.9 to 199.1 ps at SS on the earlier lane build (open) | own script on dqm.signoff_1's database |
| Top setup slack, SS | 0 | 0.0 ps at global route with the 30 um band and the tx_fclk buffer, -4.2 ps on the 40 tx_credit pins without the buffer; -34.0 ps on 86 with the 20 um band; -93.8 ps on 395 routed (open) | top route 3 and its 30 um band build, dqm.signoff_1 |
| Top hold slack, FF | 0 | func -0.3 ps on one scan input at global route with the 30 um band and the tx_fclk buffer (+6.6 ps without it); -20.8 ps on 94 with the 20 um band (open, not routed) | top route 3 and its 30 um band build |
| Top shift timing | 0 | hold FF -22.9 ps on 6 scan inputs (open); APB output hold +3.742 ns at SS with the tester's strobe | top-constraints.cfg3, dqm.shift_check1 on dqm.signoff_1's database |
| TX window at the top's pins | within 70 ps of the falling edge | setup +10.3 ps and hold +10.0 ps at SS, +27.0 ps and +30.2 ps at FF at global route with a delay buffer on each tx_fclk port; -4.2 ps setup without it (open, not routed) | top route 3's 30 um band build |
| Top routing, DRC, LVS | clean | detailed route stopped at 7,518 violations (open) | top route 3 |
| Top IR drop | 1.5% | 1.68% VDD, 1.77% VSS routed (open); 0.44% and 0.42% on the new grid in the flow's analysis | dqm.signoff_1, "top floorplan, taps and power grid" |
| Crossings and structure at the top | every crossing listed | every item passes | top-constraints.cfg4 on dqm.signoff_1's database |
| SLVT share | at most 32% | lane 11.2%, top 17.5% at global route | own script on the lane; cell names of top route 3's database |
| Scan shift through every chain | every bit | lane 5,025 bits, top 8 chains of 5,636 or 5,637 flops, 0 differ | `make check_scan_shift` on dqm.signoff_1's netlist |
| Hand-off views read back | pins and arcs equal the RTL ports | both levels 10 of 10, damaged view fails | `make views` on the lane and on dqm.signoff_1's database |
| Sign-off | SIGNOFF PASS at every level | lane SIGNOFF PASS, top not reached | dqm_lane.signoff_4, dqm.signoff_1 |

Open items with their figures stand in `signoff/pending`. Besides them, these
weaknesses are known:

- The top's detailed route does not converge. Its global route reserves 10
  to 25% of each layer, less than the platform's 25%, because the band under
  the register file row overflowed with more, so the router has to resolve
  what the global route packed into too few tracks. With the platform's
  reserve the placed top overflows 9,442 times, all but 11 on horizontal
  layers under and over the register file row. A 30 um band under the row,
  now in the flow, cuts that to 2,171 in a scratch build; the rest still
  has to be removed before the top can be routed.
- The clock trunk is routed on M4 and M5, not on M6 and M7, because holding
  clock nets to M6 and M7 overflowed M6 over the queue manager's gated trees.
  With the 20 um band the tree stage's delay cells, judged on placement
  estimates, left some leaves 100 ps late at global route. The post-route
  clock stage takes such cells out again. With the 30 um band the skew is
  70.0 ps at SS at global route, and the routed figure is unknown.
- Lockup latch 0, at the packer's cluster root, feeds the APB flops' scan
  inputs 220 um away. In functional mode that path is a clk_port to pclk
  crossing timed at the nearest edges. It missed setup by 34.0 ps at global
  route with the 20 um band and passes with the 30 um band, though it
  carries data only in shift and has no bound of its own.
- The densest 10 um square east of the register file row is still 82% after
  the tree, because the builder puts three buffers under each 13-flop link
  clock gate at the same point.
- The top's wire estimates are scaled to sign-off's extraction of the old
  routed top. The scaling applies to clock nets as well, so at global route
  the tree reads about 70 ps later than extracted and output ports read
  80 to 170 ps worse than sign-off.
- The TX window at the top is read through the lane's timing views, which
  derate the lane's whole clock path. A delay buffer on each tx_fclk port
  centres the window as the views see it. Flat timing would give back the
  common clock path and has not been run on a new top.
- The lane ECO stage rebuilds every signal wire of the lane from its guides,
  because an incremental detailed route over the kept wires did not converge.
- One mutant of the top survives: lane 4's rx_fclk clock mux, which shows
  only in test mode with a tile clock running.
- The top's ECO stage has run only in trial mode; its placement and routing
  part has run only in the lane's ECO.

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
