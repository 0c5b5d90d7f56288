# ============================================================================
# clock_leaves.tcl : clock pin slew of leaf nets
# ============================================================================
# Sign-off limits the slew at every clock pin to 60 ps at TT, and the global
# router gives a leaf net (one that drives register clock pins) the signal
# layers, M2 and M3 for the most part. Where the tree builder's H-tree ends
# on a cluster with few ungated flops, as in the packer, it leaves the leaf
# buffers at their H-tree points, 60 to 80 um from their flops, and its
# sink clustering gives a few single flops to leaves up to 90 um away. On
# route 6 such a leaf read 90.4 ps at TT and 93.3 ps at SS, and every other
# leaf net stayed under 54 ps at TT.
#
# The clock stage after routing therefore moves each leaf buffer that stands
# more than 15 um from the middle of its sinks to that middle, so that the
# long wire lies above it on a net of buffers, and moves a sink that is more
# than 30 um from its leaf buffer to the nearest leaf under the same source
# when that one is 15 um nearer. The ECO then routes the whole top again.
#
# Two other cures were tried on route 5 and are not in the flow (run record
# "top route 5", section 4). A rule of double width on the slow leaf nets
# stalled the router at 190 markers on the kit's rectangle-only rule on M2
# to M7. Each slow leaf net split between two drivers side by side at
# global route lengthened the nets above them, and the skew at SS rose from
# 71.2 to 132.3 ps.

# Nets driven by a buffer whose loads are only clock pins of flops, latches,
# register files and clock gates, besides the tree builder's dummy loads,
# each as {net driver sinks dummy_loads}.
proc clock_leaf_nets {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver_iterm $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    set loads {}
    set pure 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master_name] && [[$inst findITerm Y] getNet] eq "NULL"} {
        lappend loads $inst
      } elseif {[[$iterm getMTerm] getName] in {CLK wclk rclk}} {
        lappend sinks $iterm
      } else {
        set pure 0
      }
    }
    if {$pure && [llength $sinks]} {
      lappend leaves [list $net [$driver getInst] $sinks $loads]
    }
  }
  return $leaves
}

# The first net above a leaf that no buffer drives: a cluster root, a clock
# gate's output or a mux output. Leaves that share it are interchangeable.
proc clock_leaf_source {net} {
  while {1} {
    set driver [net_driver_iterm $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_distance {iterm x y dbu} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  return [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]
}

# Moves a leaf buffer, with its dummy loads, to the middle of its sinks if it
# stands more than limit um from it. Returns 1 for a move.
proc center_leaf_buffer {leaf limit dbu} {
  lassign $leaf net driver sinks loads
  set x [expr {[tcl::mathop::+ {*}[lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]] / [llength $sinks]}]
  lassign [inst_center $driver] driver_x driver_y
  if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) <= $limit} {
    return 0
  }
  foreach inst [concat [list $driver] $loads] {
    set box [$inst getBBox]
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    $inst setPlacementStatus PLACED
  }
  return 1
}

# Leaf buffers to their sinks and far sinks to nearer leaves. Returns the
# nets whose pins moved: each changed leaf and the net above each moved
# buffer.
proc place_leaf_buffers {block} {
  set dbu [$block getDbUnitsPerMicron]
  set changed {}
  set leaves [clock_leaf_nets $block]
  set buffers_moved 0
  foreach leaf $leaves {
    if {[center_leaf_buffer $leaf 15.0 $dbu]} {
      lassign $leaf net driver
      dict set changed [$net getName] $net
      set input [[$driver findITerm A] getNet]
      dict set changed [$input getName] $input
      incr buffers_moved
    }
  }

  set by_source {}
  foreach leaf $leaves {
    lassign $leaf net driver
    dict lappend by_source [clock_leaf_source $net] [list $net $driver]
  }
  set sinks_moved 0
  set regrouped {}
  foreach leaf $leaves {
    lassign $leaf net driver sinks
    set candidates [dict get $by_source [clock_leaf_source $net]]
    if {[llength $candidates] < 2} continue
    lassign [inst_center $driver] x y
    foreach iterm $sinks {
      set distance [pin_distance $iterm $x $y $dbu]
      if {$distance <= 30.0} continue
      set best ""
      foreach candidate $candidates {
        lassign $candidate other_net other_driver
        lassign [inst_center $other_driver] other_x other_y
        set other_distance [pin_distance $iterm $other_x $other_y $dbu]
        if {$other_distance < $distance - 15.0} {
          set best $other_net
          set distance $other_distance
        }
      }
      if {$best ne ""} {
        $iterm disconnect
        $iterm connect $best
        dict set changed [$net getName] $net
        dict set changed [$best getName] $best
        dict set regrouped [$net getName] 1
        dict set regrouped [$best getName] 1
        incr sinks_moved
      }
    }
  }
  foreach leaf [clock_leaf_nets $block] {
    lassign $leaf net driver
    if {[dict exists $regrouped [$net getName]] && [center_leaf_buffer $leaf 15.0 $dbu]} {
      set input [[$driver findITerm A] getNet]
      dict set changed [$input getName] $input
      incr buffers_moved
    }
  }
  puts "Leaf buffers moved to their sinks: $buffers_moved, sinks moved to a nearer leaf: $sinks_moved"
  return [dict values $changed]
}

# Slowest clock pin of each net that drives register or clock gate clock
# pins, in ps, over the loaded corners.
proc clock_pin_slews {block} {
  set pins [sta::all_registers -clock_pins]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend pins [sta::find_pin [$inst getName]/CLK]
    }
  }
  set slews [dict create]
  foreach pin $pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $slews $name] || [dict get $slews $name] < $slew} {
      dict set slews $name $slew
    }
  }
  return $slews
}

proc report_clock_pin_slews {slews limit title} {
  set over [dict filter $slews script {name slew} {expr {$slew > $limit}}]
  set worst [lsort -real -decreasing -stride 2 -index 1 $slews]
  puts [format "%s: worst %.1f ps at SS on %s, %d leaf nets over %.0f ps" $title \
    [lindex $worst 1] [lindex $worst 0] [dict size $over] $limit]
  return $over
}
