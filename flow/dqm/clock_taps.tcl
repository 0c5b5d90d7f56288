# ============================================================================
# clock_taps.tcl : clk_port trunk, cluster taps and arrival report
# ============================================================================

# The tree hooks and the post-route stage find the trunk, the clusters and
# their taps by name: clktrunk_*, clktap_<cluster>_<tap>, clkmux_<cluster>
# and clkroot_<cluster>.

proc clock_buffer_at {block master name x y input} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Rising clk_port arrival at a pin in one scene, in ps, latest or earliest.
# The property query makes the timer search up to the pin first.
proc clock_arrival {pin scene side} {
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \^(?:min|max) clk_port \^ \(clock prop\)} [$path tag] -> path_scene]} continue
    if {$path_scene ne $scene} continue
    set time [expr {[$path arrival] * 1e12}]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    set tags {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      lappend tags [[$paths next] tag]
    }
    $paths finish
    error "clock_taps.tcl: no clk_port arrival in $scene at [get_full_name $pin] ($tags)"
  }
  return $found
}

# The lane's own insertion from its timing view, earliest and latest.
proc lane_insertion {scene} {
  set view [open $::env([expr {$scene eq "slow" ? "TOP_LANE_SLOW_LIB" : "TOP_LANE_FAST_LIB"}]) r]
  set text [read $view]
  close $view
  set range {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\[^\"\]*\"(\[0-9.\]+)\"" $text -> value]} {
      error "clock_taps.tcl: no $kind in the lane's $scene view"
    }
    lappend range $value
  }
  return $range
}

proc lane_clock_pins {} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == dqm_lane" *] -filter "name == clk_port"]
  return [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $pins]
}

# Mean arrival at the lanes' flops: the pins' arrival plus the middle of the
# lane's own range.
proc lane_target {scene} {
  lassign [lane_insertion $scene] early late
  set total 0.0
  set pins [lane_clock_pins]
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin $scene max]}]
  }
  return [expr {$total / [llength $pins] + ($early + $late) / 2.0}]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
proc clock_clusters {block} {
  set clusters {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkmux_(\w+)$} [$inst getName] -> cluster]} {
      lappend clusters $cluster
    }
  }
  return [lsort $clusters]
}

proc cluster_taps {block cluster} {
  set taps [list [$block findNet clktap_${cluster}_branch_out]]
  for {set tap 1} {[set net [$block findNet clktap_${cluster}_${tap}_out]] ne "NULL"} {incr tap} {
    lappend taps $net
  }
  return $taps
}

proc cluster_tap {block cluster} {
  set net [[[$block findInst clkmux_$cluster] findITerm A1] getNet]
  return [lsearch -exact [lmap tap [cluster_taps $block $cluster] {$tap getName}] [$net getName]]
}

# Clock pins of flops, latches and register files below a cluster root,
# through buffers and clock gates.
proc cluster_sinks {block cluster} {
  set sinks {}
  set queue [list [$block findNet clkroot_$cluster]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin_name [[$iterm getMTerm] getName]
      if {[string match DLL* $master_name]} {
        continue
      } elseif {[regexp {^(BUF|INV)} $master_name]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master_name] && $pin_name eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        if {$pin_name in {CLK wclk rclk}} {
          lappend sinks "[$inst getName]/$pin_name"
        }
        continue
      }
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
  return $sinks
}

