# ============================================================================
# scan_stitch.tcl : lane scan chain stitched by location
# ============================================================================

source [file join [file dirname [info script]] .. common scan.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Each tree starts at the scan clock mux behind its clock port. In shift both
# muxes pass scan_clk, but each tree keeps its own insertion delay.
lassign [clock_roots $block {clk_port rx_fclk}] roots root_nets

# ----------------------------------------------------------------------------
# Scan flops by tree
# ----------------------------------------------------------------------------
# Flops with an asynchronous reset have no scan twin and stay off the chain.
lassign [scan_flops_by_tree $block $roots {clk_port rx_fclk}] members async

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# scan_in and scan_out stand together at the north-east corner. The chain
# runs south through the rx_fclk flops, which sit in the southern part of the
# lane, in strips of three rows, passes the lockup latch, and climbs back
# north through the clk_port flops. It ends on clk_port, because scan_out is
# timed on clk_port in functional mode and an rx_fclk flop there would be a
# crossing.
set strip 1.62
lassign [serpentine [dict get $members rx_fclk] $strip 1 1] receive_order receive_westward
lassign [serpentine [dict get $members clk_port] $strip 0 [expr {!$receive_westward}]] port_order port_westward

# The flop ahead of the lockup latch and the last flop before scan_out see a
# pin that no scan mux blocks, so neither may be a synchronizer's first
# stage. Such a flop trades places with its neighbour.
set receive_order [keep_sync_off_end $receive_order]
set port_order    [keep_sync_off_end $port_order]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# SDFH has QN only, so every flop inverts the chain. The lockup latch
# inverts nothing and adds no cycle.
set scan_in_net [[$block findBTerm scan_in] getNet]
if {$scan_in_net eq "NULL"} {
  set scan_in_net [odb::dbNet_create $block scan_in]
  [$block findBTerm scan_in] connect $scan_in_net
}

# scan_in buffer
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set scan_in_pin   [$block findBTerm scan_in]
lassign [$scan_in_pin getFirstPinLocation] found pin_x pin_y
set scan_in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer]
place_near $scan_in_buffer $pin_x [expr {$pin_y - 4 * [$buffer_master getHeight]}]
[$scan_in_buffer findITerm A] connect $scan_in_net
set chain_net [odb::dbNet_create $block scan_in_buffered]
[$scan_in_buffer findITerm Y] connect $chain_net

set chain_net [thread $block $chain_net $receive_order]

# Lockup latch
# DLL is open while its clock is low, so it holds the last rx_fclk bit for
# the half period after the rising edge, whichever tree reaches scan_clk
# later in shift.
lassign [[lindex $receive_order end 1] getLocation] latch_x latch_y
set chain_net [lockup_latch $block scan_lockup $latch_x $latch_y [dict get $root_nets rx_fclk] $chain_net]

set chain_net [thread $block $chain_net $port_order]

# scan_out buffer
# The RTL ties scan_out low. The tie cell goes and a buffer drives the port
# from the last flop.
set scan_out_pin [$block findBTerm scan_out]
set tied_net     [$scan_out_pin getNet]
if {$tied_net ne "NULL"} {
  foreach iterm [$tied_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan_stitch.tcl: scan_out is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  $scan_out_pin disconnect
  odb::dbNet_destroy $tied_net
}
set scan_out_net [odb::dbNet_create $block scan_out]
$scan_out_pin connect $scan_out_net

lassign [$scan_out_pin getFirstPinLocation] found pin_x pin_y
set scan_out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer]
place_near $scan_out_buffer [expr {$pin_x - 2 * [$buffer_master getWidth]}] \
  [expr {$pin_y - 4 * [$buffer_master getHeight]}]
[$scan_out_buffer findITerm A] connect $chain_net
[$scan_out_buffer findITerm Y] connect $scan_out_net

# New cells join the supply nets.
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set length [expr {[llength $port_order] + [llength $receive_order]}]
set wire   0.0
set last   {}
foreach flop [concat $receive_order $port_order] {
  lassign $flop name inst x y
  if {[llength $last]} {
    set wire [expr {$wire + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
  }
  set last [list $x $y]
}
set lines [list \
  [format "rx_fclk flops           %6d  %s to %s" [llength $receive_order] \
    [lindex $receive_order 0 0] [lindex $receive_order end 0]] \
  "lockup latch            scan_lockup (DLLx1), clocked by the rx_fclk tree" \
  [format "clk_port flops          %6d  %s to %s" [llength $port_order] \
    [lindex $port_order 0 0] [lindex $port_order end 0]] \
  [format "chain length            %6d  flops, scan_in to scan_out" $length] \
  [format "inversions              %6d  scan_out is scan_in %s after %d shift cycles" $length \
    [expr {$length % 2 ? "inverted" : "as sent"}] $length] \
  [format "left out                %6d  flops with asynchronous reset" $async] \
  [format "chain wire estimate     %6.0f  um from flop to flop" $wire]]
write_scan_report $lines
