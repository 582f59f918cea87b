# ============================================================================
# cluster_view_shift.sdc : cluster clock for writing its shift-mode view
# ============================================================================

# No driving cell, uncertainty, derate or port delay is set, as in the
# functional view, because the chip applies its own to every arc.
create_clock -name clk -period 10000 [get_ports clk]

# No generated clock, as in the shift SDC. test_mode holds the divider's
# gate open, so the AXI registers take their arcs from clk.

# Shift mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The resets are held high, as the shift SDC holds them for the whole shift,
# so the view gives them no arc. With the synchronizers bypassed, a free
# reset would carry arcs straight to the registers that it resets.
set_case_analysis 1 [get_ports {rst_n axi_rst_n}]
