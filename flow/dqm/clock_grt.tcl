# ============================================================================
# clock_grt.tcl : clock tree balance on global route parasitics
# ============================================================================

source [file join [file dirname [info script]] clock_taps.tcl]
set block [ord::get_db_block]

# Timing read between global_route -start_incremental and -end_incremental
# did not hold the global route's parasitics: the taps picked there came
# out two steps off once routed. Each step below therefore edits the tree
# on the current estimate and then routes the top globally again. Each
# route names its congestion report: without one the router wrote it to a
# file with an unreadable name in the working folder.
proc route_again {} {
  global_route -congestion_iterations 30 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_balance.rpt
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
clock_report $block {slow fast} $::env(REPORTS_DIR)/clock_grt_first.rpt "clk_port arrivals at global route, tree from placement"

# The tree's delay cells were set on placement estimates, and the global
# route's wires spread each cluster's leaves by up to 55 ps at SS. Delay
# cells come out of late leaves and go in ahead of early ones.
trim_late_leaves $block
route_again
foreach cluster [clock_clusters $block] {
  balance_cluster_leaves $block $cluster 17.0
}
detailed_placement
route_again

# Trunk sides and cluster taps
balance_trunk_sides $block {slow fast}
set changed [pick_cluster_taps $block {slow fast}]
puts "Cluster taps moved: [expr {[llength $changed] / 2}]"
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_taps.rpt
estimate_parasitics -global_routing

# A moved tap shifts a whole cluster against the lanes after the stage's
# repair, and the next stage's repair takes what the move leaves.
clock_report $block {slow fast} $::env(REPORTS_DIR)/clock_grt.rpt "clk_port arrivals at global route"
report_worst_slack -max
report_worst_slack -min
report_tns
