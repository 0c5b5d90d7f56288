# ============================================================================
# resize.tcl : port buffers and clock gate places
# ============================================================================

# buffer_ports skips inputs under case analysis, and repair_design leaves
# constant nets alone, so test_mode would reach the clock muxes and all eight
# lanes on one unbuffered wire. The case analysis is lifted for this stage
# only, the port gets its buffer here, and repair_design builds the rest.
unset_case_analysis [get_ports test_mode]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [[$block findBTerm test_mode] getFirstPinLocation] found port_x port_y
insert_buffer -net test_mode -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name test_mode_port_buffer \
  -location [list [expr {double($port_x) / $dbu + 2.0}] [expr {double($port_y) / $dbu}]]

# ----------------------------------------------------------------------------
# Credit return ports
# ----------------------------------------------------------------------------
# tx_credit and tx_fclk leave each lane on the same layer and track as their
# top ports, and the lane times its TX window with 4 fF on every pin. The
# port buffers of the placement's repair are removed, and each port gets
# the buffers below instead, so that every bit and its forwarded clock run
# the same way.
set credit_buffers {}
foreach bterm [$block getBTerms] {
  if {![string match tx_credit* [$bterm getName]] && ![string match tx_fclk* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend credit_buffers [$inst getName]
    }
  }
}
# remove_buffers takes names, and with none it removes every buffer.
if {[llength $credit_buffers] > 0} {
  remove_buffers {*}$credit_buffers
}
puts "Credit return port buffers removed: [llength $credit_buffers]"

# Sign-off wants a buffer at every port that switches. Each tx_credit port
# gets a BUFx2 (SLVT) 1 um inside it, and each tx_fclk port two in a row, so
# that every bit and its forwarded clock pass the same cell and load and the
# forwarded clock one cell more. The TX window through the lane's views had
# 27 ps of hold and -4 ps of setup at SS with no buffer, because the views
# derate the lane's whole clock path, and one cell of about 15 ps on the
# clock alone centred it at both corners.
proc port_buffer {block dbu bterm master name depth} {
  lassign [$bterm getFirstPinLocation] found port_x port_y
  set net_name [[$bterm getNet] getName]
  for {set stage 0} {$stage < $depth} {incr stage} {
    insert_buffer -net $net_name -buffer_cell $master -buffer_name ${name}_$stage \
      -location [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu + 1.0 + $stage}]]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^tx_credit\[(\d+)\]$} $name -> bit]} {
    port_buffer $block $dbu $bterm BUFx2_ASAP7_75t_SL tx_credit_buffer_$bit 1
    incr port_buffers
  } elseif {[regexp {^tx_fclk\[(\d+)\]$} $name -> lane]} {
    port_buffer $block $dbu $bterm BUFx2_ASAP7_75t_SL tx_fclk_delay_$lane 2
    incr port_buffers
  }
}
puts "Credit return ports buffered: $port_buffers"

# ----------------------------------------------------------------------------
# Reset distribution
# ----------------------------------------------------------------------------
# rst_n leaves one flop for the top's own logic and every lane's rst_sync_n
# in the same cycle. Global placement drew the flop to its synchronizer at
# the west end, so the reset reached lane 7 over about 440 um in one cycle,
# 53 ps short at SS in flat timing (run dqm.signoff_8) while the lane's
# timing view passed it. The flop and its output stage move to the middle
# of the lane row, and the placement's buffers on its nets are removed, so
# that the repair below buffers the nets again from there. The longest
# reach is then about 230 um each way.
set reset_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^rst_n\$_} [$inst getName]]} {
    lappend reset_flops $inst
  }
}
if {[llength $reset_flops] != 1} {
  error "resize.tcl: [llength $reset_flops] rst_n flops found, 1 expected"
}
set reset_flop [lindex $reset_flops 0]

proc drives_reset_buffer {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[$iterm getInst] getName] eq "rst_n_buf"} {
      return 1
    }
  }
  return 0
}

set reset_cells [list $reset_flop]
set reset_buffers {}
set nets [list [[$reset_flop findITerm QN] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[$inst getName] eq "rst_n_buf" || ([string match INV* $master_name] && [drives_reset_buffer $inst])} {
      lappend reset_cells $inst
    } elseif {[string match BUF* $master_name] && ![string match *_buf [$inst getName]]} {
      lappend reset_buffers [$inst getName]
    } else {
      continue
    }
    lappend nets [[$inst findITerm Y] getNet]
  }
}
if {[llength $reset_cells] != 3} {
  error "resize.tcl: rst_n's output stage has [llength $reset_cells] cells, 3 expected (flop, inverter, rst_n_buf)"
}
# remove_buffers takes names, and with none it removes every buffer.
if {[llength $reset_buffers] > 0} {
  remove_buffers {*}$reset_buffers
}

