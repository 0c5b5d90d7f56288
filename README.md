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

The picture shows the routed top of release 1.1 (commit 7d80958,
455.6 x 184.8 um), drawn by `scripts/layout_picture.py`
(`make picture_top_routed`) from the database that its sign-off runs
signoff.dqm and dqm.release_1_1 judged, and equal to the file drawn from
run top lockup 1: the eight lane partitions along the south edge (light blue), the row of ten register files
(grey), the write merge between them (green), the queue manager (red), the
flit packer under the north edge (blue), the arbiter (orange) and the APB
registers on the west edge (purple). The routed lane alone is shown in
`runs/pictures/dqm_lane_routed.png`.

## Status

Release 1.1 (run record "release 1.1", commit 7d80958) is the hand-off, and
both levels are signed off. It is one `make signoff NUM_CORES=8` on a
clean clone with an empty `build/`, on a newly installed machine of the
same kind. The lane is SIGNOFF PASS (signoff.dqm_lane, 28 checks) and the
top is SIGNOFF PASS (signoff.dqm, 30 checks). Both pass with the release
bars too (dqm_lane.release_1_1 and dqm.release_1_1). Every own script of
the released design and the hand-off views passed in the same `make
signoff`, while functional ECO 1's steps failed (below). The machine's
session ended while its views step ran, and the remaining steps were
taken up in the same tree without running the ended ones again.

