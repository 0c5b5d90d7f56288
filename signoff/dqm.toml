# ============================================================================
# dqm.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/dqm.limits.toml", "signoff/dqm_shared.toml"]
design  = "design.json"
patience = 4

# The lane's views and routed results, as the lane's own flow writes them.
# A run on a frozen copy of the views names it with -D.
[vars]
lane_views   = "build/dqm_lane/abstract"
lane_results = "build/dqm_lane/results/asap7/dqm_lane/base"
lane_report  = "build/signoff/signoff.dqm_lane/report.json"
# The database judged: the routed top, or with -D top_db=STAGE an earlier
# stage's database, for a check run alone (rtl on 3_3_place_gp, say).
top_db       = "6_final"

[files]
synth = "build/dqm/results/asap7/dqm/base/1_2_yosys.v"
odb   = "build/dqm/results/asap7/dqm/base/$top_db.odb"
gds   = "build/dqm/results/asap7/dqm/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dqm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dqm_shift.sdc"]
