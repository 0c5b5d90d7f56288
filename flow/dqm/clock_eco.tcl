# ============================================================================
# clock_eco.tcl : cluster taps picked on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

# The stage runs on the detailed route, ahead of the hold ECO, which then
# repairs against the clock as it will ship.
set database [expr {[info exists ::env(TOP_CLOCK_ECO_DB)] ? $::env(TOP_CLOCK_ECO_DB) : "5_2_route.odb"}]
set spef     $::env(OBJECTS_DIR)/5_3_clock_eco.spef

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$database
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
source [file join [file dirname [info script]] clock_taps.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics, one read a corner
# ----------------------------------------------------------------------------
# The extraction runs in a session of its own, because it drops the
# router's patch shapes from the database that it reads.
proc read_extraction {spef} {
  set copy   $::env(OBJECTS_DIR)/5_3_clock_eco_extract.odb
  set script $::env(OBJECTS_DIR)/5_3_clock_eco_extract.tcl
  write_db $copy
  set out [open $script w]
  puts $out "read_db $copy"
  puts $out "define_process_corner -ext_model_index 0 X"
  puts $out "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $out "write_spef $spef"
  close $out
  exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $script >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
read_extraction $spef
clock_report $block {slow fast} $::env(REPORTS_DIR)/clock_route_first.rpt "clk_port arrivals after routing, taps from global route"

# ----------------------------------------------------------------------------
# Leaf buffers
# ----------------------------------------------------------------------------
# Moved buffers and their neighbours are legalized here. The nets of every
# cell that moved lose their wires, which no longer reach the pins, and
# every wire is laid again by the ECO's route of the whole top.
report_clock_pin_slews [clock_pin_slews $block] 50.0 "Clock pin slew after routing"
set changed [lmap net [place_leaf_buffers $block] {$net getName}]
if {[llength $changed]} {
  set locations {}
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  detailed_placement
  check_placement
  foreach inst [$block getInsts] {
    if {[$inst getLocation] eq [dict get $locations [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend changed [$net getName]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# The taps picked at global route stand unless the routed skew at SS or FF
# is over 70 ps (the target is 80 ps, less the margin for a rebuild); route 5
# read 77.2 ps and 72.8 ps.
# The hold ECO that follows times the top on this extraction and then routes
# the whole top again, so the changes here only edit the netlist and the
# nets' rules, and a moved tap's nets lose their wires until that route.
proc routed_skews {file} {
  set handle [open $file r]
  set text [read $handle]
  close $handle
  set skews {}
  foreach {line scene skew} [regexp -all -inline {(\S+)\s+insertion [0-9.]+ ps, skew ([0-9.]+) ps} $text] {
    dict set skews $scene $skew
  }
  if {[dict size $skews] != 2} {
    error "clock_eco.tcl: no skew for both corners in $file"
  }
  return $skews
}

set skews [routed_skews $::env(REPORTS_DIR)/clock_route_first.rpt]
if {[tcl::mathfunc::max {*}[dict values $skews]] > 70.0} {
  lappend changed {*}[lmap net [trim_late_leaves $block] {$net getName}]
  lappend changed {*}[lmap net [pick_cluster_taps $block {slow fast}] {$net getName}]
} else {
  puts "Routed skew [dict get $skews slow] ps at SS, [dict get $skews fast] ps at FF: taps kept"
}

# A delay cell's output net that the trim removed is gone by now, so the
# changed nets are found again by name.
set changed [lsort -unique $changed]
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {[llength $changed]} {
  read_extraction $spef
}
puts "Clock nets changed: [llength $changed]"

clock_report $block {slow fast} $::env(REPORTS_DIR)/clock_route.rpt "clk_port arrivals after routing"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

write_db $::env(RESULTS_DIR)/$database
