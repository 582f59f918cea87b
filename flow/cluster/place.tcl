# ============================================================================
# place.tcl : timing-driven placement and repair of the cluster
# ============================================================================

source flow/cluster/settings.tcl

read_db $build_dir/pdn.odb
source flow/cluster/timing.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
write_db $build_dir/global_place.odb

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/cluster/scan_stitch.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# Ports are buffered once the chains are stitched, so that the scan pins get
# their buffers too.
buffer_ports -inputs -outputs
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
repair_design
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement

# Timing repair removes buffers from the scan enable tree, whose slew is
# then repaired once more.
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Release 1.2 puts the top's spare islands into the placed rows here, so that
# the tree builder takes the spare flops among its sinks.
if {[info exists ::env(CLUSTER_SPARES)] && $::env(CLUSTER_SPARES)} {
    source flow/spare/spares.tcl
}

report_worst_slack -max
report_tns
write_db $build_dir/placed.odb
