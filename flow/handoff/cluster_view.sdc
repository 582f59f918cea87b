# ============================================================================
# cluster_view.sdc : cluster clock for writing its timing view
# ============================================================================

# As for the engine's view, no driving cell, uncertainty or derate is set,
# because the chip applies its own to every arc.
create_clock -name clk -period 1250 [get_ports clk]

# axi_clk is not declared. The divider's gate passes edges of clk, so the
# AXI ports take their arcs from clk through the gate, and the chip's
# constraints give them the 2.5 ns period. Declared as a generated clock,
# it left the AXI outputs without any arc in the written view.

# The view is of functional mode, so test mode is held off and the divider
# stays under axi_phase. scan_en stays free, so that the chains' arcs are kept.
set_case_analysis 0 [get_ports test_mode]