# Names with brackets are no patterns here, so each pin is found by name.
proc cluster_sink_pins {block cluster} {
  return [lmap name [cluster_sinks $block $cluster] {sta::find_pin $name}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The lanes' flops from the pins' arrivals and the lane's own range: the
# earliest, the mean and the latest, in one scene.
proc lane_window {scene} {
  lassign [lane_insertion $scene] early late
  set times [lmap pin [lane_clock_pins] {clock_arrival $pin $scene max}]
  return [list [expr {[tcl::mathfunc::min {*}$times] + $early}] \
               [expr {[mean $times] + ($early + $late) / 2.0}] \
               [expr {[tcl::mathfunc::max {*}$times] + $late}]]
}

# Picks each cluster's tap so that its sinks fall inside the lanes' window
# in every scene given: the tap with the least spread of the lanes and the
# cluster together in its worse scene, and of those the least mean error.
# A cluster's cells scale more from FF to SS than the trunk's wire, so a
# cluster centred at SS comes early at FF, and centring the mean alone
# could leave its earliest sinks outside the window. Returns the nets whose
# loads changed.
proc pick_cluster_taps {block scenes} {
  set changed {}
  foreach cluster [clock_clusters $block] {
    set taps [cluster_taps $block $cluster]
    set current [cluster_tap $block $cluster]
    set pins [cluster_sink_pins $block $cluster]
    set spreads {}
    set errors {}
    foreach scene $scenes {
      lassign [lane_window $scene] lane_early lane_mean lane_late
      set arrivals [lmap pin $pins {clock_arrival $pin $scene max}]
      set tap_times [lmap tap $taps {
        clock_arrival [sta::find_pin [[[net_driver_iterm $tap] getInst] getName]/Y] $scene max
      }]
      set shifts [lmap time $tap_times {expr {$time - [lindex $tap_times $current]}}]
      dict set errors $scene [lmap shift $shifts {expr {[mean $arrivals] + $shift - $lane_mean}}]
      dict set spreads $scene [lmap shift $shifts {
        expr {max($lane_late, [tcl::mathfunc::max {*}$arrivals] + $shift)
              - min($lane_early, [tcl::mathfunc::min {*}$arrivals] + $shift)}
      }]
    }
    set best $current
    set best_cost {1e9 1e9}
    for {set tap 0} {$tap < [llength $taps]} {incr tap} {
      set cost [list \
        [format %.1f [tcl::mathfunc::max {*}[lmap scene $scenes {lindex [dict get $spreads $scene] $tap}]]] \
        [tcl::mathfunc::max {*}[lmap scene $scenes {expr {abs([lindex [dict get $errors $scene] $tap])}}]]]
      if {[lindex $cost 0] < [lindex $best_cost 0]
          || ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
        set best $tap
        set best_cost $cost
      }
    }
    puts [format "Cluster %-7s tap %d of %d, spread with the lanes %s ps, mean error %s ps" \
      $cluster $best [expr {[llength $taps] - 1}] \
      [join [lmap scene $scenes {format "%s %.1f" $scene [lindex [dict get $spreads $scene] $best]}] ", "] \
      [join [lmap scene $scenes {format "%s %+.1f" $scene [lindex [dict get $errors $scene] $best]}] ", "]]
    if {$best != $current} {
      set input [[$block findInst clkmux_$cluster] findITerm A1]
      lappend changed [$input getNet] [lindex $taps $best]
      $input disconnect
      $input connect [lindex $taps $best]
    }
  }
  return $changed
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Trunk nodes by depth: the root, the middle, the two sides, the four pairs.
proc trunk_nodes {block} {
  set nodes {}
  foreach inst [$block getInsts] {
    if {![regexp {^clktrunk_(root|middle|west|east|pair\d+)$} [$inst getName] -> name]} continue
    set level [dict get {root 1 middle 2 west 3 east 3 pair 4} [expr {[string match pair* $name] ? "pair" : $name}]]
    lappend nodes [list $inst $level]
  }
  return $nodes
}

# Moves each cluster's branch to the deepest trunk node within 120 um from
# which the middle tap still meets the lanes' mean at SS, given the
# cluster's own insertion below its mux.
proc place_cluster_branches {block} {
  set target [lane_target slow]
  foreach cluster [clock_clusters $block] {
    set mux [$block findInst clkmux_$cluster]
    set branch [$block findInst clktap_${cluster}_branch]
    set taps [cluster_taps $block $cluster]
    set current [cluster_tap $block $cluster]
    set mux_input [clock_arrival [sta::find_pin clkmux_$cluster/A1] slow max]
    set internal [expr {[mean [lmap pin [cluster_sink_pins $block $cluster] {clock_arrival $pin slow max}]] - $mux_input}]
    set branch_in [clock_arrival [sta::find_pin clktap_${cluster}_branch/A] slow max]
    set branch_out [clock_arrival [sta::find_pin clktap_${cluster}_branch/Y] slow max]
    set chain [expr {$mux_input - $branch_out}]
    set middle_chain [expr {$chain * ([llength $taps] - 1) / 2.0 / max($current, 1)}]
    lassign [$mux getLocation] root_x root_y
    set reach [expr {120 * [$block getDbUnitsPerMicron]}]
    set candidates {}
    foreach node [trunk_nodes $block] {
      lassign $node inst level
      lassign [$inst getLocation] x y
      set node_out [clock_arrival [sta::find_pin [$inst getName]/Y] slow max]
      set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
      if {$distance > $reach} continue
      set finish [expr {$node_out + ($branch_out - $branch_in) + $middle_chain + $internal}]
      lappend candidates [list $inst $level $distance $finish]
    }
    set chosen ""
    foreach candidate [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $candidates]] {
      if {[lindex $candidate 3] <= $target} {
        set chosen $candidate
        break
      }
    }
    if {$chosen eq ""} {
      set chosen [lindex [lsort -real -index 3 $candidates] 0]
    }
    lassign $chosen inst level distance finish
    set input [$branch findITerm A]
    $input disconnect
    $input connect [[$inst findITerm Y] getNet]
    lassign [$inst getLocation] x y
    $branch setLocation $x $y
    puts [format "Cluster %-7s own insertion %.1f ps, branch off %s (level %d), middle tap at %.1f ps against %.1f" \
      $cluster $internal [$inst getName] $level $finish $target]
  }
}

# Nets below a cluster root that drive sink pins, each with its driver's
# clock input and the buffer and clock gate inputs on its way from the root.
proc cluster_leaf_paths {block cluster} {
  set leaves {}
  set queue [list [list [$block findNet clkroot_$cluster] {}]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net path
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin_name [[$iterm getMTerm] getName]
      if {[string match DLL* $master_name]} continue
      if {[regexp {^BUF} $master_name] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [list [[$inst findITerm Y] getNet] [concat $path [list $iterm]]]
      } elseif {[string match ICG* $master_name] && $pin_name eq "CLK"} {
        lappend queue [list [[$inst findITerm GCLK] getNet] [concat $path [list $iterm]]]
      } elseif {$pin_name in {CLK wclk rclk}} {
        lappend pins [sta::find_pin "[$inst getName]/$pin_name"]
      }
    }
    if {[llength $pins] && [llength $path]} {
      lappend leaves [list [lindex $path end] $pins $path]
    }
  }
  return $leaves
}

proc cluster_leaves {block cluster} {
  lmap leaf [cluster_leaf_paths $block $cluster] {lrange $leaf 0 1}
}

# Puts BUFx2 delay cells into the cluster so that the leaves' mean arrivals
# at SS lie within one cell of each other. Each leaf needs a count of cells
# against the cluster's late leaves. The delay that every leaf below a buffer
# or clock gate needs goes once ahead of that input, highest first. One chain
# per leaf buffer put about 750 cells among the link clock gates east of the
# register file row.
proc balance_cluster_leaves {block cluster step} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
  set paths {}
  set times {}
  foreach leaf [cluster_leaf_paths $block $cluster] {
    lassign $leaf input pins path
    lappend paths $path
    lappend times [mean [lmap pin $pins {clock_arrival $pin slow max}]]
  }
  set means [lsort -real $times]
  set target [lindex $means [expr {int(0.98 * ([llength $means] - 1))}]]
  set need [lmap time $times {expr {max(0, int(round(($target - $time) / $step)))}}]
  set wanted [expr [join [concat 0 $need] +]]

  set depth_max [tcl::mathfunc::max 0 {*}[lmap path $paths {llength $path}]]
  set added 0
  set inputs 0
  for {set depth 0} {$depth < $depth_max} {incr depth} {
    set groups {}
    set index 0
    foreach path $paths {
      if {$depth < [llength $path]} {
        dict lappend groups [lindex $path $depth] $index
      }
      incr index
    }
    dict for {node members} $groups {
      set count [tcl::mathfunc::min {*}[lmap member $members {lindex $need $member}]]
      if {$count <= 0} continue
      set inst [$node getInst]
      lassign [$inst getLocation] x y
      set net [$node getNet]
      for {set index 0} {$index < $count} {incr index} {
        set name [format "clkdly_%s_%d" [string map {. _ \\ "" \[ _ \] _ \$ _} [$inst getName]] $index]
        set net [clock_buffer_at $block $master $name $x $y $net]
      }
      $node disconnect
      $node connect $net
      foreach member $members {
        lset need $member [expr {[lindex $need $member] - $count}]
      }
      incr added $count
      incr inputs
    }
  }
  puts [format "Cluster %-7s %d leaves, means %.1f to %.1f ps, %d delay cells at %d inputs toward %.1f ps (%d leaf cells)" \
    $cluster [llength $paths] [lindex $means 0] [lindex $means end] $added $inputs $target $wanted]
}

