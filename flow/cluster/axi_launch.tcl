# ============================================================================
# axi_launch.tcl : launch of the AXI port delays on a trial tree
# ============================================================================

source flow/cluster/settings.tcl

read_db $build_dir/placed.odb
set cluster_scan_free 0
source flow/cluster/timing.tcl

# ----------------------------------------------------------------------------
# Trial clock tree
# ----------------------------------------------------------------------------
# The placed database has no tree, so every clock arrival is ideal. A tree
# is built in this session only, and never saved, to show where the port
# delays count from once clocks are propagated.
# The engines' insertion delay is left out of the balance, which would
# otherwise put long delay chains ahead of the top's own clock gates.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
    -sink_clustering_enable -no_insertion_delay
estimate_parasitics -placement

# The constraints are read again as the sign-off reads them after the tree,
# which gives every port delay its reference register.
set ::clock_tree_built 1
read_sdc constraints/spgemm_cluster.func.sdc

# ----------------------------------------------------------------------------
# Launch at the AXI inputs
# ----------------------------------------------------------------------------
foreach clock {clk axi_clk} {
    puts [format "Mean register arrival of %-8s %7.1f ps" $clock [mean_clock_arrival $clock]]
}
# The launch of an input delay is the late arrival at its reference
# register, whose early and late arrivals lie either side of the mean.
foreach {key pin} [array get ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    set vertex [lindex [$pin vertices] 0]
    set early  [tcl::mathfunc::min {*}[dict values [::clock_arrival::edges $vertex rise min]]]
    set late   [tcl::mathfunc::max {*}[dict values [::clock_arrival::edges $vertex rise max]]]
    puts [format "Reference register of %-8s %s: early %7.1f ps, late %7.1f ps, midway %7.1f ps" $clock $label \
        [sta::time_sta_ui $early] [sta::time_sta_ui $late] [sta::time_sta_ui [expr {($early + $late) / 2}]]]
}
report_clock_latency -clock axi_clk -digits 1
report_checks -path_delay max -from [get_ports s_axi_awvalid] -format full -fields {input_pin} -digits 1
report_checks -path_delay max -from [get_ports in_valid]      -format full -fields {input_pin} -digits 1
