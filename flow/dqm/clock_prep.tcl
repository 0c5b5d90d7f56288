# ============================================================================
# clock_prep.tcl : trunk, cluster roots and detached sinks before the tree
# ============================================================================

# ORFS sources this file inside a procedure, so what the tree hook reads
# afterwards is kept in the global namespace.
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] clock_taps.tcl]
source [file join [file dirname [info script]] .. common clock_cells.tcl]

# ----------------------------------------------------------------------------
# Clock cells to SLVT
# ----------------------------------------------------------------------------
clock_cells_to_slvt $block {clk_port pclk scan_clk}

# ----------------------------------------------------------------------------
# Sinks kept out of the tree
# ----------------------------------------------------------------------------
# The register files are hung on their cluster's leaf nets once the tree is
# built, the DLL lockup latches on a buffer of their own at the root, and
# the DHL lockup latches on the leaf of their segment's first flop.
set ::detached_clock_pins {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeregfile_128x64"} {
    set pins {wclk rclk}
    set place leaf
  } elseif {[string match scan_lockup_* [$inst getName]]} {
    set pins {CLK}
    set place [expr {[string match DHL* $master_name] ? "first" : "root"}]
  } else {
    continue
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock_prep.tcl: [$inst getName]/$pin has no clock"
    }
    lappend ::detached_clock_pins [list [$inst getName] $pin [$net getName] $place]
    $iterm disconnect
  }
}
puts "Clock pins detached for the tree: [llength $::detached_clock_pins]"

# ----------------------------------------------------------------------------
# Trunk to the lanes
# ----------------------------------------------------------------------------
# A binary tree of BUFx12f from the north pin: one buffer under the pin, one
# at the middle of the lane row, one at the middle of each group of four,
# one at the middle of each pair and one driver above each lane's clk_port
# pin. The nodes sit in the band above the lanes, where every branch of a
# level has the same length. Each leg from the middle to a side, about
# 110 um, has a repeater halfway. Without it the legs read 173 and 145 ps of
# slew at SS on route 8's extraction, and the west side's input came 11.6 ps
# after the east side's, which put lanes 0 to 3 about 11 ps after lanes 4
# to 7.
set clock_buffer [$db findMaster BUFx12f_ASAP7_75t_SL]
set delay_buffer [$db findMaster BUFx2_ASAP7_75t_SL]

set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dqm_lane"} continue
  set iterm [$inst findITerm clk_port]
  $iterm disconnect
  lassign [$iterm getAvgXY] found x y
  lappend lane_pins [list [$inst getName] $x $y]
}
set lane_pins [lsort -integer -index 1 $lane_pins]
if {[llength $lane_pins] != 8} {
  error "clock_prep.tcl: [llength $lane_pins] lane clock pins, 8 expected"
}

set port_net [[$block findBTerm clk_port] getNet]
lassign [[$block findBTerm clk_port] getFirstPinLocation] found port_x port_y
set band_y [expr {[lindex $lane_pins 0 2] + int(3.0 * $dbu)}]
set row_x  [expr {([lindex $lane_pins 0 1] + [lindex $lane_pins end 1]) / 2}]

set trunk_nets {}
set root_net [clock_buffer_at $block $clock_buffer clktrunk_root $port_x [expr {$port_y - int(3.0 * $dbu)}] $port_net]
set middle_net [clock_buffer_at $block $clock_buffer clktrunk_middle $row_x $band_y $root_net]
lappend trunk_nets $root_net $middle_net

# Node nets by level, each with its location
set nodes [list [list root 1 $root_net $port_x [expr {$port_y - int(3.0 * $dbu)}]] \
                [list middle 2 $middle_net $row_x $band_y]]
foreach side {west east} group [list [lrange $lane_pins 0 3] [lrange $lane_pins 4 7]] {
  set side_x [expr {([lindex $group 0 1] + [lindex $group end 1]) / 2}]
  set feed_net [clock_buffer_at $block $clock_buffer clktrunk_${side}_feed \
    [expr {($row_x + $side_x) / 2}] $band_y $middle_net]
  set side_net [clock_buffer_at $block $clock_buffer clktrunk_$side $side_x $band_y $feed_net]
  lappend trunk_nets $side_net
  lappend nodes [list $side 3 $side_net $side_x $band_y]
  foreach pair [list [lrange $group 0 1] [lrange $group 2 3]] {
    set pair_x [expr {([lindex $pair 0 1] + [lindex $pair 1 1]) / 2}]
    set pair_name pair[regsub {u_lane} [lindex $pair 0 0] ""]
    set pair_net [clock_buffer_at $block $clock_buffer clktrunk_$pair_name $pair_x $band_y $side_net]
    lappend trunk_nets $pair_net
    lappend nodes [list $pair_name 4 $pair_net $pair_x $band_y]
    foreach lane $pair {
      lassign $lane name x y
      set lane_net [clock_buffer_at $block $clock_buffer clktrunk_$name $x $band_y $pair_net]
      [[$block findInst $name] findITerm clk_port] connect $lane_net
    }
  }
}
puts "Clock trunk: [llength $trunk_nets] nets, band at [format %.2f [expr {double($band_y) / $dbu}]] um"