# ----------------------------------------------------------------------------
# Late leaves
# ----------------------------------------------------------------------------
# The tree stage put BUFx2 delay cells ahead of early leaves, judged on
# placement estimates. Routed, some of those leaves land over 100 ps after
# their cluster's mean. Delay cells are taken out again, last first, from
# every leaf whose mean arrival at SS each removal brings nearer to its
# cluster's mean. Removing a cell needs no placement, so the fill is put in
# afterwards as usual.
proc trim_late_leaves {block} {
  set changed {}
  set removed 0
  foreach cluster [clock_clusters $block] {
    set cluster_mean [mean [lmap pin [cluster_sink_pins $block $cluster] {clock_arrival $pin slow max}]]
    set trimmed 0
    foreach leaf [cluster_leaves $block $cluster] {
      lassign $leaf input pins
      set time [mean [lmap pin $pins {clock_arrival $pin slow max}]]
      while {1} {
        set net [$input getNet]
        set driver [net_driver_iterm $net]
        if {$driver eq "" || [llength [$net getITerms]] != 2} break
        set cell [$driver getInst]
        if {![string match clkdly_* [$cell getName]]} break
        set cell_delay [expr {[clock_arrival [sta::find_pin [$cell getName]/Y] slow max]
                              - [clock_arrival [sta::find_pin [$cell getName]/A] slow max]}]
        if {$time - $cell_delay < $cluster_mean - $cell_delay / 2.0} break
        set upstream [[$cell findITerm A] getNet]
        $input disconnect
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        $input connect $upstream
        dict set changed [$upstream getName] $upstream
        set time [expr {$time - $cell_delay}]
        incr trimmed
      }
    }
    puts [format "Cluster %-7s mean %.1f ps at SS, %d delay cells removed from late leaves" $cluster $cluster_mean $trimmed]
    incr removed $trimmed
  }
  puts "Delay cells removed: $removed"
  return [dict values $changed]
}

