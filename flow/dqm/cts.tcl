# ============================================================================
# cts.tcl : detached sinks back on the tree, budgets, repair
# ============================================================================

# ORFS sources this file inside a procedure, so the procedures below take
# what they need as arguments.

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Lockup latches on the roots
# ----------------------------------------------------------------------------
# The DLL latches of each root share one BUFx4 beside the root's mux. Hung
# on the root net itself, they saw 90 ps of clock slew at TT. The DHL
# latches wait for the scan order below.
source [file join [file dirname [info script]] clock_taps.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

set leaf_pins {}
set first_latches {}
set latch_buffers {}
set latch_master [$db findMaster BUFx4_ASAP7_75t_SL]
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin root_name place
  set root [$block findNet $root_name]
  if {$root eq "NULL" || [net_driver $root] eq ""} {
    error "cts.tcl: root net $root_name of $inst_name/$pin is gone"
  }
  if {$place eq "first"} {
    lappend first_latches $inst_name
    continue
  }
  if {$place ne "root"} {
    lappend leaf_pins $entry
    continue
  }
  lassign [[[net_driver $root] getInst] getLocation] x y
  if {![dict exists $latch_buffers $root_name]} {
    set name clkbuf_lockup_[string map {clkroot_ "" . _} $root_name]
    dict set latch_buffers $root_name [clock_buffer_at $block $latch_master $name $x $y $root]
  }
  set inst [$block findInst $inst_name]
  $inst setLocation $x $y
  [$inst findITerm $pin] connect [dict get $latch_buffers $root_name]
}

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------
# The north budgets count from the mean clk_port arrival at the registers,
# which exists only once the tree is built, so the SDC is read again now.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register file clocks
# ----------------------------------------------------------------------------
# Each register file clock pin loads 25 fF, as much as a leaf of 15 flops,
# so every macro gets a buffer of its own beside its pins. The buffers hang
# under a bisection tree of their own on the cluster's root net, and the
# delay cells of the cluster's leaves then bring the macros to the flops'
# arrival. Hung on the earliest flop leaf within reach, as before, they
# shared one net of 175 um with the row's flop leaves, and a rebuild of
# release 1.0 clocked them at 337.0 to 369.1 ps at SS, ahead of every flop
# of the top (from 359.3 ps).
set clock_buffer [$db findMaster BUFx12f_ASAP7_75t_SL]
set macro_nets {}
set macro_buffers {}
foreach entry $leaf_pins {
  lassign $entry inst_name pin root_name place
  set inst [$block findInst $inst_name]
  if {![dict exists $macro_nets $inst_name]} {
    lassign [[$inst findITerm $pin] getAvgXY] found pin_x pin_y
    set buffer [odb::dbInst_create $block $clock_buffer "clkbuf_macro_[string map {. _} $inst_name]"]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "[$buffer getName]_out"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    dict set macro_nets $inst_name $net
    dict lappend macro_buffers $root_name [list $buffer $pin_x $pin_y]
  }
  [$inst findITerm $pin] connect [dict get $macro_nets $inst_name]
}
dict for {root_name items} $macro_buffers {
  set nodes {}
  set top [tree_levels $block $clock_buffer clkbuf_macro_tree_[string map {clkroot_ ""} $root_name] $items 1 nodes]
  tree_top_at_driver $top [$block findNet $root_name]
}
puts "Register file clock buffers: [dict size $macro_nets]"

# ----------------------------------------------------------------------------
# Cluster taps
# ----------------------------------------------------------------------------
# The leaves of each cluster are first brought level with its late ones.
# Then each cluster's mean sink arrival is set on the lanes' mean at SS and
# FF, twice, since a new tap moves the estimate of its neighbours a little.
estimate_parasitics -placement
foreach cluster [clock_clusters $block] {
  balance_cluster_leaves $block $cluster 17.0
}
estimate_parasitics -placement
place_cluster_branches $block
foreach pass {1 2} {
  estimate_parasitics -placement
  pick_cluster_taps $block {slow fast}
}
estimate_parasitics -placement
clock_report $block {slow fast} $::env(REPORTS_DIR)/clock_cts.rpt "clk_port arrivals after the tree, placement estimates"

