# ============================================================================
# route.tcl : detailed route of the cluster
# ============================================================================

source flow/cluster/settings.tcl

read_db $build_dir/global_route.odb
set cluster_corners {SS}
set ::clock_tree_built 1
source flow/cluster/timing.tcl
source flow/cluster/summary.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $thread_count}]
detailed_route \
    -output_drc           $build_dir/route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose              1

# The router's own count of remaining markers
set violations 0
if {[file exists $build_dir/route_drc.rpt]} {
    set channel [open $build_dir/route_drc.rpt r]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts "Router violations: $violations"

check_antennas
report_design_area

# ----------------------------------------------------------------------------
# Timing on routed wires
# ----------------------------------------------------------------------------
# The global route's estimate stands until the final stage extracts the
# routed wires.
set_wire_rc -clock -layers $clock_layers
estimate_parasitics -global_routing
report_clock_tree
report_stage_slack "detailed route"

write_status route "router violations $violations"
write_db $build_dir/route.odb
