# ============================================================================
# functional_1.tcl : netlist change of functional ECO 1 on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source [file join $::env(ECO_ROOT) flow common eco.tcl]
source [file join $::env(ECO_ROOT) flow dqm eco_route.tcl]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# A register of the RTL by its name without the synthesis suffix, as the
# netlist spells it (u_apb_regs.flits_low[3], say).
proc rtl_register {block name} {
  set found {}
  foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $plain -> base] && $base eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "functional_1.tcl: [llength $found] registers named $name, 1 expected"
  }
  return [lindex $found 0]
}

proc output_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "functional_1.tcl: [$inst getName]/$pin drives no net"
  }
  return $net
}

# The net after a port's input buffer, or the port's own net.
proc port_signal {block port} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
        && [llength [$net getITerms]] == 1} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# A new cell at the middle of the cells on its input nets, its inputs
# connected in the order of the master's input pins, and its output on a
# new net named after the cell.
proc eco_cell {block master_name name inputs} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "functional_1.tcl: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set pins {}
  set output ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    }
  }
  if {[llength $pins] != [llength $inputs]} {
    error "functional_1.tcl: $master_name has [llength $pins] inputs, [llength $inputs] given"
  }
  set xs {}
  set ys {}
  foreach pin $pins net $inputs {
    [$inst findITerm $pin] connect $net
    set driver [net_source $net]
    if {$driver ne ""} {
      lassign [$driver getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm $output] connect $net
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setPlacementStatus PLACED
  return $net
}

proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A gate between a register's D pin and the logic that drove it, beside the
# register: D becomes GATE(old D, term).
proc gate_d_pin {block register master_name name term} {
  set d_pin   [$register findITerm D]
  set old_net [$d_pin getNet]
  $d_pin disconnect
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $old_net
  [$inst findITerm B] connect $term
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $net
  $d_pin connect $net
  lassign [$register getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Libraries, database and constraints
# ============================================================================
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  set files [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
  foreach lib $files {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START_DB)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# The incremental global route must start before the first new net exists:
# a net made earlier gets no route guide, and the detailed router then
# reaches only part of its pins without a marker (23 of the 109 nets on the
# first run on release 1.1's top).
remove_fillers
global_route -start_incremental

set block [ord::get_db_block]
set cells_before [cell_masters $block]
set pins_before  [net_pins $block]

# ============================================================================
# Netlist change
# ============================================================================
# Hand-written edits, found by the RTL's register names. The change is one
# decode and two constant bits, about 45 cells beside their loads, while a
# resynthesized register block would replace its 744 cells. Sign-off's
# equivalence check compares the result with the patched RTL's synthesis.
#
# Every SDFH has QN only, so each term below is read from a register's QN.
set request_sync [rtl_register $block u_apb_regs.u_request_sync.q]
set armed        [rtl_register $block u_apb_regs.armed]
set port_ack     [rtl_register $block u_apb_regs.port_ack]
set hold_write   [rtl_register $block u_apb_regs.hold_write]
set index_n      {}
foreach bit {0 1 2 3} {
  lappend index_n [output_of [rtl_register $block u_apb_regs.hold_index\[$bit\]] QN]
}

# ----------------------------------------------------------------------------
# FLITS write clear
# ----------------------------------------------------------------------------
# clear = perform && hold_write && hold_index == 7, where perform is
# request_sync && armed && !port_ack, joined with the count's reset: each
# of the 33 count registers takes D AND NOT clear.
set asserted [eco_cell $block NOR3x1_ASAP7_75t_R eco1_flits_access \
  [list [output_of $request_sync QN] [output_of $armed QN] [output_of $hold_write QN]]]
set ones     [eco_cell $block NOR3x1_ASAP7_75t_R eco1_flits_index \
  [lrange $index_n 0 2]]
set idle     [eco_cell $block AND2x2_ASAP7_75t_R eco1_flits_idle \
  [list [output_of $port_ack QN] [lindex $index_n 3]]]
set clear_n  [eco_cell $block NAND3x1_ASAP7_75t_R eco1_flits_clear_n \
  [list $asserted $ones $idle]]

set count_registers {u_apb_regs.flits_low_full}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend count_registers u_apb_regs.flits_low\[$bit\] u_apb_regs.flits_high\[$bit\]
}
foreach name $count_registers {
  set register [rtl_register $block $name]
  gate_d_pin $block $register AND2x2_ASAP7_75t_R eco1_clear_[regsub -all {[^A-Za-z0-9]+} [string range $name 11 end] _] $clear_n
}

# ----------------------------------------------------------------------------
# ID value
# ----------------------------------------------------------------------------
# ID reads 0x44514D02 in place of 0x44514D01: the read register's bits 0
# and 1 are forced while an ID read ends. That is a read of word 0 that
# starts in APB_IDLE (state 0) with pready low, out of reset:
# psel && !pwrite && paddr[11:2] == 0 && !pready && apb_state == 0 && preset_sync_n.
# preset_sync_n is read at its synchronizer's last flop. The RTL takes
# presetn from its pin instead while test_mode is 1, where scan_en keeps
# the read register's D pins out of use.
set address_high [eco_cell $block OR5x1_ASAP7_75t_R eco1_id_address_high \
  [lmap bit {11 10 9 8 7} { port_signal $block paddr\[$bit\] }]]
set address_low  [eco_cell $block OR5x1_ASAP7_75t_R eco1_id_address_low \
  [lmap bit {6 5 4 3 2} { port_signal $block paddr\[$bit\] }]]
set address_zero [eco_cell $block NOR2x1_ASAP7_75t_R eco1_id_address_zero \
  [list $address_high $address_low]]
set reset_sync   [rtl_register $block u_apb_regs.u_preset_sync.stage_q\[1\]]
set read_out     [eco_cell $block NOR2x1_ASAP7_75t_R eco1_id_read \
  [list [port_signal $block pwrite] [output_of $reset_sync QN]]]
set start        [eco_cell $block AND5x1_ASAP7_75t_R eco1_id_start \
  [list [port_signal $block psel] $address_zero \
    [output_of [rtl_register $block u_apb_regs.pready] QN] \
    [output_of [rtl_register $block u_apb_regs.apb_state\[0\]] QN] \
    [output_of [rtl_register $block u_apb_regs.apb_state\[1\]] QN]]]
set id_read      [eco_cell $block AND2x2_ASAP7_75t_R eco1_id_select [list $start $read_out]]
set id_read_n    [eco_cell $block INVx1_ASAP7_75t_R eco1_id_select_n [list $id_read]]
gate_d_pin $block [rtl_register $block u_apb_regs.prdata\[0\]] AND2x2_ASAP7_75t_R eco1_id_bit0 $id_read_n
gate_d_pin $block [rtl_register $block u_apb_regs.prdata\[1\]] OR2x2_ASAP7_75t_R  eco1_id_bit1 $id_read

report_changes "functional 1" $cells_before $block

# ============================================================================
# Placement
# ============================================================================
# The new cells go into the gaps beside their loads. Every released cell is
# locked while they are legalized, so none moves.
place_changed_cells $block $cells_before

# ============================================================================
# Timing on the new nets
# ============================================================================
# Only the new cells and nets may change in the repair: every released cell
# and net is held with dont_touch.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set new_cells [lmap inst [$block getInsts] {
  expr {[dict exists $cells_before [$inst getName]] ? [continue] : [$inst getName]}
}]
set new_nets [lmap net [$block getNets] {
  expr {[dict exists $pins_before [$net getName]] || [$net isSpecial] ? [continue] : [$net getName]}
}]
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $new_cells]
unset_dont_touch [get_nets $new_nets]
estimate_parasitics -placement

