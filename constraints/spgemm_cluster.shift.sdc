# ============================================================================
# spgemm_cluster.shift.sdc : scan shift mode constraints of the cluster
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
# test_mode holds the divider's gate open, so the AXI registers shift on
# clk itself and no generated clock is declared.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------
# Shift mode selects every flop's scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test mode on, which opens the divider's gate and
# bypasses both reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# The test procedure holds both resets high for the whole shift, so with
# the synchronizers bypassed no reset edge reaches a flop while chains shift.
set_case_analysis 1 [get_ports {rst_n axi_rst_n}]

# ----------------------------------------------------------------------------
# Tester ports (clk)
# ----------------------------------------------------------------------------
# The tester drives and samples every port with 4.0 ns of the 10 ns period.
# The resets are held static and take the same budget.
set outside [at_mean_arrival clk]
set inputs  [all_inputs -no_clocks]

set_input_delay  {*}$outside -max 4000 $inputs
set_input_delay  {*}$outside -min    0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min    0 [all_outputs]
