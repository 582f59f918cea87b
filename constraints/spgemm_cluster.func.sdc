# ============================================================================
# spgemm_cluster.func.sdc : functional mode constraints of the cluster
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Clock axi_clk
# ----------------------------------------------------------------------------
# The divider's clock gate passes one high phase of clk in every two, so
# axi_clk rises on edges 1 and 5 of clk and falls on edge 2. That is a
# 2.5 ns period high for 625 ps, which -divide_by 2 would not describe.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clock_divider.u_axi_clock_gate.u_icg/GCLK]
set_clock_uncertainty -setup 40 [get_clocks axi_clk]
set_clock_uncertainty -hold  10 [get_clocks axi_clk]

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
# The flow sets cluster_scan_free to leave both inputs free, so that shift
# paths also get hold repair at the functional period.
if {![info exists ::cluster_scan_free] || !$::cluster_scan_free} {
    # Functional mode holds scan shift off.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode holds test mode off, which keeps the reset
    # synchronizers in the reset path and the divider under axi_phase.
    set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Ingress (clk)
# ----------------------------------------------------------------------------
set clk_outside [at_mean_arrival clk]

set_input_delay  {*}$clk_outside -max 680 [get_ports {in_valid in_data* in_last}]
set_input_delay  {*}$clk_outside -min   0 [get_ports {in_valid in_data* in_last}]
set_output_delay {*}$clk_outside -max 680 [get_ports in_ready]
set_output_delay {*}$clk_outside -min   0 [get_ports in_ready]

# ----------------------------------------------------------------------------
# Egress (clk)
# ----------------------------------------------------------------------------
set_output_delay {*}$clk_outside -max 625 [get_ports {out_valid out_data* out_last}]
set_output_delay {*}$clk_outside -min   0 [get_ports {out_valid out_data* out_last}]
set_input_delay  {*}$clk_outside -max 625 [get_ports out_ready]
set_input_delay  {*}$clk_outside -min   0 [get_ports out_ready]

# ----------------------------------------------------------------------------
# AXI clock phase (clk)
# ----------------------------------------------------------------------------
set_input_delay  {*}$clk_outside -max 625 [get_ports axi_phase]
set_input_delay  {*}$clk_outside -min   0 [get_ports axi_phase]

# ----------------------------------------------------------------------------
# Scan ports (clk)
# ----------------------------------------------------------------------------
# The chains carry no functional data, but their paths stay timed at the
# functional period with the egress budget.
set_input_delay  {*}$clk_outside -max 625 [get_ports scan_in*]
set_input_delay  {*}$clk_outside -min   0 [get_ports scan_in*]
set_output_delay {*}$clk_outside -max 625 [get_ports scan_out*]
set_output_delay {*}$clk_outside -min   0 [get_ports scan_out*]

# scan_en and test_mode are static in functional operation. A delay of 0
# keeps their trees off the functional paths when the flow leaves them free.
set_input_delay  {*}$clk_outside -max   0 [get_ports {scan_en test_mode}]
set_input_delay  {*}$clk_outside -min   0 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# AXI4-Lite (axi_clk)
# ----------------------------------------------------------------------------
# The fabric launches at the mean arrival of axi_clk at the AXI registers,
# so the reference is one of those registers, not the gate's source latency.
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb* \
                            s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready \
                            s_axi_rvalid s_axi_rdata* s_axi_rresp*}]

set_input_delay  {*}$axi_outside -max 1000 $axi_inputs
set_input_delay  {*}$axi_outside -min    0 $axi_inputs
set_output_delay {*}$axi_outside -max 1000 $axi_outputs
set_output_delay {*}$axi_outside -min    0 $axi_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and axi_rst_n assert asynchronously and are released through two
# synchronizer flops of their own clock, so their paths are bounded to half
# a clk period by set_max_delay and carry no hold check.
set core_reset_pins [get_pins {u_core_reset_sync.u_first/RESETN u_core_reset_sync.u_second/SETN}]
set axi_reset_pins  [get_pins {u_axi_reset_sync.u_first/RESETN  u_axi_reset_sync.u_second/SETN}]

# Core reset bound, asynchronous assertion
set_max_delay 625 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_pins
# Core reset, no hold check on an asynchronous input
set_false_path -hold -from [get_ports rst_n] -to $core_reset_pins

# AXI reset bound, asynchronous assertion
set_max_delay 625 -ignore_clock_latency -from [get_ports axi_rst_n] -to $axi_reset_pins
# AXI reset, no hold check on an asynchronous input
set_false_path -hold -from [get_ports axi_rst_n] -to $axi_reset_pins
