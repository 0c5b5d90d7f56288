# ============================================================================
# clock_load_damage.tcl : heavy load on one clock tree net
# ============================================================================
# Puts DAMAGE_LOAD fF (300 by default) on the output net of the one instance
# DAMAGE_CELL, in memory only. A load set on a net takes the place of its
# parasitics in the delay calculation.

set chosen [get_cells -quiet $::env(DAMAGE_CELL)]
if {[llength $chosen] != 1} {
  error "DAMAGE_CELL $::env(DAMAGE_CELL) matches [llength $chosen] instances, not one"
}

set net [get_nets -of_objects [get_pins -of_objects $chosen -filter "direction==output"]]
if {[llength $net] != 1} {
  error "[get_full_name $chosen] does not drive exactly one net"
}
set load [expr {[info exists ::env(DAMAGE_LOAD)] ? $::env(DAMAGE_LOAD) : 300}]
set_load $load $net
puts "damage: $load fF on [get_full_name $net]"