# ----------------------------------------------------------------------------
# Trunk sides
# ----------------------------------------------------------------------------
# The two legs from the trunk's middle to its west and east sides are laid
# alike, but the router gives them different wires: on route 8 the west
# side's lanes took their clock about 11 ps after the east side's at SS. The
# earlier side's repeater is swapped for a weaker buffer, the one that
# leaves the smallest difference between the sides' mean lane pin arrivals
# over the scenes given.
proc balance_trunk_sides {block scenes} {
  set db [ord::get_db]
  set pins [lsort -integer -index 0 [lmap pin [lane_clock_pins] {
    set lane [$block findInst [file dirname [get_full_name $pin]]]
    list [lindex [$lane getLocation] 0] $pin
  }]]
  set west [lmap entry [lrange $pins 0 3] {lindex $entry 1}]
  set east [lmap entry [lrange $pins 4 7] {lindex $entry 1}]
  set feeds [dict create west [$block findInst clktrunk_west_feed] east [$block findInst clktrunk_east_feed]]
  set strong [$db findMaster BUFx12f_ASAP7_75t_SL]
  dict for {side feed} $feeds {
    if {$feed eq "NULL"} {
      error "balance_trunk_sides: no repeater on the $side leg"
    }
    $feed swapMaster $strong
  }

  set differences {}
  foreach scene $scenes {
    lappend differences [expr {[mean [lmap pin $west {clock_arrival $pin $scene max}]]
                               - [mean [lmap pin $east {clock_arrival $pin $scene max}]]}]
  }
  puts "Trunk sides: west [join [lmap pin $west {get_full_name $pin}] " "], east [join [lmap pin $east {get_full_name $pin}] " "]"
  set early [expr {[mean $differences] > 0 ? "east" : "west"}]
  set feed [dict get $feeds $early]
  set best ""
  foreach name {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2} {
    $feed swapMaster [$db findMaster ${name}_ASAP7_75t_SL]
    set errors {}
    foreach scene $scenes {
      lappend errors [expr {[mean [lmap pin $west {clock_arrival $pin $scene max}]]
                            - [mean [lmap pin $east {clock_arrival $pin $scene max}]]}]
    }
    set worst [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]
    if {$best eq "" || $worst < $best_worst} {
      set best $name
      set best_worst $worst
      set best_errors $errors
    }
  }
  $feed swapMaster [$db findMaster ${best}_ASAP7_75t_SL]
  puts [format "Trunk sides: west minus east %s ps before, %s ps with %s on the %s leg" \
    [join [lmap value $differences {format %+.1f $value}] " / "] \
    [join [lmap value $best_errors {format %+.1f $value}] " / "] $best $early]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Lane flops are taken as the pin's arrival plus the lane's own range from
# its view. Skew is the spread of the latest arrivals over every sink.
proc clock_report {block scenes file title} {
  set lines [list $title ""]
  lappend lines [format "%-6s %-10s %6s %9s %9s %9s" Scene Group Sinks Earliest Mean Latest]
  foreach scene $scenes {
    lassign [lane_insertion $scene] lane_early lane_late
    set all_late {}
    set lane_times [lmap pin [lane_clock_pins] {clock_arrival $pin $scene max}]
    lappend lines [format "%-6s %-10s %6d %9.1f %9.1f %9.1f" $scene "lane pins" 8 \
      [tcl::mathfunc::min {*}$lane_times] [mean $lane_times] [tcl::mathfunc::max {*}$lane_times]]
    lappend lines [format "%-6s %-10s %s" $scene "by lane" [join [lmap time $lane_times {format %.1f $time}] " "]]
    lappend lines [format "%-6s %-10s %6s %9.1f %9.1f %9.1f" $scene "lane flops" view \
      [expr {[tcl::mathfunc::min {*}$lane_times] + $lane_early}] \
      [expr {[mean $lane_times] + ($lane_early + $lane_late) / 2.0}] \
      [expr {[tcl::mathfunc::max {*}$lane_times] + $lane_late}]]
    lappend all_late [expr {[tcl::mathfunc::min {*}$lane_times] + $lane_early}] \
      [expr {[tcl::mathfunc::max {*}$lane_times] + $lane_late}]
    foreach cluster [clock_clusters $block] {
      set times [lmap pin [cluster_sink_pins $block $cluster] {clock_arrival $pin $scene max}]
      lappend lines [format "%-6s %-10s %6d %9.1f %9.1f %9.1f   tap %d" $scene $cluster [llength $times] \
        [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] [cluster_tap $block $cluster]]
      lappend all_late {*}$times
    }
    set latest [tcl::mathfunc::max {*}$all_late]
    lappend lines [format "%-6s insertion %.1f ps, skew %.1f ps" $scene $latest \
      [expr {$latest - [tcl::mathfunc::min {*}$all_late]}]] ""
  }
  set channel [open $file w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}
