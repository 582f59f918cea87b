# ============================================================================
# congestion.tcl : trial global route of the placed cluster
# ============================================================================

source flow/cluster/settings.tcl

read_db $build_dir/placed.odb

# The route is a probe of the spine's tracks and is never saved. The
# engines obstruct M1 to M6, so the result buses that pass the south
# engines can use M7 over their spine-side edges.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3
global_route -allow_congestion -congestion_report_file $build_dir/congestion.rpt -verbose
