# ============================================================================
# dqm_shift.sdc : top level constraints, scan shift
# ============================================================================
# Units are ps and fF.

# ============================================================================
# Clocks
# ============================================================================

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 33 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# tx_fclk, one per lane
# In shift each lane forwards scan_clk inverted. The lane's timing view has
# the forwarding arc from clk_port only, so the clocks are defined on the
# ports straight from scan_clk.
for {set lane 0} {$lane < 8} {incr lane} {
  create_generated_clock -name tx_fclk_$lane -source [get_ports scan_clk] \
    -divide_by 1 -invert [get_ports "tx_fclk\[$lane\]"]
  set_clock_uncertainty -setup 33 [get_clocks tx_fclk_$lane]
  set_clock_uncertainty -hold  8  [get_clocks tx_fclk_$lane]
}

# Mode
# test_mode selects scan_clk at both top clock muxes and bypasses the reset
# synchronizers. scan_en selects the scan input of every flop and turns every
# clock gate on.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are held low in shift, where the muxes block them anyway.
set_case_analysis 0 [get_ports {clk_port rx_fclk[*] pclk}]
# The test procedure holds both resets high through shift. With test_mode
# set they reach only the asynchronous pins of the reset synchronizer flops,
# which are kept off the chains, and D inputs that scan_en deselects.
set_case_analysis 1 [get_ports {port_rst_n presetn}]
# Bits 1 to 3, 6 and 14 of each credit word are constant by its format (the
# interface specification, section 5.1), and the lane views give them no arc.
set_case_analysis 0 [get_pins {u_lane*/tx_credit[1] u_lane*/tx_credit[2] u_lane*/tx_credit[3]
                               u_lane*/tx_credit[6] u_lane*/tx_credit[14]}]

# ============================================================================
# Port environment and derates
# ============================================================================
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Ports
# ============================================================================
# The tester drives every input between 0 and 4 ns after the scan_clk edge
# and strobes every output 6 ns after it. An output therefore has to be valid
# 4 ns before the next edge and may change from 4 ns before the edge that
# launched it, which is the -min of 4 ns.
source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival scan_clk]

set shift_inputs [get_ports {
  rx_data[*] rx_ctl[*] flit_ready lnk_crd_req[*] lnk_crd_rsp[*] lnk_crd_dat[*]
  psel penable pwrite paddr[*] pwdata[*] scan_in[*]
}]
set_input_delay {*}$shift_clock -max 4000 $shift_inputs
set_input_delay {*}$shift_clock -min 0    $shift_inputs

set shift_outputs [get_ports {
  tx_credit[*] flit_data[*] flit_fmt[*] flit_valid lnk_init
  prdata[*] pready pslverr scan_out[*]
}]
set_output_delay {*}$shift_clock -max 4000 $shift_outputs
set_output_delay {*}$shift_clock -min 4000 $shift_outputs

# ============================================================================
# Scan flops
# ============================================================================
# Every flop of the top but the four reset synchronizer flops is an SDFH
# scan flop on a chain, the handshake synchronizers included, and its SE is
# scan_en. scan_en high deselects D inside the cell, but the library times D
# against the clock whatever SE holds, so the D pins of these flops are cut
# and nothing else. SI, the lockup latches, the macros and the ports keep
# every check. The scan shift check finds every scan flop on a chain and
# shifts every chain with scan_en high.
# The synthesized netlist holds no scan flop yet, so the exception is made
# only where scan flops exist.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops] > 0} {
  # D of every scan flop, deselected by scan_en in shift
  set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
}
