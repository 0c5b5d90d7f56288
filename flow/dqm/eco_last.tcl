# ============================================================================
# eco_last.tcl : last slew, setup and hold repair on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] .. common eco.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

# The ECO stage ends with a route of the whole top from a new global route,
# which moves timing again. On route 7 it left setup at SS at -68.3 ps on
# the write merge's grant paths (u_write_merge.u_stage[7].grant_hdr to
# wr_line[132]), 20 pins over Liberty's 320 ps of slew at SS (up to 465 ps
# on clkmux_queue/B2), and four scan inputs at -10.1 ps of hold at FF in
# shift, where scan_clk reaches the cluster muxes through repeaters on
# signal nets whose new wires came out up to 19 ps slower. Those few misses
# are repaired here, and only the changed nets are routed, over the wires
# that the stage laid.
#
# As in the ECO stage, the functional round runs first in a child session
# and this session then takes the shift round. Neither reads an extraction
# into the session that routes or writes the database, because the
# extraction drops the router's patch shapes, and the router then saw the
# kept wires as violations.
set step    [expr {[info exists ::env(TOP_ECO_STEP)] ? $::env(TOP_ECO_STEP) : "shift"}]
set func_db $::env(RESULTS_DIR)/5_5_eco_last_func.odb
set spef    $::env(OBJECTS_DIR)/5_5_eco_last_$step.spef
set margin  $::env(HOLD_SLACK_MARGIN)

if {$step eq "shift"} {
  set func_log $::env(LOG_DIR)/5_5_eco_last_func.log
  file delete -force $func_db
  exec env TOP_ECO_STEP=func $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [info script] > $func_log 2>@1
  if {![file exists $func_db]} {
    error "eco_last.tcl: the functional round wrote no database, see $func_log"
  }
}

# ============================================================================
# Libraries and database
# ============================================================================
# Both corners. In shift the clock gates' clock arcs are read without their
# when condition, as sign-off reads them.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  set files [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
  foreach lib $files {
    if {$step eq "shift" && [string match *_SEQ_* $lib]} {
      set original [open $lib]
      set text [read $original]
      close $original
      set lib $::env(OBJECTS_DIR)/last_${corner}_[file tail $lib]
      set copy [open $lib w]
      puts -nonewline $copy [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
      close $copy
    }
    read_liberty -corner $corner $lib
  }
}
read_db [expr {$step eq "func" ? "$::env(RESULTS_DIR)/5_4_eco.odb" : $func_db}]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
set block [ord::get_db_block]

# ============================================================================
# Extraction in a session of its own
# ============================================================================
set copy   $::env(OBJECTS_DIR)/5_5_eco_last_${step}_extract.odb
set script $::env(OBJECTS_DIR)/5_5_eco_last_${step}_extract.tcl
write_db $copy
set handle [open $script w]
puts $handle "read_db $copy"
puts $handle "define_process_corner -ext_model_index 0 X"
puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $handle "write_spef $spef"
close $handle
exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $script >@ stdout 2>@ stderr
file delete $copy

set ::clock_tree_built 1
if {$step eq "func"} {
  unset -nocomplain ::env(TOP_SCAN_EN_FREE)
  read_sdc $::env(TOP_SDC_FILE)
} else {
  read_sdc constraints/dqm_shift.sdc
}
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# tx_credit is left out in func, as in the ECO stage: with both corners
# loaded each tx_fclk mixes their latencies.
if {$step eq "func"} {
  set_false_path -hold  -to [get_ports {tx_credit[*]}]
  set_false_path -setup -to [get_ports {tx_credit[*]}]
}

puts "ECO last $step: before the repair"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_checks -path_delay min -group_path_count 12 -endpoint_path_count 1 -format end -digits 2
if {$step eq "func"} {
  report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end -digits 2
  report_check_types -max_slew -max_capacitance -violators
}

# ============================================================================
# Repair
# ============================================================================
set cells_before [cell_masters $block]
set pins_before  [net_pins $block]

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# The clock muxes' select nets and the scan enable tree are constant in
# both modes, and repair_design leaves constant nets alone, so the case
# analysis on test_mode and scan_en is lifted for it. Sign-off reads their
# slew all the same: on route 8 the route of the whole top left 22 scan
# enable pins at up to 346 ps at SS.
if {$step eq "func"} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -verbose
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  repair_timing -setup -verbose
}
repair_timing -hold -hold_margin $margin -verbose
report_changes "last $step" $cells_before $block
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
place_changed_cells $block $cells_before

# Only the nets whose pins changed, and those of moved or resized cells,
# lose their wires. A swap of threshold voltage keeps the layout of the
# cell, so its nets keep theirs unless the cell moved.
set changed {}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set changed $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  set before [regsub {_ASAP7_75t_(L|R|SL)$} [dict get $cells_before $name] ""]
  set after  [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] ""]
  if {$before eq $after && [dict get $locations $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO last $step: [dict size $changed] nets changed"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

global_route -end_incremental
if {$step eq "func"} {
  write_db $func_db
  exit
}

# ============================================================================
# Routing
# ============================================================================
# The functional round's changed nets have no wires either, and the global
# route at the start of this round gave them their guides.
route_eco $block "ECO last" [list -output_drc $::env(REPORTS_DIR)/5_5_eco_last_drc.rpt \
  {*}$::env(TOP_DROUTE_ARGS)]

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database is written ahead of the extraction, which drops the router's
# patch shapes.
write_db $::env(RESULTS_DIR)/5_route.odb

# ============================================================================
# Shift timing after the round
# ============================================================================
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "ECO last: after the route"
report_worst_slack -min -digits 2
report_checks -path_delay min -group_path_count 12 -endpoint_path_count 1 -format end -digits 2
report_check_types -max_slew -max_capacitance -violators
