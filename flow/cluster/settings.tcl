# ============================================================================
# settings.tcl : stage settings of the cluster flow
# ============================================================================

set build_dir     [expr {[info exists ::env(CLUSTER_BUILD)] ? $::env(CLUSTER_BUILD) : "build/cluster"}]
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set engine_view   $build_dir/engine
set thread_count  4

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline follows from the engine's die. Engine origins sit on a step
# that puts the engine's own M4 and M6 pin tracks on the top's tracks
# (0.048 and 0.064 um pitch), and the die on whole sites and rows.
set site_width        0.054
set row_height        0.270
set core_margin_y     0.540
set engine_step_y     0.192
set spine_width       24.0
set channel_height    6.0
set band_height       12.0
set engine_halo       1.08

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# North and south pins alternate between M5 and M7 over a span twice the
# spine's width, centred on it.
set pin_layers        {M5 M7}
set pin_span          48.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M7 keeps the 10.8 um pitch, since each M7 strap drops a via stack onto
# every rail of the spine. M8 and M9 carry the engines' current to the
# bumps and take half that pitch, so that each bump pad covers three M9
# straps of its rail. Straps over 1 um wide need 1 um between them.
set supply_pin_layer  M9
set strap_pitch       10.8
set upper_pitch       5.4
set upper_width       1.6
set upper_spacing     1.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# At 0.60 the north band beside the ingress pins reached 86% once the
# tree's hold cells were in, and the global route overflowed there.
set place_density     0.45
set tap_distance      25

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_layers      {M5 M6}
set clock_routing     M5-M6
set clock_wire_max    60
set delay_buffer      BUFx4_ASAP7_75t_L
set delay_step        25
set setup_margin      10
set hold_margin       10
set hold_uncertainty  10
set engine_hold_extra 12
set hold_cells        HB*xp67_ASAP7_75t_L
set slew_margin       20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer   M4
set layer_adjustment  0.3
set fill_cells        [concat {*}[lmap flavour {L R SL} {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
