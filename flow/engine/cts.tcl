# ============================================================================
# cts.tcl : clock tree and timing repair of the engine
# ============================================================================

source flow/engine/settings.tcl

read_db $build_dir/placed.odb
source flow/engine/corners.tcl

set block [ord::get_db_block]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which can clock them
# well ahead of the flops that drive them. Their clock pins are taken off the
# clock net here and hung on the register tree after it is built.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clock_pins $iterm
    }
}
foreach iterm $macro_clock_pins {
    $iterm disconnect
}
puts "Macro clock pins: [llength $macro_clock_pins] taken off [$clock_net getName]"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# SLVT buffers shorten the insertion delay, and with it the on-chip
# variation that the port paths carry against the mean arrival. With both
# corners loaded the builder finds no master for its dummy load cell
# (CTS-0118), so the tree is balanced without dummy loads. Release 1.2
# builds its tree by the plan in clock_plan.tcl.
if {$clock_plan eq "sized"} {
    source flow/engine/clock_plan.tcl
} else {
    repair_clock_inverters
    clock_tree_synthesis \
        -root_buf                     BUFx12_ASAP7_75t_SL \
        -buf_list                     BUFx12_ASAP7_75t_SL \
        -sink_clustering_enable \
        -sink_clustering_size         $clock_cluster_size \
        -sink_clustering_max_diameter $clock_cluster_diameter \
        -dont_use_dummy_load \
        -repair_clock_nets
    set_propagated_clock [all_clocks]
}

# Spare flops of release 1.2 are sinks of the tree and take their
# dont_touch mark once it is built.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

# ----------------------------------------------------------------------------
# Macros on the register tree
# ----------------------------------------------------------------------------
# Each macro takes the ungated leaf whose nearest register is closest to its
# clock pin, which is a register in the band at its pin edge. A macro clock
# pin loads as much as fifty flops, so it gets a buffer of its own beside
# the leaf buffer. Driven from the same net as the leaf buffer, that buffer
# clocked the macros 23 ps after the mean register arrival at the slow
# corner, so it is driven from one level further up.
set leaf_nets [dict create]
dict for {pin entry} [clock_sinks $clock_net] {
    lassign $entry group net x y
    if {$group eq "ungated"} {
        dict lappend leaf_nets $net [list $x $y]
    }
}

set macro_pins [dict create]
foreach iterm $macro_clock_pins {
    dict lappend macro_pins [$iterm getInst] $iterm
}

set index 0
dict for {macro pins} $macro_pins {
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set best_net  ""
    set best_span 0
    dict for {net places} $leaf_nets {
        foreach place $places {
            lassign $place x y
            set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best_net eq "" || $span < $best_span} {
                set best_net  $net
                set best_span $span
            }
        }
    }

    set leaf_buffer [[$best_net getFirstOutput] getInst]
    set parent_net  [[$leaf_buffer findITerm A] getNet]
    set upper_pin   [$parent_net getFirstOutput]
    if {$upper_pin ne "NULL"} {
        set parent_net [[[$upper_pin getInst] findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$index]
    set net    [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $buffer setLocation {*}[$leaf_buffer getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "Macro clock %-40s from %-28s beside %-28s register %.1f um away" \
        [$macro getName] [$parent_net getName] [$leaf_buffer getName] \
        [expr {$best_span / double([$block getDefUnits])}]]
    incr index
}

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# The port delays take the register nearest the mean arrival as their
# reference pin once the tree exists.
set ::clock_tree_built 1
read_engine_sdc
estimate_parasitics -placement

report_clock_arrivals $build_dir/reports/cts_clock_before_repair.rpt
report_engine_slack "Tree built, before repair"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold between registers carries a margin for flat timing at the top, which
# reads hold inside the engine a few picoseconds worse than the engine
# alone. The last pass may resize but keeps the hold buffers.
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_engine_hold $engine_hold_margin $engine_input_hold_margin
repair_timing -setup -repair_tns 100 -skip_buffer_removal
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_arrivals $build_dir/reports/cts_clock.rpt
report_engine_slack "Tree built, after repair"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > $build_dir/reports/cts_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 \
    >> $build_dir/reports/cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build_dir/reports/cts_electrical.rpt

global_connect
write_db $build_dir/cts.odb
write_engine_status cts ""
