# ============================================================================
# global_route.tcl : global route and timing repair of the engine
# ============================================================================

source flow/engine/settings.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
source flow/engine/corners.tcl

set report_dir $build_dir/reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The router stops with an error on any overflow left after its congestion
# iterations, which keeps a congested database away from detailed routing.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
pin_access
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $report_dir/global_route_congestion.rpt

estimate_parasitics -global_routing
report_engine_slack "Global route, before repair"
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/global_route_paths_before_repair.rpt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_engine_hold $engine_hold_margin $engine_input_hold_margin
repair_timing -setup -repair_tns 100 -skip_buffer_removal

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_engine_slack "Global route, after repair"
report_clock_arrivals $report_dir/global_route_clock.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/global_route_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 \
    >> $report_dir/global_route_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/global_route_electrical.rpt

global_connect

# ----------------------------------------------------------------------------
# Electrical gate
# ----------------------------------------------------------------------------
# Detailed routes come out longer than these estimates, so a net already
# over a slew, capacitance or fanout limit here, clock pins included, stops
# the stage. Its database is kept aside for inspection.
set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
                             [sta::max_fanout_violation_count]}]
if {$electrical_misses > 0} {
    write_db $build_dir/global_route_rejected.odb
    error "$electrical_misses slew, capacitance or fanout misses after repair, see global_route_electrical.rpt"
}

write_db $build_dir/global_route.odb
write_engine_status global_route "overflow 0"
