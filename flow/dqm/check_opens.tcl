# ============================================================================
# check_opens.tcl : every routed net of the top reaches all its pins
# ============================================================================
# The detailed router reports its markers, not the pins it left unreached.
# A first try of the last ECO stage created the split leaves' nets before
# the incremental global route started, and three of them were routed in
# part only: sign-off's lvs and parasitics checks found them open (run
# dqm.signoff_5), while the router had ended with no marker. This check
# extracts the routed database and fails on any driver whose net the
# extraction leaves without parasitics or reaching only part of its pins.

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_5_opens.spef
write_spef $spef
read_spef $spef
file delete $spef

set report $::env(REPORTS_DIR)/5_5_opens.rpt
tee -quiet -variable text [list report_parasitic_annotation -report_unannotated]

# The report lists every driver without parasitics, those that drive
# nothing among them: the tree builder's dummy loads, unused tap buffers,
# tie cells and macro outputs that are left open, and unused input ports.
# A driver with a load on its net and no parasitics is an open.
proc net_loads {net} {
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  return $loads
}

set listing ""
set partial ""
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers\.\n?(.*)$} \
        $text -> unannotated listing partial rest]} {
  error "check_opens.tcl: the annotation report has no counts of unannotated drivers"
}
set opens {}
set unloaded 0
foreach name [split [string trim $listing] \n] {
  set name [string trim $name]
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "check_opens.tcl: driver $name of the annotation report is neither a pin nor a port"
  }
  if {[llength $net] && [net_loads $net] > 0} {
    lappend opens "$name ([get_full_name $net])"
  } else {
    incr unloaded
  }
}

set out [open $report w]
puts $out "Drivers without parasitics: $unannotated, of which $unloaded drive no load"
puts $out "Drivers with parasitics that reach part of their pins: $partial"
puts $out "Open nets (a load and no parasitics, or part of them): [expr {[llength $opens] + $partial}]"
foreach item $opens {
  puts $out "  $item"
}
close $out

if {[llength $opens] + $partial > 0} {
  error "check_opens.tcl: FAIL [llength $opens] loaded nets without parasitics and $partial reaching only part of their pins, see $report"
}
puts "check_opens.tcl: PASS every loaded net is extracted ($unloaded unloaded drivers left out), see $report"
