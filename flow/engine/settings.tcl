# ============================================================================
# settings.tcl : stage settings of the engine flow
# ============================================================================

set build_dir     [expr {[info exists ::env(ENGINE_BUILD)] ? $::env(ENGINE_BUILD) : "build/engine"}]
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set thread_count  4

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Utilization counts standard cells after scan replacement over the core
# less the macros. The margins put the core on the site grid and the rows
# on the M2 track pattern.
set target_utilization    0.56
set utilization_tolerance 0.01
set placed_utilization_limit 0.65
set aspect_ratio          1.4
set core_margin_x         0.432
set core_margin_y         0.540
set site_width            0.054
set row_height            0.270

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Macro origins sit on the site grid in x and on the M4 pitch in y, which
# puts every macro pin on an M4 track.
set macro_step_x          0.054
set macro_step_y          0.048
set macro_halo            1.080
set value_pin_keepout     10.0
set value_gap             2.400
set accumulator_keepout   8.0

# Orientations in R0. Every macro has its pins on its LEF's west edge, so
# MY turns them east.
set macro_orientation [dict create \
    fakeram7_64x256   MY \
    fakeram7_64x21    MY \
    fakeregfile_64x64 MY]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layers            {M4 M6}
set clock_window          0.05
set port_band_width       8.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set supply_pin_layer      M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density         0.66

# Release 1.2 places its spare islands at the end of placement and swaps
# SLVT cells with slack to spare to LVT after routing.
set engine_spares      [expr {[info exists ::env(ENGINE_SPARES)] ? $::env(ENGINE_SPARES) : 0}]
# The database that finish.tcl starts from: routed, or routed_hold after the
# hold buffers of hold_eco.tcl.
set engine_finish_from [expr {[info exists ::env(ENGINE_FINISH_FROM)] ? $::env(ENGINE_FINISH_FROM) : "routed"}]
set engine_vt_recovery [expr {[info exists ::env(ENGINE_VT_RECOVERY)] ? $::env(ENGINE_VT_RECOVERY) : 0}]
set tap_distance          25

# A lane's offset register fed 210 loads, and the placer's repair gave one
# buffer 111 of them, whose routed wire missed slew (run E7). Repair keeps
# nets under this fanout, and after global route under 80% of the slew and
# capacitance limits, since detailed routes came out up to 15% slower.
set max_fanout            32
set repair_margin         20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The builder's own choice allowed clusters 50 um across, and a leaf of six
# a_ring flops spread over 23 x 59 um reached 65.6 ps of slew at SS and
# 60.1 ps at TT (run E7). That slew is the wire's and hardly moves between
# corners, so leaves are kept small and the clock pins are held to 60 ps at
# SS, which is about 55 ps at TT.
set clock_cluster_size     16
set clock_cluster_diameter 20
set clock_slew_target      60

# Release 1.2 builds the tree by plan (clock_plan.tcl), release 1.0 stock.
set clock_plan [expr {[info exists ::env(ENGINE_CLOCK_PLAN)] ? $::env(ENGINE_CLOCK_PLAN) : "stock"}]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_routing_layer     M2
set max_routing_layer     M6
set min_clock_layer       M4
