# ============================================================================
# clock_cells.tcl : clock cells to SLVT, scan clock port buffer
# ============================================================================

source [file join [file dirname [info script]] .. common clock_cells.tcl]

set block [ord::get_db_block]

# Clock cells to SLVT
clock_cells_to_slvt $block {clk_port rx_fclk scan_clk}

# Clock port buffers
# buffer_ports leaves out clock ports and inputs under case analysis, and the
# functional constraints hold scan_clk at 0. scan_clk meets both clock muxes,
# and rx_fclk meets the copies of its mux that gate_tree.tcl adds, so each
# gets a buffer by hand, 1 um inside its pin.
set dbu [$block getDbUnitsPerMicron]
foreach port {scan_clk rx_fclk} {
  set pin      [[$block findBTerm $port] getBBox]
  set buffer_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set buffer_y [expr {[$pin yMin] > 0 ? [$pin yMin] / double($dbu) - 1.0 : [$pin yMax] / double($dbu) + 1.0}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net $port \
    -location [list $buffer_x $buffer_y] -buffer_name ${port}_buffer -net_name ${port}_buffered
  puts [format "Clock cells: %s buffered at (%.2f, %.2f)" $port $buffer_x $buffer_y]
}
