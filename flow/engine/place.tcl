# ============================================================================
# place.tcl : electrical and timing repair and legal placement of the engine
# ============================================================================

source flow/engine/settings.tcl

read_db $build_dir/global_place.odb
source flow/engine/timing.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# Ports are buffered once the chains are stitched, so that the scan pins get
# their buffers too.
buffer_ports -inputs -outputs
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Release 1.2 puts its spare islands into the placed rows here, so that the
# tree builder takes the spare flops among its sinks.
if {$engine_spares} {
    source flow/spare/spares.tcl
}

global_connect

write_db $build_dir/placed.odb
