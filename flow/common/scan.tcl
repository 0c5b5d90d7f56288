# ============================================================================
# scan.tcl : scan chain procedures of both levels
# ============================================================================

# The stitch hooks are sourced inside a procedure, so these procedures take
# everything they need as arguments and share no variables.

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Root of each tree, at the output of the scan clock mux behind its port.
# Returns three dicts: port by root net name, root net by port, mux by port.
proc clock_roots {block ports} {
  set roots      {}
  set root_nets  {}
  set root_muxes {}
  foreach port $ports {
    foreach load [[[$block findBTerm $port] getNet] getITerms] {
      set mux [$load getInst]
      if {[[$mux getMaster] isBlock]} continue
      foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set roots [[$iterm getNet] getName] $port
          dict set root_nets $port [$iterm getNet]
          dict set root_muxes $port $mux
        }
      }
    }
  }
  if {[dict size $roots] != [llength $ports]} {
    error "scan: found tree roots [dict keys $roots], expected one for each of $ports"
  }
  return [list $roots $root_nets $root_muxes]
}

# The input pin of a cell that carries its clock onward: CLK of a clock gate,
# A of a buffer or inverter.
proc clock_input {inst} {
  foreach pin {CLK A} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walks from a clock pin up to the root net of its tree, through clock
# gates and buffers. Returns the root's clock port, or "" off every tree.
proc clock_tree_of {iterm roots} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set name [$net getName]
    if {[dict exists $roots $name]} {
      return [dict get $roots $name]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [clock_input $driver]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Scan flops of each tree, as {name inst x y} in um. Flops with an
# asynchronous reset have no scan twin and are only counted. Returns the
# dict of flops by tree and that count.
proc scan_flops_by_tree {block roots trees} {
  set dbu      [$block getDbUnitsPerMicron]
  set members  [dict create]
  foreach tree $trees {
    dict set members $tree {}
  }
  set off_tree {}
  set async    0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master_name]} {
      incr async
    } elseif {[string match SDFH* $master_name]} {
      set tree [clock_tree_of [$inst findITerm CLK] $roots]
      if {$tree eq ""} {
        lappend off_tree [$inst getName]
        continue
      }
      lassign [$inst getLocation] x y
      dict lappend members $tree [list [$inst getName] $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    } elseif {[regexp {^(SDF|DFF)} $master_name]} {
      error "scan: [$inst getName] is a $master_name, not a rising-edge scan flop"
    }
  }
  if {[llength $off_tree]} {
    error "scan: scan flops on no known tree: [lrange $off_tree 0 9]"
  }
  return [list $members $async]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Orders flops in horizontal strips, south to north unless from_top is set,
# running each strip the other way from the last. Returns the order and
# whether the last strip ran westward.
proc serpentine {flops strip from_top east_first} {
  set strips {}
  foreach flop $flops {
    lassign $flop name inst x y
    dict lappend strips [expr {int(floor($y / $strip))}] $flop
  }
  set keys [lsort -integer [dict keys $strips]]
  if {$from_top} {
    set keys [lreverse $keys]
  }
  set order {}
  set westward $east_first
  foreach key $keys {
    set row [lsort -real -index 2 [dict get $strips $key]]
    if {$westward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set westward [expr {!$westward}]
  }
  return [list $order [expr {!$westward}]]
}

proc is_first_sync_stage {name} {
  return [string match {*gen_stage?0?.stage_q*} [string map {\\ ""} $name]]
}

# The last flop of a segment meets a pin that no scan mux blocks, so a
# synchronizer's first stage there trades places with the nearest flop
# before it that is not one.
proc keep_sync_off_end {order} {
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [is_first_sync_stage [lindex $order $last 0]]} {
    incr last -1
  }
  if {$last != [llength $order] - 1} {
    set moved [lindex $order end]
    set order [lreplace $order end end [lindex $order $last]]
    set order [lreplace $order $last $last $moved]
  }
  return $order
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The output net of a flop or latch, made when the pin is unconnected.
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Threads the chain through the flops in order. Returns the last output net.
proc thread {block chain_net order} {
  foreach flop $order {
    lassign $flop name inst x y
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $chain_net
    set chain_net [output_net $block $inst QN]
  }
  return $chain_net
}

# A DLLx1 lockup latch on the chain at (x, y) in database units. Returns
# its output net, NAME_q.
proc lockup_latch {block name x y clock_net chain_net} {
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  place_near $latch $x $y
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $chain_net
  set chain_net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $chain_net
  return $chain_net
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc write_scan_report {lines} {
  set report [open [file join $::env(REPORTS_DIR) scan_chain.rpt] w]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
}
