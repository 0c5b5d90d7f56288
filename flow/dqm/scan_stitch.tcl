# ============================================================================
# scan_stitch.tcl : top scan chains through the lanes
# ============================================================================

source [file join [file dirname [info script]] .. common scan.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The top has two trees, each behind a scan clock mux: clk_port and pclk.
# The lanes take clk_port and scan_clk straight from the ports.
lassign [clock_roots $block {clk_port pclk}] roots root_nets root_muxes

# ----------------------------------------------------------------------------
# Scan flops by tree
# ----------------------------------------------------------------------------
# Flops with an asynchronous reset have no scan twin and stay off the chains.
lassign [scan_flops_by_tree $block $roots {clk_port pclk}] members async

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dqm_lane"
      && [regexp {u_lane(\d+)$} [$inst getName] -> index]} {
    dict set lanes $index $inst
  }
}
set chain_count [dict size $lanes]
if {$chain_count != 8} {
  error "scan_stitch.tcl: $chain_count lane partitions found, 8 expected"
}

# ----------------------------------------------------------------------------
# Share of the top's flops
# ----------------------------------------------------------------------------
# The clk_port flops are cut into eight slices from west to east, so chain k
# stays above lane k as far as the strip allows. The pclk flops stand at the
# west end and join chain 0, whose slice is shorter by as many flops.
set port_flops    [lsort -real -index 2 [dict get $members clk_port]]
set apb_flops     [dict get $members pclk]
set total         [expr {[llength $port_flops] + [llength $apb_flops]}]
set share         [expr {double($total) / $chain_count}]

set slices {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {int(round(($chain + 1) * $share)) - [llength $apb_flops]}]
  if {$chain == $chain_count - 1} {
    set end [llength $port_flops]
  }
  lappend slices [lrange $port_flops $start [expr {$end - 1}]]
  set start $end
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Chain k runs from scan_in[k] through lane k's own chain, a lockup latch,
# its slice of the top's flops and a buffer to scan_out[k]. In shift the
# lanes' clk_port trees are clocked from scan_clk at their own pins, while
# the top's tree carries the trunk delay that balances it to the lanes in
# functional mode, so the top captures later than the lanes launch.
#
# Chains 1 to 7 pass into the top through a DHLx1 beside lane k's scan_out.
# The tree stage clocks it from the leaf of the segment's first flop and
# stands it beside that flop. Open while that clock is high, it holds the
# lane's bit through the low phase, so the first flop never takes a bit that
# the lane launched at the same edge, whichever side is up to half a period
# late. A DLLx1 at the packer's root served before, and chain 7 then ran
# from lane 7 up to the root and back, 790 ps of wire after the latch and
# 263 ps short at SS in functional mode (run dqm.signoff_8).
#
# Chain 0 enters the pclk flops through a DLLx1 at the clk_port root, as
# the pclk tree is not balanced to clk_port. DLL is open while its clock
# is low. The tree hooks take every latch clock off the root while the tree
# is built and put it back afterwards.
set strip         1.62
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set high_latch    [[ord::get_db] findMaster DHLx1_ASAP7_75t_R]

set port_mux  [dict get $root_muxes clk_port]
set apb_mux   [dict get $root_muxes pclk]
lassign [$port_mux getLocation] port_mux_x port_mux_y
lassign [$apb_mux getLocation] apb_mux_x apb_mux_y