set pin_xs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dqm_lane"} {
    lassign [[$inst findITerm rst_sync_n] getAvgXY] found pin_x pin_y
    lappend pin_xs $pin_x
  }
}
set reset_x [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2}]
set reset_y [expr {$pin_y + int(8.0 * $dbu)}]
foreach inst $reset_cells {
  $inst setLocation $reset_x $reset_y
  $inst setPlacementStatus PLACED
}
puts [format "Reset flop %s at %.1f %.1f um, %d placement buffers removed" [$reset_flop getName] \
  [expr {double($reset_x) / $dbu}] [expr {double($reset_y) / $dbu}] [llength $reset_buffers]]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Global placement drew the queue manager's 128 link gates to their shared
# enable decoder, 92 of them into one 10 um square 35 um from their flops on
# average. The tree then stacked its buffers on them, and the rows there
# reached 90% once the hold buffers were in. Each entry's flops are spread
# bit by bit over the whole queue, so every gate's flops have about the same
# middle, and moving each gate there only stacks them again (57% in one
# square at placement). A unit's gates are therefore laid out as an even
# grid over the area of their flops, in the order of their flops' middles,
# and a unit with up to eight gates puts each at its flops' middle.
# The gates are then legalized and held FIRM, because the tree builder
# otherwise moves every gate to the middle of its net and stacks them again
# (67 in one square after the tree).
set gate_groups {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] == 0} continue
  set group [regsub {\\?\[[0-9]+\\?\].*$} [$inst getName] ""]
  dict lappend gate_groups $group [list $inst \
    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

dict for {group gates} $gate_groups {
  if {[llength $gates] <= 8} {
    foreach gate $gates {
      lassign $gate inst x y
      $inst setLocation $x $y
    }
    continue
  }

  # Grid over the area that every gate's flops cover, or else all of them
  set left   [tcl::mathfunc::max {*}[lmap gate $gates {lindex $gate 3}]]
  set bottom [tcl::mathfunc::max {*}[lmap gate $gates {lindex $gate 4}]]
  set right  [tcl::mathfunc::min {*}[lmap gate $gates {lindex $gate 5}]]
  set top    [tcl::mathfunc::min {*}[lmap gate $gates {lindex $gate 6}]]
  if {$right <= $left || $top <= $bottom} {
    set left   [tcl::mathfunc::min {*}[lmap gate $gates {lindex $gate 3}]]
    set bottom [tcl::mathfunc::min {*}[lmap gate $gates {lindex $gate 4}]]
    set right  [tcl::mathfunc::max {*}[lmap gate $gates {lindex $gate 5}]]
    set top    [tcl::mathfunc::max {*}[lmap gate $gates {lindex $gate 6}]]
  }
  set width  [expr {double($right - $left)}]
  set height [expr {double($top - $bottom)}]
  set columns [expr {max(1, int(round(sqrt([llength $gates] * $width / max($height, 1.0)))))}]
  set rows    [expr {int(ceil([llength $gates] / double($columns)))}]

  set by_x [lsort -integer -index 1 $gates]
  for {set column 0} {$column < $columns} {incr column} {
    set slice [lsort -integer -index 2 [lrange $by_x [expr {$column * $rows}] [expr {($column + 1) * $rows - 1}]]]
    set row 0
    foreach gate $slice {
      set x [expr {int($left + ($column + 0.5) * $width / $columns)}]
      set y [expr {int($bottom + ($row + 0.5) * $height / [llength $slice])}]
      [lindex $gate 0] setLocation $x $y
      incr row
    }
  }
  puts [format "Clock gates of %s: %d on a %d x %d grid over (%.1f, %.1f) to (%.1f, %.1f) um" \
    $group [llength $gates] $columns $rows [expr {$left / $dbu}] [expr {$bottom / $dbu}] \
    [expr {$right / $dbu}] [expr {$top / $dbu}]]
}

detailed_placement
dict for {group gates} $gate_groups {
  foreach gate $gates {
    [lindex $gate 0] setPlacementStatus FIRM
  }
}
$reset_flop setPlacementStatus FIRM
