# ============================================================================
# engine_view.sdc : engine clock for writing its timing view
# ============================================================================

# The view carries no driving cell, uncertainty or derate, because the top
# applies its own to every arc of the engine. A driving cell on clk would
# otherwise be counted into each arc. The writer leaves derates out of the
# setup and hold arcs in any case, which the top's flow allows for at the
# engine's clk pins. scan_en and test_mode stay free, so that the view has
# their arcs for the shift mode too.
create_clock -name clk -period 1250 [get_ports clk]