# ----------------------------------------------------------------------------
# Cluster roots
# ----------------------------------------------------------------------------
# The top's clk_port sinks are split by unit into four clusters. A sink that
# stands more than 50 um closer to another cluster's middle joins that one,
# so that no cluster tree spans the die.
set units {
  row     {u_write_merge*}
  queue   {u_queue_mgr* u_arbiter*}
  packer  {u_flit_packer* flit_*}
  apb     {u_apb_regs* u_port_reset_sync* rst_*}
}

# The scan clock mux behind the pin is replaced by one copy at each root.
foreach iterm [$port_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock] && [$iterm getInst] ne [$block findInst clktrunk_root]} {
    set port_mux [$iterm getInst]
  }
}
set old_root [[$port_mux findITerm Y] getNet]

set sinks {}
foreach iterm [$old_root getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set name [string map {\\ ""} [$inst getName]]
  set cluster ""
  foreach {candidate patterns} $units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set cluster $candidate
        break
      }
    }
    if {$cluster ne ""} break
  }
  lassign [$iterm getAvgXY] found x y
  lappend sinks [list $iterm $cluster [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin root_name place
  if {$place eq "leaf"} {
    lassign [[[$block findInst $inst_name] findITerm $pin] getAvgXY] found x y
    lappend sinks [list "" row [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

proc cluster_middles {sinks} {
  set sums {}
  foreach sink $sinks {
    lassign $sink iterm cluster x y
    if {$cluster eq ""} continue
    dict update sums $cluster total {
      lassign [expr {[info exists total] ? $total : {0 0.0 0.0}}] count sum_x sum_y
      set total [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    }
  }
  set middles {}
  dict for {cluster total} $sums {
    lassign $total count sum_x sum_y
    dict set middles $cluster [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  return $middles
}

set middles [cluster_middles $sinks]
set assigned {}
foreach sink $sinks {
  lassign $sink iterm cluster x y
  set best $cluster
  set best_distance 1e9
  dict for {candidate middle} $middles {
    set distance [expr {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $candidate
    }
  }
  if {$cluster eq ""} {
    set best $nearest
  } elseif {$nearest ne $cluster} {
    lassign [dict get $middles $cluster] own_x own_y
    if {abs($x - $own_x) + abs($y - $own_y) - $best_distance > 50.0} {
      set best $nearest
    }
  }
  lappend assigned [list $iterm $best $x $y]
}
set sinks $assigned
set middles [cluster_middles $sinks]

# Each cluster branches off the deepest trunk node within 90 um of its
# middle, through a BUFx12f at the node and a chain of twelve BUFx2 tap
# points at the root. The tree hook moves the branch once the cluster's own
# insertion is known. The ungated sinks and the clock gates move onto the root net, which
# a copy of the scan clock mux drives.
set tap_count 12
set reach     90.0
set gate_nets {}
set ::cluster_roots {}
set func_select [[$port_mux findITerm A2] getNet]
set scan_net    [[$port_mux findITerm B1] getNet]
set mode_net    [[$port_mux findITerm B2] getNet]
set mux_master  [$port_mux getMaster]

dict for {cluster middle} $middles {
  lassign $middle middle_x middle_y
  set chosen ""
  foreach node $nodes {
    lassign $node node_name level net x y
    set distance [expr {abs(double($x) / $dbu - $middle_x) + abs(double($y) / $dbu - $middle_y)}]
    if {$distance > $reach} continue
    if {$chosen eq "" || $level > [lindex $chosen 1]
        || ($level == [lindex $chosen 1] && $distance < $chosen_distance)} {
      set chosen $node
      set chosen_distance $distance
    }
  }
  if {$chosen eq ""} {
    set chosen [lindex $nodes 1]
  }
  lassign $chosen node_name level node_net node_x node_y
  set root_x [expr {int($middle_x * $dbu)}]
  set root_y [expr {int($middle_y * $dbu)}]

  # Branch and tap chain
  set net [clock_buffer_at $block $clock_buffer clktap_${cluster}_branch $node_x $node_y $node_net]
  set taps [list $net]
  for {set tap 1} {$tap <= $tap_count} {incr tap} {
    set net [clock_buffer_at $block $delay_buffer clktap_${cluster}_$tap $root_x $root_y $net]
    lappend taps $net
  }

  set mux [odb::dbInst_create $block $mux_master clkmux_$cluster]
  $mux setLocation $root_x $root_y
  $mux setPlacementStatus PLACED
  [$mux findITerm A1] connect [lindex $taps [expr {$tap_count / 2}]]
  [$mux findITerm A2] connect $func_select
  [$mux findITerm B1] connect $scan_net
  [$mux findITerm B2] connect $mode_net
  set cluster_net [odb::dbNet_create $block clkroot_$cluster]
  $cluster_net setSigType CLOCK
  [$mux findITerm Y] connect $cluster_net
  dict set ::cluster_roots $cluster [list [$cluster_net getName] $node_name $level]
  puts [format "Cluster %-7s root at %6.1f %6.1f um, branch off %s (level %d, %.1f um)" \
    $cluster $middle_x $middle_y $node_name $level $chosen_distance]
}

set moved {}
foreach sink $sinks {
  lassign $sink iterm cluster x y
  if {$iterm eq ""} continue
  set cluster_net [$block findNet [lindex [dict get $::cluster_roots $cluster] 0]]
  $iterm disconnect
  $iterm connect $cluster_net
  dict incr moved $cluster
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "Cluster sinks: $moved, clock gates [llength $gate_nets]"

# The register files join the row cluster, the lockup latches the packer's
# root, which stands by the north pin where the chains cross over.
set entries {}
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin root_name place
  if {$root_name eq [$old_root getName]} {
    set root_name [lindex [dict get $::cluster_roots [expr {$place eq "leaf" ? "row" : "packer"}]] 0]
  }
  lappend entries [list $inst_name $pin $root_name $place]
}
set ::detached_clock_pins $entries

# The old mux keeps only its scan inputs and goes.
foreach iterm [$old_root getITerms] {
  if {[$iterm isInputSignal]} {
    error "clock_prep.tcl: [[$iterm getInst] getName] left on [$old_root getName]"
  }
}
odb::dbInst_destroy $port_mux
odb::dbNet_destroy $old_root

# ----------------------------------------------------------------------------
# Trees below the roots
# ----------------------------------------------------------------------------
# The clk_port clusters get trees of their own (clock_tree.tcl). The tree
# builder's H-tree left the queue manager's flops on up to ten levels, 284 ps
# below the cluster root at SS on placement estimates, and hung ten leaf
# buffers over 120 um on one net, which reached 358 ps of slew at SS on a
# rebuild. The pclk tree is left to the builder, from its own mux. With
# -clk_nets the builder leaves the trunk, the taps and the own trees alone.
source [file join [file dirname [info script]] clock_tree.tcl]

set port_gates [lsort -unique $gate_nets]
set pclk_gates {}
set clock_nets {}
foreach iterm [[[$block findBTerm pclk] getNet] getITerms] {
  set apb_root [[[$iterm getInst] findITerm Y] getNet]
  lappend clock_nets [$apb_root getName]
  foreach load [$apb_root getITerms] {
    if {[string match ICG* [[[$load getInst] getMaster] getName]] && [$load isInputSignal]} {
      lappend pclk_gates [[[[$load getInst] findITerm GCLK] getNet] getName]
    }
  }
}

# A gate with up to 16 flops gets one BUFx12f at their middle instead of a
# tree. The builder put a BUFx12f and two leaf BUFx12f under each 13-flop
# link gate, and the 384 of them stood among the link flops, where the router
# left 39% of its markers (run record "top route 4"). The gate alone drove
# its flops at 133 ps of slew at SS. Larger gates of clk_port get a tree of
# their own.
set direct 0
foreach name [lsort -unique [concat $port_gates $pclk_gates]] {
  set net [$block findNet $name]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set gate [[$net getFirstOutput] getInst]
  set name clkbuf_[string map {. _ \\ "" \[ _ \] _} [$gate getName]]
  if {[llength $sinks] > 16} {
    if {[$net getName] in $pclk_gates} {
      lappend clock_nets [$net getName]
    } else {
      build_clock_tree $block $net $name
    }
    continue
  }
  set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
  set leaf [clock_buffer_at $block $clock_buffer $name \
    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $net]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $leaf
  }
  incr direct
}
puts "Clock gates with one leaf buffer: $direct"

foreach cluster [dict keys $::cluster_roots] {
  set net [$block findNet [lindex [dict get $::cluster_roots $cluster] 0]]
  build_clock_tree $block $net clkbuf_tree_$cluster
}

set ::env(CTS_ARGS) [list {*}$::env(CTS_ARGS) -clk_nets [join $clock_nets " "]]
puts "Tree builder nets: [llength $clock_nets]"
