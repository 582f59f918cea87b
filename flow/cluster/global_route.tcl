# ============================================================================
# global_route.tcl : global route and repair of the cluster
# ============================================================================

source flow/cluster/settings.tcl

read_db $build_dir/cts.odb
set cluster_corners {SS}
set ::clock_tree_built 1
source flow/cluster/timing.tcl
source flow/cluster/summary.tcl
set_wire_rc -clock -layers $clock_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Signals stay on M2 to M7, and M8 and M9 carry only the grid. The route
# must end without overflow, so congestion is never allowed.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

pin_access
global_route -congestion_report_file $build_dir/global_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_clock_tree
report_stage_slack "global route"

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------
# Moved and added cells are routed again incrementally. Hold at FF follows
# in a session of its own. Slew and capacitance keep a margin, because
# extraction took a long net from an engine's status output 5% over the
# slew limit at a 10% margin.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells */$hold_cells]
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/global_route_repair_congestion.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_clock_tree
report_stage_slack "global route repair"

# ----------------------------------------------------------------------------
# Worst paths and layer use
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 2 -fields {fanout cap slew} -digits 1

write_status global_route "overflow 0, SS repair"
write_db $build_dir/global_route_ss.odb
