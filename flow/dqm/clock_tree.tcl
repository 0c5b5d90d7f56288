# ============================================================================
# clock_tree.tcl : balanced clk_port cluster trees by bisection
# ============================================================================

# Each item is {object x y}, an input pin to be driven or a buffer whose
# input is still free, with its place in database units.

proc item_span {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
               [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Halves at the median along the longer side of the items' box. Ties in
# place keep the order of the list, so the cut does not depend on memory.
proc bisect_items {items} {
  lassign [item_span $items] span_x span_y
  set index [expr {$span_x >= $span_y ? 1 : 2}]
  set ordered [lsort -integer -index $index $items]
  set half [expr {[llength $ordered] / 2}]
  return [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]]
}

# Groups of at most count items spanning at most span um (half perimeter)
proc group_items {items count span dbu} {
  lassign [item_span $items] span_x span_y
  if {[llength $items] == 1 || ([llength $items] <= $count && $span_x + $span_y <= $span * $dbu)} {
    return [list $items]
  }
  set groups {}
  foreach half [bisect_items $items] {
    lappend groups {*}[group_items $half $count $span $dbu]
  }
  return $groups
}

proc items_middle {items} {
  set count [llength $items]
  return [list [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double($count))}] \
               [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / double($count))}]]
}

# A clock buffer at the middle of its loads, input left free
proc tree_buffer {block master name items} {
  lassign [items_middle $items] x y
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach item $items {
    set object [lindex $item 0]
    if {[string match *_dbITerm $object]} {
      $object disconnect
      $object connect $net
    } else {
      [$object findITerm A] connect $net
    }
  }
  return [list $buffer $x $y]
}

# Drives the items by a tree of fanout four at most, cut top-down by
# bisection, so that every item lies at the same depth within one level.
# Each node is {buffer x y depth}, depth counted from the top buffer.
proc tree_levels {block master prefix items depth nodes_var} {
  upvar $nodes_var nodes
  if {[llength $items] <= 4} {
    set node [tree_buffer $block $master "${prefix}_[llength $nodes]" $items]
    lappend nodes [list {*}$node $depth]
    return $node
  }
  set children {}
  foreach half [bisect_items $items] {
    if {[llength $half] > 2} {
      foreach quarter [bisect_items $half] {
        lappend children [tree_levels $block $master $prefix $quarter [expr {$depth + 1}] nodes]
      }
    } else {
      lappend children [tree_levels $block $master $prefix $half [expr {$depth + 1}] nodes]
    }
  }
  set node [tree_buffer $block $master "${prefix}_[llength $nodes]" $children]
  lappend nodes [list {*}$node $depth]
  return $node
}

# Puts a tree's top buffer beside the driver of the net above it, so that
# the driver, a mux at a cluster root, sees a short net.
proc tree_top_at_driver {top net} {
  set buffer [lindex $top 0]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      $buffer setLocation $x $y
    }
  }
  [$buffer findITerm A] connect $net
}

# Builds the tree under a clock net: flop clock pins in leaves of at most
# 16 within 24 um, under a bisection tree. Clock gates go in groups of up
# to eight within 24 um, under a second bisection tree on the same net, so
# that no tree net carries a spread of gate pins and the gated flops, a
# gate and its own tree further down, end about as deep as the others. The
# leaves' delay cells even out the rest. Returns the depth of the flop
# leaves below the net's driver.
proc build_clock_tree {block net prefix} {
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master_name]} {
      lappend gates [list $iterm $x $y]
    } else {
      lappend flops [list $iterm $x $y]
    }
  }
  if {![llength $flops]} {
    error "build_clock_tree: no flop on [$net getName]"
  }

  set leaves {}
  foreach group [group_items $flops 16 24.0 $dbu] {
    lappend leaves [tree_buffer $block $master "${prefix}_leaf_[llength $leaves]" $group]
  }
  set nodes {}
  tree_top_at_driver [tree_levels $block $master $prefix $leaves 1 nodes] $net
  set depth [expr {[tcl::mathfunc::max {*}[lmap node $nodes {lindex $node 3}]] + 1}]

  set gate_depth 0
  if {[llength $gates]} {
    set gate_leaves {}
    foreach group [group_items $gates 8 24.0 $dbu] {
      lappend gate_leaves [tree_buffer $block $master "${prefix}_gates_leaf_[llength $gate_leaves]" $group]
    }
    set gate_nodes {}
    tree_top_at_driver [tree_levels $block $master ${prefix}_gates $gate_leaves 1 gate_nodes] $net
    set gate_depth [expr {[tcl::mathfunc::max {*}[lmap node $gate_nodes {lindex $node 3}]] + 1}]
  }
  puts [format "Clock tree %-32s %4d flops in %3d leaves at depth %d, %3d clock gates at depth %d" \
    [$net getName] [llength $flops] [llength $leaves] $depth [llength $gates] $gate_depth]
  return $depth
}
