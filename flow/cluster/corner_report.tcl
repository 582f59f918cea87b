# ============================================================================
# corner_report.tcl : functional-mode timing of a cluster stage at one corner
# ============================================================================
#
# REPORT_DB=final REPORT_CORNER=FF openroad -exit -no_init flow/cluster/corner_report.tcl

source flow/cluster/settings.tcl

set stage $::env(REPORT_DB)
read_db $build_dir/$stage.odb

# Functional mode as signed off, with the test inputs held at 0 and one
# corner loaded, so that axi_clk takes that corner's latency.
set cluster_corners   [list $::env(REPORT_CORNER)]
set cluster_scan_free 0
set ::clock_tree_built 1
source flow/cluster/timing.tcl
source flow/cluster/summary.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A routed database is extracted with the platform's rules, as sign-off
# does. Earlier stages take the global route or the placement estimate.
set clock_net [[ord::get_db_block] findNet clk]
set_wire_rc -clock -layers $clock_layers
if {[$clock_net getWire] ne "NULL"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extracted"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global route"
} else {
    estimate_parasitics -placement
    set parasitics "placement"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
puts "Stage $stage, corner $cluster_corners, $parasitics parasitics, functional mode"
report_clock_tree
report_stage_slack "$stage at $cluster_corners"
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1
write_status "$stage/$cluster_corners" "functional mode, $parasitics"
