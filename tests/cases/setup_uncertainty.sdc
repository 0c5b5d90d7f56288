# ============================================================================
# setup_uncertainty.sdc : setup margin no clk_port path can meet
# ============================================================================
# Read after the functional constraints, so that the flat timing check sees
# every clk_port register to register path fail setup.

set_clock_uncertainty -setup 1111 [all_clocks]
