# ============================================================================
# eco.tcl : hold and slew ECO on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] .. common eco.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

# The functional round runs first in a child session, and this session then
# takes the shift round. The two modes' SDCs set input delays against
# reference pins, which OpenSTA cannot replace within one session.
set step  [expr {[info exists ::env(TOP_ECO_STEP)] ? $::env(TOP_ECO_STEP) : "shift"}]
set trial [expr {[info exists ::env(TOP_ECO_TRIAL)] && $::env(TOP_ECO_TRIAL)}]
set spef  $::env(OBJECTS_DIR)/5_4_eco_$step.spef
set func_db $::env(RESULTS_DIR)/5_4_eco_func.odb

# A trial repairs in memory and prints what it would insert. It places,
# routes and writes nothing.
set start_db [expr {$step eq "shift" && !$trial ? $func_db : "$::env(RESULTS_DIR)/5_route.odb"}]

# ============================================================================
# Procedures for both rounds
# ============================================================================

# Extracted parasitics, for each loaded corner
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Both corners for the shift round. The clock gates' clock arcs are read
# without their when condition, as sign-off reads them (see
# read_fast_libraries in the shared ECO procedures).
proc read_shift_libraries {} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    set files [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
    foreach lib $files {
      if {[string match *_SEQ_* $lib]} {
        set original [open $lib]
        set text [read $original]
        close $original
        set lib $::env(OBJECTS_DIR)/${corner}_[file tail $lib]
        set copy [open $lib w]
        puts -nonewline $copy [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
        close $copy
      }
      read_liberty -corner $corner $lib
    }
  }
}

# Hold misses that repair_timing leaves (RSZ-0064) get one BUFx2 more at
# their own pin in each round, until none is left.
proc mend_hold {margin} {
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set left [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
    if {![llength $left]} {
      break
    }
    foreach path $left {
      set pin [$path pin]
      if {[$pin is_top_level_port]} {
        puts "ECO $::step: [get_full_name $pin] left at [$path slack], a port"
        continue
      }
      set name eco_hold_${::step}_$added
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [get_full_name $pin]] \
        -buffer_name $name -net_name ${name}_net
      incr added
    }
  }
  puts "ECO $::step: $added buffers inserted at single pins"
}

# Legalizes the new and resized cells. The functional round ends there: the
# shift round times the top with its changes unrouted (hold buffers' nets of
# a few um, read without wire) and then routes the whole top again with the
# changes of both rounds and of the clock stage.
proc place_and_route {block cells_before} {
  place_changed_cells $block $cells_before
  global_route -end_incremental
  if {$::step eq "func"} {
    return
  }
  route_whole_top $block
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

# The detailed router does not converge over kept wires. On route 5 the
# clock stage, with 24 clock nets changed, went from 11,401 to 8,599 and
# then up to 14,463 markers in its first four passes over the kept wires,
# where the whole top had routed clean from its guides in eight passes and
# 55 minutes. So every signal wire is removed, the top is routed globally
# again, and the detailed router lays every net from the new guides with
# the detailed route stage's arguments.
proc route_whole_top {block} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "ECO $::step: $removed signal wires removed"
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt \
    -congestion_iterations 30 -verbose
  route_eco $block "ECO $::step" [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    {*}$::env(TOP_DROUTE_ARGS)]
}

# ============================================================================
# Functional round, in a child session
# ============================================================================
if {$step eq "shift"} {
  set func_log $::env(LOG_DIR)/5_4_eco_func.log
  file delete -force $func_db
  exec env TOP_ECO_STEP=func $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [info script] > $func_log 2>@1
  if {!$trial && ![file exists $func_db]} {
    error "eco.tcl: the functional round wrote no database, see $func_log"
  }
}

# ============================================================================
# Libraries and database
# ============================================================================
# The functional round loads both corners, so that repair_design sees the
# slew at SS and hold repair keeps setup at SS. The shift round loads both
# as well: sign-off times shift hold at SS, TT and FF, and route 5 before
# the ECO missed it by 142 ps at SS, 125 ps at TT and 120 ps at FF on one
# scan input (u_arbiter.returned_dat[1]).
if {$step eq "func"} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
} else {
  read_shift_libraries
}
read_db $start_db
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

set block [ord::get_db_block]

# ============================================================================
# Extracted parasitics and constraints
# ============================================================================
# The extraction is the one that sign-off and the final report make, read
# once for each corner. It is read again after the SDC, whose port loads
# are otherwise timed wrongly.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_parasitics $spef

# Sign-off reads scan_en held at 0 in the functional mode, so the flow's
# freedom for it is dropped here.
set ::clock_tree_built 1
if {$step eq "func"} {
  unset -nocomplain ::env(TOP_SCAN_EN_FREE)
  read_sdc $::env(TOP_SDC_FILE)
} else {
  read_sdc constraints/dqm_shift.sdc
}
set_propagated_clock [all_clocks]
read_parasitics $spef

# With both corners loaded, each tx_fclk takes its latency from both, which
# times slow data against a fast strobe and shows about 230 ps of hold miss
# on every tx_credit pin that sign-off, one corner a session, does not see.
# Those pins are left out of the repair here, for setup as well: their
# window is set by the lanes' views and the port wires, not by top cells.
if {$step eq "func"} {
  set_false_path -hold  -to [get_ports {tx_credit[*]}]
  set_false_path -setup -to [get_ports {tx_credit[*]}]
}

set margin $::env(HOLD_SLACK_MARGIN)

puts "ECO $step: before the repair"
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2
report_checks -path_delay min -group_path_count 12 -endpoint_path_count 1 -format end -digits 2
if {$step eq "func"} {
  report_check_types -max_slew -max_capacitance -violators
}
set short [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
puts "ECO $step: [llength $short] endpoints under $margin ps of hold before the repair"

# ============================================================================
# Repair
# ============================================================================
set cells_before [cell_masters $block]

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Slew, capacitance and fanout at SS, then setup at SS, then hold at FF with
# setup kept. The repair clones of the first routed top drove 655 ps of slew
# at SS. Setup is repaired here because the tree's repair at global route
# left flit_ready paths into the packer short (-9.7 ps at SS, their input
# budget counting from the mean clk_port arrival, the packer's flops 75 ps
# earlier).
#
# The cluster roots' clock muxes come with the tree stage, after the
# placement's repair, and their select nets (test_mode's buffer and its
# inverse) reach the four cluster roots and the pclk mux from one INVx1
# each: 880 ps of slew at SS on route 5. repair_design leaves constant nets
# alone, so the case analysis on test_mode is lifted for it, as at
# placement.
source [file join [file dirname [info script]] setup_margin.tcl]
if {$step eq "func"} {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
  set_case_analysis 0 [get_ports test_mode]
  repair_setup_with_margin "ECO func"
}
repair_timing -hold -hold_margin $margin -verbose
mend_hold $margin

report_changes $step $cells_before $block
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2
if {$trial} {
  puts "ECO $step: trial ends before placement, nothing written"
  exit
}

# ============================================================================
# Placement and routing
# ============================================================================
place_and_route $block $cells_before
if {$step eq "func"} {
  write_db $func_db
  exit
}

# The database is written ahead of the extraction, which drops the router's
# patch shapes.
write_db $::env(RESULTS_DIR)/5_route.odb

# ============================================================================
# Timing after the round
# ============================================================================
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_parasitics $spef
puts "ECO $step: after the route"
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2
report_checks -path_delay min -group_path_count 12 -endpoint_path_count 1 -format end -digits 2
set short [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
puts "ECO $step: [llength $short] endpoints under $margin ps of hold after the round"
