# ============================================================================
# spgemm_engine.func.sdc : functional mode constraints of the engine
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
create_clock -name clk -period 1250 [get_ports clk]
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

# The SRAM and register file views are typical only, so they carry 10%.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x21 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------
# scan_en and test_mode are 0 in functional operation. The flow sets
# engine_scan_free to leave them free, so that shift paths also get hold
# repair at the functional period.
if {![info exists ::engine_scan_free] || !$::engine_scan_free} {
    # Functional mode holds scan shift off.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode holds test mode off.
    set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every input is captured by a pin register and every output is driven by
# one, so the engine keeps 250 ps of the cycle in both orientations and the
# spine gets the rest.
#
# The spine's registers are clocked up to 68 ps (FF) to 91 ps (SS) ahead of
# the engine's mean, so inputs may change 5 ps before it. The engine's hold
# repair covers those 5 ps, and the cluster delays its data for the rest.
# The cluster captures outputs at least 9 ps ahead of the engine's mean, so
# their minimum stays 0.
set outside [at_mean_arrival clk]

# Dispatcher stream and credits
set_input_delay  {*}$outside -max 1000 [get_ports {wr_* res_credit rst_n}]
set_input_delay  {*}$outside -min   -5 [get_ports {wr_* res_credit rst_n}]

# Output stream and status
set_output_delay {*}$outside -max 1000 [get_ports {res_valid res_last res_data* status*}]
set_output_delay {*}$outside -min    0 [get_ports {res_valid res_last res_data* status*}]

# Scan chains
set_input_delay  {*}$outside -max 1000 [get_ports scan_in*]
set_input_delay  {*}$outside -min   -5 [get_ports scan_in*]
set_output_delay {*}$outside -max 1000 [get_ports scan_out*]
set_output_delay {*}$outside -min    0 [get_ports scan_out*]

# Test controls
# scan_en and test_mode are static in functional operation. A delay of 0
# keeps their trees off the functional paths when the flow leaves them free.
set_input_delay  {*}$outside -max    0 [get_ports {scan_en test_mode}]
set_input_delay  {*}$outside -min    0 [get_ports {scan_en test_mode}]
