# ============================================================================
# engine_repair.tcl : global route and timing repair of the ECO nets
# ============================================================================

source flow/eco/engine_settings.tcl

read_db $eco_dir/scan.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/engine/corners.tcl

# ----------------------------------------------------------------------------
# What the ECO may change
# ----------------------------------------------------------------------------
# Every net of the frozen layout outside the change is dont_touch, so that
# repair buffers only the changed nets. Cells stay free, because a buffer
# can go in only before a pin of a free cell. A frozen cell that repair
# gives another footprint is set back to its own master afterwards; a swap
# to another threshold flavour of the same cell keeps its place and pins,
# and stays.
set new_set [dict create]
foreach line [read_list $new_cells_file] {
    dict set new_set [plain_name [lindex $line 0]] 1
}
set changed {}
foreach name [lsort -unique [read_lists $changed_nets_file $scan_nets_file]] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend changed $net
    }
}
set changed_set [dict create]
foreach net $changed {
    dict set changed_set [$net getName] 1
}

set frozen_masters [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $new_set [plain_name [$inst getName]]]} {
        dict set frozen_masters [$inst getName] [$inst getMaster]
    }
}

proc hold_frozen_nets {flag} {
    global block changed_set
    set nets 0
    foreach net [$block getNets] {
        if {![dict exists $changed_set [$net getName]]} {
            $net setDoNotTouch $flag
            incr nets
        }
    }
    return $nets
}

proc restore_frozen_masters {} {
    global block frozen_masters
    set restored 0
    dict for {name master} $frozen_masters {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getMaster] eq $master} {
            continue
        }
        set same_cell [string equal [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}] \
                                    [regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {}]]
        if {!$same_cell} {
            $inst swapMaster $master
            incr restored
        }
    }
    return $restored
}

# The inputs that the change rewired, for the reports
set sink_pins {}
foreach line [read_list $eco_dir/patch.txt] {
    if {[lindex $line 0] eq "sink"} {
        lappend sink_pins [get_pins "[database_name [lindex $line 1]]/[lindex $line 2]"]
    }
}

proc report_sinks {file} {
    global sink_pins
    set groups [dict create]
    foreach pin $sink_pins {
        set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
        regsub {\\?\[[0-9]+\\?\]\$.*$|\$.*$} [get_full_name $pin] {} group
        set slack [sta::time_sta_ui [$path slack]]
        if {![dict exists $groups $group] || $slack < [dict get $groups $group]} {
            dict set groups $group $slack
        }
    }
    set channel [open $file w]
    dict for {group slack} $groups {
        puts $channel [format "%-56s %8.1f ps" $group $slack]
    }
    close $channel
    report_checks -to $sink_pins -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
        -digits 1 >> $file
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The changed nets lose their wires, which no longer match their pins. The
# router's incremental mode needs a global route in the same session, so
# every net is routed globally again with the engine's settings; the
# detailed router keeps the wires of the nets that were not touched. Pin
# access is left to the detailed router, which computes it again anyway.
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $report_dir/global_route_congestion.rpt

estimate_parasitics -global_routing
report_engine_slack "ECO global route, before repair"
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/paths_before_repair.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 >> $report_dir/paths_before_repair.rpt
report_sinks $report_dir/sinks_before_repair.rpt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
}

puts "Frozen nets held: [hold_frozen_nets 1]"
global_route -start_incremental
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
puts "Frozen cells set back after repair_design: [restore_frozen_masters]"
# A second round works on what the first round's set-back sizes left.
foreach round {1 2} {
    repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    puts "Frozen cells set back after setup repair, round $round: [restore_frozen_masters]"
}

# The frozen endpoints met hold in the closed engine, but the estimate at
# global route reads some of them up to 19 ps short, on nets that the ECO
# may not touch, and the repair stalls on them. They are left out, so that
# hold is repaired at the inputs that the change drives. The new write data
# lost the frozen path's buffers, and routed it missed hold at FF by 1.8 ps
# with a margin of 6 ps (run X3), so the margin here is 15 ps.
set sink_names [dict create]
foreach pin $sink_pins {
    dict set sink_names [get_full_name $pin] 1
}
set eco_hold_margin 15
set frozen_endpoints {}
foreach corner {ss ff} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $eco_hold_margin \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set endpoint [get_property $path_end endpoint]
        if {![dict exists $sink_names [get_full_name $endpoint]]} {
            lappend frozen_endpoints $endpoint
        }
    }
}
puts "Frozen endpoints left out of hold repair: [llength $frozen_endpoints]"
if {[llength $frozen_endpoints] > 0} {
    set_false_path -hold -to $frozen_endpoints
}
repair_engine_hold $eco_hold_margin
if {[llength $frozen_endpoints] > 0} {
    unset_path_exceptions -hold -to $frozen_endpoints
}
puts "Frozen cells set back after hold repair: [restore_frozen_masters]"

# Repair cells are new cells too; the frozen layout stays locked while
# they are legalized.
set repair_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        lappend repair_cells $inst
        dict set new_set [plain_name [$inst getName]] 1
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_set [plain_name [$inst getName]]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_engine_slack "ECO global route, after repair"
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/paths_after_repair.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 >> $report_dir/paths_after_repair.rpt
report_sinks $report_dir/sinks_after_repair.rpt
foreach corner {ss ff} {
    set path [lindex [find_timing_paths -to $sink_pins -path_delay min -corner $corner -group_path_count 1] 0]
    puts [format "Changed inputs, hold at %s: %.1f ps" $corner [sta::time_sta_ui [$path slack]]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# ----------------------------------------------------------------------------
# Lists and database
# ----------------------------------------------------------------------------
set repair_lines {}
set repair_nets  {}
foreach inst $repair_cells {
    lappend repair_lines [list [plain_name [$inst getName]] [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend repair_nets [[$iterm getNet] getName]
        }
    }
}
write_list $repair_cells_file $repair_lines
write_list $repair_nets_file [lsort -unique $repair_nets]

hold_frozen_nets 0
write_db $eco_dir/global_route.odb
write_eco_status repair [format "repair cells %d  WNS %.1f ps  hold ss %.1f ff %.1f ps" [llength $repair_cells] \
    [engine_slack ss max] [engine_slack ss min] [engine_slack ff min]]
