# ============================================================================
# dqm_eco1.toml : sign-off configuration of functional ECO 1
# ============================================================================

include  = ["signoff/dqm.limits.toml", "signoff/dqm_shared.toml"]
design   = "build/eco1/design.json"
patience = 4

# The lane is the released one, judged by its own run.
[vars]
lane_views   = "build/dqm_lane/abstract"
lane_results = "build/dqm_lane/results/asap7/dqm_lane/base"
lane_report  = "build/signoff/signoff.dqm_lane/report.json"
release_top  = "build/dqm/results/asap7/dqm/base/6_final.odb"

[files]
synth = "build/eco1/synth/results/asap7/dqm/base/1_2_yosys.v"
odb   = "build/eco1/flow/results/asap7/dqm/base/6_final.odb"
gds   = "build/eco1/flow/results/asap7/dqm/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["build/eco1/src/constraints/dqm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco1/src/constraints/dqm_shift.sdc"]

# ----------------------------------------------------------------------------
# Released layout kept
# ----------------------------------------------------------------------------
# The new cells take sites of the fill, which the check does not compare,
# so nothing is excepted.
[frozen]
start  = "$release_top"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO 1 adds gates beside the FLITS count and the APB read register on the released routed top; no released cell moves and the clock tree gains no sink"

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------
# Derived in the specification, section 11.4: 46 gates, up to 8 repair
# buffers on the new nets, and the nets of the new and the tapped pins.
[[goal]]
figure = "cells_added"
max    = 54

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 120
