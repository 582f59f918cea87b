# ============================================================================
# cts.tcl : clock tree and post-tree timing repair of the cluster
# ============================================================================

source flow/cluster/settings.tcl

read_db $build_dir/placed.odb
set cluster_corners {SS}
source flow/cluster/timing.tcl
source flow/cluster/summary.tcl
source flow/cluster/balance.tcl

# The platform's clock wire is 51 ohm/um. The tree is routed on M5 and M6
# alone, which have about 19 and 12.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing
set_wire_rc -clock -layers $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The engines' clk pins take the longest clock tree path of their view as
# insertion delay, so the tree reaches them early by that amount.
clock_tree_synthesis \
    -root_buf                 $clock_root_buffer \
    -buf_list                 $clock_buffers \
    -sink_clustering_enable \
    -repair_clock_nets

set_propagated_clock [all_clocks]

# Spare flops of release 1.2 join the nearest leaf once the tree is built,
# as release 1.1's do after routing (flow/spare/spares.tcl), which may be a
# gated leaf. They take their dont_touch mark after the clock nets' repair
# below, which buffers before them.
source flow/spare/leaves.tcl
set spare_leaves [leaf_nets [ord::get_db_block]]
set spare_flops  {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        set clock_pin [$inst findITerm CLK]
        if {[$clock_pin getNet] eq "NULL"} {
            lassign [$clock_pin getAvgXY] found pin_x pin_y
            lassign [nearest_leaf $spare_leaves $pin_x $pin_y] leaf gap
            if {$leaf eq ""} {
                error "no clock leaf found for [$inst getName]"
            }
            $clock_pin connect [[ord::get_db_block] findNet $leaf]
            puts [format "%s/CLK joins %s, %.2f um from its nearest register" [$inst getName] $leaf \
                [expr {$gap / double([[ord::get_db_block] getDefUnits])}]]
        }
        lappend spare_flops $inst
    }
}

# The builder's trunk nets in the spine ran up to 165 um, and extraction
# clocked their far registers up to 60 ps later than the estimate, which
# cost 14 ps of hold at FF. Long clock nets are split before the trims.
repair_clock_nets -max_wire_length $clock_wire_max
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $spare_flops {
    $inst setDoNotTouch 1
}
estimate_parasitics -placement

# The constraints are read again as sign-off reads them, which gives every
# port delay its reference register.
set ::clock_tree_built 1
read_cluster_sdc
report_clock_tree

# ----------------------------------------------------------------------------
# Arrival trims
# ----------------------------------------------------------------------------
balance_gated_branches $delay_buffer $delay_step
balance_gated_branches $delay_buffer $delay_step
foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
    delay_engine_clock $engine $delay_buffer $delay_step
}
isolate_trunk_registers $delay_buffer
detailed_placement
estimate_parasitics -placement
report_clock_tree
report_stage_slack "clock tree"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# This session holds SS alone, where every clock's latency is right. Hold
# at FF follows in sessions of their own (hold.tcl).
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells */$hold_cells]
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_tree
report_stage_slack "repair"
write_status cts "clock tree and SS repair"

write_db $build_dir/clock_tree.odb