Release 1.1 carries the changes that followed the rebuild of release 1.0
on another machine, which had failed the top's electrical check (a clock
net at 358 ps of slew) and the clk_port skew (113.7 ps at SS): every
register of the top under its RTL name (run record "top register names
and the rtl check"), the top's cluster trees built by bisection, the
register files on a tree of their own, repeaters on the trunk's legs, the
taps picked on the global route's and the routed top's parasitics,
closure margins in every class (specification, section 11.3), object
walks by name so that a rebuild repeats (run record "top clock trees by
bisection, reproduction"), and the lockup latches of chains 1 to 7 beside
their segments' first flops with the reset flop at the middle of the lane
row (run record "top lockup latches and reset placement").

The release repeats run "top lockup 1", the build of the same flow inputs
on the previous machine: every router pass gave the same marker count,
every clock report of the flow the same insertion and skew, and the
layout picture is the same file. The own scripts give its figures to the
digit. The thread count does not move the layout: a second build at
NUM_CORES 4 was byte for byte the release's through global route. A
second build of the same flow, whose detailed route takes the nets in a
shuffled order so that the layout moves (run record "release 1.1",
section 2), is SIGNOFF PASS as well (dqm.second_1, 30 checks), with
setup, hold, skew and slew inside their margins. One own script fails on
it: the `test_mode` input of lane 3's clock mux reads 355.2 ps of slew
at SS, over Liberty's 320 ps, behind a top net that was routed 25 um
longer. Neither sign-off nor the flow sees that pin, since the lane's
view gives its inputs no slew limit, so the margin is not shown for the
static test inputs into the lanes, and this stays open. The second
build's last ECO stage also stopped on a piece of the clock trunk that
could not be widened, which commit b9232b5 fixed by drawing such a piece
out. The release's layout does not reach that case.

Functional ECO 1 (interface revision 2, run record "functional ECO 1")
is made on release 1.1's routed top. Its first run, in release 1.1's
`make signoff`, left 23 new nets open and showed a race in the patched
bench. Both are fixed in commit 0e2b155, whose run on release 1.1's
databases is SIGNOFF PASS (dqm_eco1.signoff_1, 30 checks), and also with
the release bars (dqm_eco1.release_1), with every own script passing on
its extraction. It is not released yet. Release 1.2, one `make signoff
NUM_CORES=8` of commit 8d7c128 from a clean clone that builds both, had
not ended at this commit (run record "release 1.2"): its lane is SIGNOFF
PASS with and without the release bars, and its top's flow repeated
release 1.1 pass for pass.

The ECO's figures beside the release's are given in the following table.

| Item | Release 1.1 (7d80958) | Functional ECO 1 (0e2b155) |
|---|---|---|
| Verdict | SIGNOFF PASS, 30 checks (signoff.dqm) | SIGNOFF PASS, 30 checks (dqm_eco1.signoff_1) |
| Cells added, moved, resized, nets rerouted | -- | 50, 0, 0, 118 (targets 54, 0, 0, 120) |
| Setup func SS, hold func SS and FF | 0.0 ps, +8.1 ps, +10.1 ps | 0.0 ps, +8.1 ps, +10.1 ps |
| clk_port insertion and skew, SS and FF | 415.4 / 52.4 ps, 282.6 / 53.2 ps | the same |
| IR drop, power | 1.09%, 137.08 mW | 1.09%, 137.08 mW |
| Top cell area | 5,541.0 um2 | 5,546.2 um2 |

The table below gives release 1.1's figures. Lane figures are from its
sign-off run signoff.dqm_lane and top figures from signoff.dqm (signoff
1.6d, -j 8), both made by `make signoff` on commit 7d80958, and rows
marked "own script" from the project's scripts that the same `make
signoff` ran on those runs' extraction (`build/checks/signoff`). The lane's
figures equal those of release 1.0 to the last digit.

| Target | Limit | Measured | From |
|---|---|---|---|
| Full flits, workload run | at least 99% | 100% | both sign-off runs |
| Uncontended latency | at most 14 cycles | 12 cycles | both sign-off runs |
| RTL line and branch coverage | 90% each | top checked by both runs (coverage passes), lane 100% and 100% | both sign-off runs |
| Mutants | 85% of 30, 70% of 20 | top checked by both runs (mutants passes), lane 93.3% and 85% | both sign-off runs |
| Lane outline and utilization | 1 x 2, 58%, at most 4,940 um2 | 49.68 x 99.36 um (4,936 um2), 58.7% placed | run record "lane receive tree and second sign-off" |
| Lane setup slack, SS and FF | 0 | +15.6 ps and +31.2 ps (func) | signoff.dqm_lane |
| Lane hold slack, FF | 0 | func +7.2 ps, shift +4.4 ps | signoff.dqm_lane |
| Lane routing, DRC, LVS, IR drop | clean, 1.5% | pass, pass, pass, 0.39% | signoff.dqm_lane |
| Capture skew in the lane alone, SS and FF | at most 80 ps | 10.0 ps and 10.6 ps | own script on dqm_lane.release_1_1, equal to dqm_lane.signoff_4 |
| TX pin window in the lane alone, SS and FF | within 70 ps of the falling edge | -11.5 to -0.2 ps, -8.7 to -4.6 ps | own script on dqm_lane.release_1_1, equal to dqm_lane.signoff_4 |
| rx_fclk insertion in the lane | at most 150 ps | 135.9 ps at SS, 88.8 ps at FF | own script on dqm_lane.release_1_1, equal to dqm_lane.signoff_4 |
| clk_port insertion in the lane | its 230 ps share of 600 ps | 207.8 ps at SS, 133.9 ps at FF, skew 23.7 ps | own script on dqm_lane.release_1_1, equal to dqm_lane.signoff_4 |
| Top clk_port insertion and skew, routed | 600 ps and 100 ps | 415.4 ps and 52.4 ps at SS, 282.6 ps and 53.2 ps at FF over 31,587 sinks of lanes and top | own script |
| clk_port tree slew | 150 ps at SS, TT and FF | 93.0 ps at SS, 85.0 ps at TT, 82.1 ps at FF at worst, no pin of 45,139 over | own script |
| rx_fclk insertion from the top pins | at most 150 ps | 137.0 to 137.4 ps at SS, 89.4 to 89.8 ps at FF in all eight lanes; capture skew 10.3 to 11.0 ps | own script |
| Top setup slack, SS | 0 | 0.0 ps func (the lockup latches borrow), worst register-to-register +27.1 ps; sign-off slack check passes at every corner | signoff.dqm, own script |
| Top hold slack | 0 | func +8.1 ps at SS and +10.1 ps at FF, shift +27.0 ps and +10.1 ps; flat +9.1 ps func at SS, +6.4 ps at FF | signoff.dqm, own script |
| TX window at the top's pins | within 70 ps of the falling edge | -28.4 to -18.8 ps at SS, -18.7 to -13.1 ps at FF (flat, all eight lanes) | own script |
| Flat timing over lanes and top | 0 in every mode | setup met in both modes, worst register-to-register +27.1 ps at SS (`u_queue_mgr.sel_hdr[7]` to `u_lane7/u_line_asm.hdr_beat[53]`) and +421.5 ps at FF; hold +9.1 and +6.4 ps func, +32.3 and +8.4 ps shift at SS and FF | own script |
| Top clock pin slew at TT | 60 ps | clocks check passes | signoff.dqm |
| Top slew and port buffers | Liberty's limits, a buffer at every switching port | worst slew 263.6 ps at SS, 0 pins over; a buffer at every port | signoff.dqm |
| Top routing, DRC, LVS | clean | pass, pass (175 of the 874 windows), pass | signoff.dqm |
| Top IR drop | 1.5% | 1.09% (VSS) on the workload's power of 137.1 mW | signoff.dqm |
| Crossings and structure at the top | every crossing listed | every item passes | signoff.dqm |
| SLVT share | at most 32% | lane 11.2%, top 17.9% of 40,624 cells | own script |
| Scan shift through every chain | every bit | lane 5,025 bits; top 8 chains of 5,700 or 5,701 bits each, 0 differ | own script, `make check_scan_shift` |
| Hand-off views read back | pins and arcs equal the RTL ports | 10 of 10 items at each level, the damaged lane view failing | `make views` in release 1.1 |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at both levels, also with the release bars | signoff.dqm_lane, signoff.dqm, dqm_lane.release_1_1, dqm.release_1_1 |

Open items with their figures stand in `signoff/pending`. Besides them, these
weaknesses are known:

- The ECO's rounds still end with a route of the whole top from a new
  global route, which moved setup by up to 68 ps and shift hold by up to
  20 ps after the rounds had met them (route 7), and which also laid the
  short piece of the clock trunk that broke M6.W.3 on route 8. The last
  ECO stage repairs what that route moves, over the kept wires, and
  widens such pieces.
- The last ECO stage is one make stage: a change to its repair runs its
  clock session and that session's route again (about 33 minutes).
- Sign-off's DRC deck runs on 175 of the die's 874 windows. The short
  double-width pieces that it flagged once are searched in the whole
  database by the last ECO stage, which found one.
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
  tree; it runs only when the routed skew is over 70 ps.
- The post-route clock stage prints a worst setup slack of several
  hundred ps with both corners loaded. The paths behind it are the
  tx_credit outputs against tx_fclk, whose generated clocks take their
  latency from both corners in one session (-203.5 ps on route 6's
  clock stage database; alone at SS the worst is -7.6 ps, which the ECO
  repairs).
- The flow leaves scan_en free, so its functional rounds time the scan
  inputs as well, which sign-off does too through the lockup latches. On
  run top clock 2 the rounds reported the path of lockup latch 7 at about
  -263 ps after every repair, and could not mend it; run top lockup 1
  moved the latches instead.
- Hold at FF on run top clock 2 came out at +1.9 ps in sign-off
  (lnk_crd_req[1] to u_arbiter.returned_req[1]) against the flow's 10 ps
  margin, which the flow's last round read as met. The north inputs'
  budgets count from a register at the mean clk_port arrival, which the
  flow picks with both corners loaded and sign-off with one, so the
  reference can differ. Release 1.1 reads +6.4 ps in flat timing there.
- The lane's timing view gives each input's setup and hold as a scalar at
  an ideal input slew, so a top wire that reaches a lane pin slowly reads
  better through the view than flat (31.9 ps against -53.1 ps on the
  reset path of run top clock 2). Only the flat timing script sees it.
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
- The worst signal slew of release 1.1 is about 264 ps (263.6 ps in run top lockup 1, whose layout it repeats) at SS, over the
  flow's repair target of 256 ps (80% of Liberty's 320 ps) and under the
  limit. The flow's last repair reads it with both corners loaded on its
  own extraction, and sign-off one corner at a time on its own. On the
  second build, whose layout moved, it is 292.9 ps (`wire17235/A`).
- The thread count does not move the top's layout (run record "release
  1.1", section 2), so a second build at another thread count repeats the
  release and does not test the closure margins. The build that moves the
  layout on purpose (its detailed route taking the nets in a shuffled
  order) passes sign-off, and fails the clock script at one pin inside
  lane 3 (`u_lane3/u_clk_mux.u_mux/B2`, 355.2 ps at SS against 320 ps).
  The top's `test_mode` nets into the lanes have no slew budget at the
  lane pins that covers the lane's own wire (18.2 fF of pin load in the
  lane's view), and the release reads 287.5 ps at such a pin.
- The wide piece patch of the last ECO stage draws a piece out to 672 nm
  where it cannot be widened (commit b9232b5). That patch ran only on the
  second build, whose sign-off DRC read 175 of the die's 874 windows, so
  the drawn-out piece may not have been seen by the deck.
- One mutant of the top survives: lane 4's rx_fclk clock mux, which shows
  only in test mode with a tile clock running.
- `make signoff` runs its steps side by side since commit c9cb9fc. Its
  first full run (release 1.2) had not ended at this commit; the top's
  flow took 4 h 32 min beside the second build, against 3 h 51 min in
  release 1.1.
- Functional ECO 1 reroutes 118 nets against its goal of 120, so a route
  that touches a few more nets would miss the goal.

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
| `eco/` | Functional ECO 1 (interface revision 2) as a patch of the RTL, testbench and model, applied to a copy |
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
| `make ci` | The landing checks, run by `.ci/run`: bench, coverage and mutants at both levels and of functional ECO 1's patched design, the four-state simulation, the lane flow through global placement with its constraint, supply and macro checks, the floorplan and scan check (also shown failing on a damaged database), and `signoff --early` on the placed lane and the top's synthesized netlist |
| `make model` | Protocol models in rumur (outside CI) |
| `make eco_source`, `make eco_function` | Functional ECO 1: the released sources copied to `build/eco1/src` and patched, then bench, coverage and mutants of the copy with `signoff/dqm_eco1.toml` |
| `make lane_final`, `make lane_abstract` | Lane flow to GDS, with the shift hold ECO on the routed lane, and its LEF and Liberty per corner |
| `make top_synth` to `make top_final` | Top-level flow: synthesis, placement, tree, global and detailed routing (with the cluster tap, hold ECO and last ECO stages), the check that no routed net is open, GDS |
| `make views` | Hand-off views of both levels (GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode) into `build/views/`, read back against the RTL ports |
| `make check_parasitics` | The worst setup paths of the routed top on the flow's and on sign-off's parasitics |
| `make checks_selftest` | Each own measurement script run once on a bad input, which must fail |
| `make check_scan_shift` | Scan shift simulation through every chain of both levels |
| `make signoff` | Rebuilds both levels from a clean checkout to GDS, functional ECO 1 included, runs `signoff` at each level and on the ECO and every own script, and lists what failed. Up to SIGNOFF_PARALLEL (3) steps run side by side as their inputs allow, the sign-off runs at SIGNOFF_JOBS (4) cores (outside CI; about six hours at NUM_CORES 8, an estimate from the step times of release 1.1) |

The test command is `make ci`.

Every flow session runs at the thread count NUM_CORES, and a build is
repeated with the same NUM_CORES. The top's databases at NUM_CORES 4 and 8
were byte for byte equal through global route, and their detailed routes
gave the same markers in the passes compared (run record "release 1.1",
section 2). The top's flow of release 1.2 repeated release 1.1's pass for
pass (run record "release 1.2"). The top's flow
walks objects by name or place, never by their database handles, whose
order follows memory addresses. Release 1.0's tree stage did walk the
clock gates by handle, and a rebuild of it on another machine came out
with different databases from the tree stage on, and failed (run record
"top clock trees by bisection, reproduction"). Two tree stages of the
current flow from one placed top, one of them with glibc's allocator
tuned to move every object in memory, wrote byte-identical databases. The
lane's flow still sorts its TX launch flops by handle and is kept as
released: its databases differ in bytes between builds, and its figures
and GDS geometry repeat. What lies outside the project is the tools'
own behaviour on another processor, which was not seen to differ here;
each class of check is closed with a margin against such moves
(specification, section 11.3).
