# ============================================================================
# hold.tcl : hold repair of the cluster at named corners
# ============================================================================

source flow/cluster/settings.tcl

set input  $::env(HOLD_INPUT)
set output $::env(HOLD_OUTPUT)
read_db $build_dir/$input.odb
set cluster_corners $::env(HOLD_CORNERS)
set cluster_mode    [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "func"}]
set ::clock_tree_built 1
source flow/cluster/timing.tcl
source flow/cluster/summary.tcl

# With both corners loaded, axi_clk takes the slow latency up to its gate
# at FF as well. Its hold is left to the FF session that follows, which
# sees the true latency, and this session repairs the rest against setup
# at SS.
if {$cluster_mode eq "func" && [llength $cluster_corners] > 1} {
    set_false_path -hold -from [get_clocks axi_clk]
    set_false_path -hold -to   [get_clocks axi_clk]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing
set_wire_rc -clock -layers $clock_layers
set routed     [grt::have_routes]
set parasitics [expr {$routed ? "-global_routing" : "-placement"}]
estimate_parasitics $parasitics
report_stage_slack "$input at [join $cluster_corners /], $cluster_mode mode"

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
if {$routed} {
    global_route -start_incremental
}
# The kit's delay cells are barred with every *xp* cell, and they are freed
# for hold alone, where one does the work of two or three BUFx2.
unset_dont_use [get_lib_cells */$hold_cells]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
if {$routed} {
    global_route -end_incremental -congestion_report_file $build_dir/${output}_congestion.rpt
}
check_placement -verbose
global_connect
estimate_parasitics $parasitics

report_clock_tree
report_stage_slack "hold repair at [join $cluster_corners /], $cluster_mode mode"
write_status $output "hold at [join $cluster_corners /], $cluster_mode mode"
write_db $build_dir/$output.odb