set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
estimate_parasitics -placement

# repair_timing cannot be held to the new endpoints, and on the released
# cells it chases the placement estimates of the forwarded clocks' ports.
# The new paths are therefore checked against the flow's margins here, and
# a miss stops the stage.
set new_pins [get_pins -of_objects [get_cells $new_cells]]
foreach {side margin} [list max $::env(SETUP_SLACK_MARGIN) min $::env(HOLD_SLACK_MARGIN)] {
  report_checks -path_delay $side -through $new_pins -group_path_count 4 -endpoint_path_count 1 \
    -format end -digits 2
  set worst ""
  foreach path [find_timing_paths -path_delay $side -through $new_pins -group_path_count 1000 -endpoint_path_count 1] {
    set slack [expr {[get_property $path slack] * 1.0}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts [format "ECO functional 1: worst %s slack of the new paths %.2f ps" $side $worst]
  if {$worst < $margin} {
    error "functional_1.tcl: a new path's $side slack is [format %.2f $worst] ps, under the margin of $margin ps"
  }
}
report_changes "functional 1 repaired" $cells_before $block

# The supply nets too are held, and global_connect skips a held net.
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
place_changed_cells $block $cells_before

# ============================================================================
# Routing
# ============================================================================
# The nets whose pins changed lose their wires and are routed over the
# kept ones. No released cell moved or changed its size, so no other net
# needs a new wire.
set changed {}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend changed $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "ECO functional 1: [llength $changed] nets to route: [lsort $changed]"
global_route -end_incremental
route_eco $block "ECO functional 1" [list -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt \
  {*}$::env(ECO_DROUTE_ARGS)]

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
