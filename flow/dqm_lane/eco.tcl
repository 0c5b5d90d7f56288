# ============================================================================
# eco.tcl : shift-mode hold ECO on the routed lane
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] .. common eco.tcl]

# Sign-off times each corner in a session of its own, so the repair loads the
# fast corner alone.
read_fast_libraries
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

set block  [ord::get_db_block]
set margin $::env(LANE_SHIFT_HOLD_MARGIN)
set spef   $::env(RESULTS_DIR)/5_4_eco.spef

# ============================================================================
# Shift timing on extracted parasitics
# ============================================================================
# The extraction is the one that sign-off and the final report make.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(LANE_SHIFT_SDC_FILE)

set_propagated_clock [all_clocks]
read_spef $spef

report_worst_slack -min -digits 2
report_checks -path_delay min -group_path_count 12 -endpoint_path_count 1 -format end -digits 2
set short [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
puts "ECO: [llength $short] shift endpoints under $margin ps at FF before the repair"

# ============================================================================
# Hold buffers
# ============================================================================
set cells_before [cell_masters $block]
set pins_before  [net_pins $block]

remove_fillers
global_route -start_incremental

# Paths from the input ports get their delay at the flop's own pin. Left to
# repair_timing, a buffer went on the port net ahead of the input buffer,
# where it also delayed the port's setup paths in the functional mode
# (hdr_ready to the header beat registers, -2.4 ps at SS).
set hold_buffer BUFx2_ASAP7_75t_R
set added 0
for {set round 0} {$round < 3} {incr round} {
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    if {![[get_property $path startpoint] is_top_level_port]} {
      continue
    }
    set name eco_hold_$added
    insert_buffer -buffer_cell $hold_buffer -load_pins [$path pin] -buffer_name $name -net_name ${name}_net
    incr added
  }
}

set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $margin -verbose

# repair_timing can leave a few endpoints (RSZ-0064). Each gets one more
# buffer at its own pin, for at most four rounds.
for {set round 0} {$round < 4} {incr round} {
  set left [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
  if {![llength $left]} {
    break
  }
  foreach path $left {
    set pin  [get_full_name [$path pin]]
    set name eco_hold_$added
    insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net
    incr added
  }
}
puts "ECO: $added buffers inserted at single pins, ports included"

# ============================================================================
# Placement
# ============================================================================
report_changes shift $cells_before $block
place_changed_cells $block $cells_before

# ============================================================================
# Routing
# ============================================================================
# The nets whose pins changed get new guides. Every signal wire is then
# destroyed and the detailed router runs on the guides, because on the
# routed lane it routed every guided net again over the wires it kept, and
# stood at about 350,000 violations in its first pass.
set pins_after [net_pins $block]
set rerouted 0
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    incr rerouted
  }
}
puts "ECO: $rerouted nets changed"
global_route -end_incremental

foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database is written ahead of the extraction, which drops the router's
# patches (min-area and corner fills) from the wires.
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# ============================================================================
# Shift timing after the ECO
# ============================================================================
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_worst_slack -min -digits 2
report_checks -path_delay min -group_path_count 12 -endpoint_path_count 1 -format end -digits 2
set short [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
puts "ECO: [llength $short] shift endpoints under $margin ps at FF after the ECO"
