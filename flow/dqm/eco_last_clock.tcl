# ============================================================================
# eco_last_clock.tcl : clock net repairs of the last ECO stage
# ============================================================================
# Two clock nets that the tree stages leave slow on the routed top, edited in
# the last ECO stage ahead of its timing repair, so that the repair and the
# router see the new nets.

source [file join [file dirname [info script]] clock_taps.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]

# ----------------------------------------------------------------------------
# Slow leaves
# ----------------------------------------------------------------------------
# One BUFx12f under each of the queue manager's link clock gates drives the
# gate's 13 flops, which placement spreads over 30 to 40 um. On route 8 the
# slowest of them reached 64.1 ps of slew at TT (run dqm.signoff_4, limit
# 60 ps) and 68.3 ps at SS on sign-off's extraction, and the next four link
# gates 53 to 57 ps at TT; SS reads about 4 ps above TT on these nets.
#
# A leaf whose slowest clock pin is over the limit at SS is split in two:
# its sinks are cut at the median along the longer side of their box, the
# leaf buffer keeps the first half, and a second buffer of the same cell on
# the same input net, placed beside it, takes the other half. The gate's
# output net stays as short as it was. A first try stood each buffer at
# the middle of its half: the ICGx1 above then drove two buffers some
# 15 um apart (9.7 fF, 104 ps of slew, 54.6 ps of delay against 28.4 ps),
# and its flops became the top's latest sinks, 451.9 ps at SS, which took
# the clk_port skew over lanes and top from 92.2 to 106.6 ps (own script on
# run dqm.signoff_6). The split at global route (run record "top route 5")
# stood the drivers side by side too, but the route of the whole top that
# followed lengthened the nets above them; here only the gate's output net
# and the two halves are routed again, over the kept wires. Returns the
# number of leaves split.
proc split_slow_leaves {block limit} {
  set slews [clock_pin_slews $block]
  set split 0
  foreach leaf [clock_leaf_nets $block] {
    lassign $leaf net driver sinks loads
    set name [$net getName]
    if {![dict exists $slews $name] || [dict get $slews $name] <= $limit || [llength $sinks] < 4} {
      continue
    }
    set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                    >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set ordered [lsort -integer -index 0 [lmap iterm $sinks {
      list [lindex [$iterm getAvgXY] $axis] $iterm
    }]]
    set half [expr {([llength $ordered] + 1) / 2}]
    set kept  [lmap pair [lrange $ordered 0 [expr {$half - 1}]] {lindex $pair 1}]
    set moved [lmap pair [lrange $ordered $half end] {lindex $pair 1}]

    lassign [inst_center $driver] x y
    set box [$driver getBBox]
    set new_net [clock_buffer_at $block [$driver getMaster] "[$driver getName]_half" \
      [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}] \
      [[$driver findITerm A] getNet]]
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $new_net
    }
    puts [format "Leaf %s split: %.1f ps at SS, %d sinks kept, %d to %s" $name \
      [dict get $slews $name] [llength $kept] [llength $moved] [$new_net getName]]
    incr split
  }
  puts "Leaves split: $split"
  return $split
}

# ----------------------------------------------------------------------------
# scan_clk to the lanes
# ----------------------------------------------------------------------------
# In shift the lanes take scan_clk at their scan_clk pins, on the north edge
# of each lane. Placement left lanes 1 to 7 on one net of about 350 um from a
# single BUFx6f west of lane 1, which reached lane 4's pin 361 ps after that
# buffer at FF on route 8, where lane 0 takes scan_clk 14 ps after the
# top's input buffers. The flat timing of route 8 in shift at FF then failed
# by 107.7 ps on removal at the lanes' rx reset synchronizers, whose resets
# the top's reset flop drives (scripts/flat_timing.tcl).
#
# Each net that feeds the scan_clk pins of several lanes becomes a chain of
# clock buffers, one above each lane's pin, in the order of the lanes'
# distance from the net's driver: a buffer drives its lane's pin and the
# next buffer. test_mode gets the same chain. Its net from a BUFx24 to
# lanes 4 to 7 reached the lanes' clock muxes (select pin B2) at up to
# 678 ps at SS in the flat timing of release 1.0, over Liberty's 320 ps,
# which neither level's sign-off reads, since each lane's own run drives
# its pins from the SDC's driving cell. Returns the number of buffers added.
proc chain_lane_pins {block master pin_name} {
  set by_net {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dqm_lane"} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  set added 0
  dict for {name pins} $by_net {
    if {[llength $pins] < 2} continue
    set net [$block findNet $name]
    set driver [net_driver_iterm $net]
    if {$driver eq ""} {
      error "chain_lane_pins: net $name has no driver"
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set ordered [lsort -integer -index 0 [lmap iterm $pins {
      list [expr {abs([lindex [$iterm getAvgXY] 1] - $driver_x)}] $iterm
    }]]
    set input $net
    set dbu [$block getDbUnitsPerMicron]
    foreach pair $ordered {
      set iterm [lindex $pair 1]
      lassign [$iterm getAvgXY] found x y
      set lane [[$iterm getInst] getName]
      $iterm disconnect
      set output [clock_buffer_at $block $master "${pin_name}_${lane}_buffer" \
        [expr {$x - [$master getWidth] / 2}] [expr {$y + $dbu}] $input]
      $iterm connect $output
      set input $output
      incr added
      puts [format "%s to %s: buffer at (%.1f, %.1f) um" $pin_name $lane \
        [expr {$x / double($dbu)}] [expr {($y + $dbu) / double($dbu)}]]
    }
  }
  puts "$pin_name buffers added above the lanes: $added"
  return $added
}