set report_rows {}
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set lane [dict get $lanes $chain]

  # Lane chain out, onto its lockup latch
  set lane_scan_out [$lane findITerm scan_out]
  set out_net [$lane_scan_out getNet]
  $lane_scan_out disconnect
  set chain_net [odb::dbNet_create $block "scan_lane_$chain"]
  $lane_scan_out connect $chain_net

  if {$chain == 0} {
    set chain_net [lockup_latch $block scan_lockup_$chain $port_mux_x $port_mux_y \
      [dict get $root_nets clk_port] $chain_net]
  } else {
    lassign [$lane_scan_out getAvgXY] found out_x out_y
    set latch [odb::dbInst_create $block $high_latch scan_lockup_$chain]
    place_near $latch $out_x $out_y
    [$latch findITerm CLK] connect [dict get $root_nets clk_port]
    [$latch findITerm D] connect $chain_net
    set chain_net [odb::dbNet_create $block scan_lockup_${chain}_q]
    [$latch findITerm Q] connect $chain_net
  }
  incr lockups
  set top_order {}

  # The pclk flops come first on chain 0. Their tree is not balanced to
  # clk_port, so a second latch on the pclk root closes the segment.
  if {$chain == 0 && [llength $apb_flops]} {
    lassign [serpentine $apb_flops $strip 0 0] apb_order
    set apb_order [keep_sync_off_end $apb_order]
    set chain_net [thread $block $chain_net $apb_order]
    lappend top_order {*}$apb_order

    set chain_net [lockup_latch $block scan_lockup_pclk $apb_mux_x $apb_mux_y \
      [dict get $root_nets pclk] $chain_net]
    incr lockups
  }

  lassign [serpentine [lindex $slices $chain] $strip 0 0] port_order
  set port_order [keep_sync_off_end $port_order]
  set chain_net [thread $block $chain_net $port_order]
  lappend top_order {*}$port_order

  # The net that the lane drove leads to scan_out[k], by way of the port
  # buffer where the placer put one. A buffer from the last flop drives it.
  set last [lindex $top_order end 1]
  lassign [$last getLocation] last_x last_y
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  place_near $out_buffer $last_x $last_y
  [$out_buffer findITerm A] connect $chain_net
  [$out_buffer findITerm Y] connect $out_net

  lappend report_rows [list $chain [llength $top_order] [lindex $top_order 0 0] [lindex $top_order end 0] \
    [expr {$chain == 0 && [llength $apb_flops] ? 2 : 1}]]
}

# New cells join the supply nets.
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# The lane's chain length is read from its netlist, one scan flop each.
set lane_flops 0
if {[info exists ::env(TOP_LANE_NETLIST)] && [file readable $::env(TOP_LANE_NETLIST)]} {
  set netlist [open $::env(TOP_LANE_NETLIST) r]
  set lane_flops [regexp -all -line {^\s*SDFH\w+\s} [read $netlist]]
  close $netlist
}

set lines [list \
  "Chain k: scan_in\[k\], lane k's chain, scan_lockup_k, top flops, scan_out_buffer_k, scan_out\[k\]" \
  "" \
  [format "%-5s  %-10s  %-8s  %10s  %9s  %7s  %7s  %s" \
    chain scan_in lane "lane flops" "top flops" lockups length "scan_out against scan_in"] \
  [string repeat - 96]]
foreach row $report_rows {
  lassign $row chain top_length first last latches
  set length [expr {$lane_flops + $top_length}]
  lappend lines [format "%-5d  %-10s  %-8s  %10d  %9d  %7d  %7d  %s" \
    $chain "scan_in\[$chain\]" "u_lane$chain" $lane_flops $top_length $latches $length \
    [expr {$length % 2 ? "inverted" : "as sent"}]]
}
lappend lines "" "First and last top cell of each chain (lane chain ahead of the first):"
foreach row $report_rows {
  lassign $row chain top_length first last latches
  lappend lines [format "  %d  scan_lockup_%d  %s  ...  %s  scan_out_buffer_%d" \
    $chain $chain [string map {\\ ""} $first] [string map {\\ ""} $last] $chain]
}
lappend lines "" \
  [format "clk_port flops %d, pclk flops %d on chain 0 behind scan_lockup_pclk" \
    [llength $port_flops] [llength $apb_flops]] \
  [format "lockup latches %d (DLLx1 on chain 0 and its pclk segment, DHLx1 on chains 1 to 7), left out %d flops with asynchronous reset" $lockups $async] \
  "Every SDFH inverts (QN) and no latch does. Each chain shifts once per flop."

write_scan_report $lines