# ----------------------------------------------------------------------------
# Scan order by leaf
# ----------------------------------------------------------------------------
# A DHL latch's segment is ordered from its lane's scan_out pin, so that the
# first flop stands near the lane.
foreach name $first_latches {
  if {![regexp {^scan_lockup_(\d+)$} $name -> chain]} {
    error "cts.tcl: $name is not a chain's lockup latch"
  }
  set lane [$block findInst u_lane$chain]
  if {$lane eq "NULL"} {
    error "cts.tcl: no lane u_lane$chain for $name"
  }
  lassign [[$lane findITerm scan_out] getAvgXY] found x y
  [$block findInst $name] setLocation $x $y
}

set ordered 0
set before 0
set after 0
set starts {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]] && [$inst getName] ne "scan_lockup_0"} {
    lappend starts [[$inst findITerm Q] getNet]
  }
}
foreach net $starts {
  incr before [scan_leaf_crossings $block $net]
  lassign [scan_order_segment $block $net] count crossings leaves
  incr ordered $count
  incr after $crossings
}
puts "Scan order: $ordered top flops by leaf, leaf crossings $before before, $after after"

# Each DHL latch joins the leaf of its segment's first flop, beside it.
foreach name $first_latches {
  set latch [$block findInst $name]
  set first [scan_next_flop [[$latch findITerm Q] getNet]]
  if {$first eq ""} {
    error "cts.tcl: no scan flop after $name"
  }
  set leaf [[$first findITerm CLK] getNet]
  [$latch findITerm CLK] connect $leaf
  lassign [$first getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  puts [format "Lockup %s on %s beside %s at %.1f %.1f um" $name [$leaf getName] [$first getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Hold at FF of a scan flop into its neighbour under the same leaf
estimate_parasitics -placement
set margins {}
foreach net $starts {
  set previous ""
  while {[set flop [scan_next_flop $net]] ne ""} {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous eq $leaf} {
      lappend margins [expr {[get_property [get_pins [$flop getName]/SI] slack_min] * 1.0}]
    }
    set previous $leaf
    set net [[$flop findITerm QN] getNet]
  }
}
set margins [lsort -real $margins]
puts [format "Scan hold under one leaf: %d links, slack worst %.1f ps, median %.1f ps" \
  [llength $margins] [lindex $margins 0] [lindex $margins [expr {[llength $margins] / 2}]]]

# The flow times both corners in one session, where a forwarded clock's
# latency mixes them, so tx_credit is kept out of repair here. The lanes
# meet its window at their own pins.
set_false_path -to [get_ports tx_credit*]

# The pclk segment of chain 0 is entered and left through lockup latches,
# which make two crossings between clk_port and pclk. In shift both trees
# run on scan_clk, and in functional mode scan_en blocks the scan inputs, so
# the flow, which leaves scan_en free, does not time them.
set_false_path -through [get_pins {scan_lockup_0/Q scan_lockup_pclk/Q}]

# scan_en is static. The flow leaves it free and times it from clk_port,
# so its paths into the pclk flops are kept out of repair.
set_false_path -from [get_ports scan_en] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The register file inputs alone take about 4,000 hold buffers, more than
# the repair's default share of the instance count.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Trunk routing rule
# ----------------------------------------------------------------------------
# The trunk and branch nets are routed at double width and spacing. The
# clock layer range stays at M4 to M7. The global router applies it to every
# upper net of the tree, whatever its signal type, and held to M6 and M7 the
# first nets of the queue manager's 128 gated trees asked for 200 tracks on
# M6 where 20 were free, so the route did not converge.
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -width {M6:M7 0.064} -spacing {M6:M7 0.064}
}
set rule [$block findNonDefaultRule clock_trunk]
foreach net [$block getNets] {
  if {[regexp {^(clktrunk_\w+|clktap_\w+_branch)_out$} [$net getName]]} {
    $net setNonDefaultRule $rule
  }
}

estimate_parasitics -placement
clock_report $block {slow fast} $::env(REPORTS_DIR)/clock_cts_repaired.rpt "clk_port arrivals after repair, placement estimates"
