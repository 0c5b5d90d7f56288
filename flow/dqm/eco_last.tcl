# ============================================================================
# eco_last.tcl : last slew, setup and hold repair on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] .. common eco.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] eco_last_clock.tcl]

proc inst_locations {block} {
  set locations {}
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  return $locations
}

# Only the nets whose pins changed, and those of moved or resized cells,
# lose their wires. A swap of threshold voltage keeps the layout of the
# cell, so its nets keep theirs unless the cell moved. Locations are those
# before the placement of the changed cells.
proc remove_changed_wires {block cells_before pins_before locations} {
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
  return $changed
}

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
# Three sessions follow one another. The clock session mends two clock
# nets (eco_last_clock.tcl) and routes them, so that the rounds after it
# time them on extracted wires: the repair of a first try, which timed the
# new clock nets without parasitics, left scan inputs under the split
# leaves at -21.5 ps of shift hold at FF once they were routed. As in the
# ECO stage, the functional round then runs in a child session, and this
# session takes the shift round. No session reads an extraction into
# itself before it routes or writes the database, because the extraction
# drops the router's patch shapes, and the router then saw the kept wires
# as violations.
set step     [expr {[info exists ::env(TOP_ECO_STEP)] ? $::env(TOP_ECO_STEP) : "shift"}]
set clock_db $::env(RESULTS_DIR)/5_5_eco_last_clock.odb
set func_db  $::env(RESULTS_DIR)/5_5_eco_last_func.odb
set spef     $::env(OBJECTS_DIR)/5_5_eco_last_$step.spef
set margin   $::env(HOLD_SLACK_MARGIN)

if {$step eq "shift"} {
  foreach {child db} [list clock $clock_db func $func_db] {
    set log $::env(LOG_DIR)/5_5_eco_last_$child.log
    file delete -force $db
    exec env TOP_ECO_STEP=$child $::env(OPENROAD_EXE) -exit -no_init -no_splash \
      -threads $::env(NUM_CORES) [info script] > $log 2>@1
    if {![file exists $db]} {
      error "eco_last.tcl: the $child session wrote no database, see $log"
    }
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
read_db [dict get [list clock $::env(RESULTS_DIR)/5_4_eco.odb func $clock_db shift $func_db] $step]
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
if {$step ne "shift"} {
  unset -nocomplain ::env(TOP_SCAN_EN_FREE)
  read_sdc $::env(TOP_SDC_FILE)
} else {
  read_sdc constraints/dqm_shift.sdc
}
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

if {$step eq "func"} {
  clock_report $block {slow fast} $::env(REPORTS_DIR)/clock_last.rpt \
    "clk_port arrivals after the last clock session"
}

# tx_credit is left out in func, as in the ECO stage: with both corners
# loaded each tx_fclk mixes their latencies.
if {$step ne "shift"} {
  set_false_path -hold  -to [get_ports {tx_credit[*]}]
  set_false_path -setup -to [get_ports {tx_credit[*]}]
}

# ============================================================================
# Clock session
# ============================================================================
# The cluster taps are picked once more on the routed top's extraction:
# the ECO stage before routed the whole top again from a new global route,
# which lays the trunk and the branches anew, and each new global route of
# the tree stage's tops moved the lanes' pins by up to 30 ps at SS. No
# later step routes those nets again. The link gates' slow leaves are split
# where a clock pin reads over 55 ps at SS on the flow's extraction (5 ps
# under sign-off's limit at TT, less the 4 ps that SS adds), and scan_clk
# and test_mode reach the lanes through a chain of buffers above them. The new cells are legalized, the changed nets lose
# their wires and are routed over the kept ones.
if {$step eq "clock"} {
  set cells_before [cell_masters $block]
  set pins_before  [net_pins $block]
  remove_fillers
  global_route -start_incremental
  clock_report $block {slow fast} $::env(REPORTS_DIR)/clock_last_first.rpt \
    "clk_port arrivals on the routed top, before the last clock session"
  pick_cluster_taps $block {slow fast}
  split_slow_leaves $block 55.0
  chain_lane_pins $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] scan_clk
  chain_lane_pins $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] test_mode
  report_changes "last clock" $cells_before $block
  set locations [inst_locations $block]
  place_changed_cells $block $cells_before
  set changed [remove_changed_wires $block $cells_before $pins_before $locations]
  puts "ECO last clock: [dict size $changed] nets changed"
  global_route -end_incremental
  route_eco $block "ECO last clock" [list -output_drc $::env(REPORTS_DIR)/5_5_eco_last_clock_drc.rpt \
    {*}$::env(TOP_DROUTE_ARGS)]
  write_db $clock_db
  exit
}

puts "ECO last $step: before the repair"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_checks -path_delay min -group_path_count 12 -endpoint_path_count 1 -format end -digits 2
if {$step eq "func"} {
  report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end -digits 2
  report_check_types -max_slew -max_capacitance -violators
  report_clock_pin_slews [clock_pin_slews $block] 55.0 "Clock pin slew after the clock session"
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
#
# Setup is repaired against the flow's setup margin (setup_margin.tcl).
# Sign-off's extraction also reads the write grant's paths slightly slower
# than the flow's: with no margin the round left them at 0.00 ps, and run
# dqm.signoff_6 read -0.14 ps on u_write_merge.u_stage[7].grant_hdr to
# wr_line[7].
source [file join [file dirname [info script]] setup_margin.tcl]

if {$step eq "func"} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  repair_setup_with_margin "ECO last func"
}
repair_timing -hold -hold_margin $margin -verbose
report_changes "last $step" $cells_before $block
set locations [inst_locations $block]
place_changed_cells $block $cells_before
set changed [remove_changed_wires $block $cells_before $pins_before $locations]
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
# patch shapes. Short pieces of the clock trunk's double-width wire then get
# their patches (wide_pieces.py), in the written database.
write_db $::env(RESULTS_DIR)/5_route.odb
exec $::env(OPENROAD_EXE) -python -no_splash -exit \
  [file join [file dirname [info script]] wide_pieces.py] $::env(RESULTS_DIR)/5_route.odb >@ stdout 2>@ stderr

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
