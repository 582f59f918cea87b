# ============================================================================
# cluster_eco.tcl : the closed cluster on the ECO engine, and its repair
# ============================================================================

source flow/cluster/settings.tcl

set eco_dir     [expr {[info exists ::env(ECO_CLUSTER_BUILD)] ? $::env(ECO_CLUSTER_BUILD) : "build/eco/cluster"}]
set start_db    [expr {[info exists ::env(ECO_CLUSTER_START)] ? $::env(ECO_CLUSTER_START) : "build/cluster/final.odb"}]
set engine_view [expr {[info exists ::env(ECO_ENGINE_VIEWS)] ? $::env(ECO_ENGINE_VIEWS) : "build/eco/engine/views"}]
file mkdir $eco_dir/reports

# The cluster's own reports and STATUS line go to the ECO folder.
set build_dir $eco_dir
read_db $start_db
set block [ord::get_db_block]

# Functional mode at both corners on the ECO views. The judge reads the
# constraints again once its parasitics are in, as the closing stage does,
# because the port references are picked by clock arrival.
set cluster_corners   {SS FF}
set cluster_scan_free 0
set step [expr {[info exists ::env(ECO_CLUSTER_STEP)] ? $::env(ECO_CLUSTER_STEP) : "judge"}]
set ::clock_tree_built [expr {$step ne "judge"}]
source flow/cluster/timing.tcl
source flow/cluster/summary.tcl
set_wire_rc -clock -layers $clock_layers
# The late change judges status[6]; the flush flag judges status[7] with
# ECO_STATUS_BIT=7.
set status_bit  [expr {[info exists ::env(ECO_STATUS_BIT)] ? $::env(ECO_STATUS_BIT) : 6}]
set status_pins [get_pins u_engine*/status\[$status_bit\]]

# The nets from each status[6] pin to its spine register
set changed [dict create]
foreach pin $status_pins {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set changed [$net getName] $net
}

# Extraction drops the router's patches from the database, so the paths
# are judged in a session of their own (ECO_CLUSTER_STEP=judge), and the
# repair session reads the closed database again and extracts nothing.
set failing_file $eco_dir/status${status_bit}_failing.txt

if {$step eq "repair"} {
    set channel [open $failing_file]
    set failing [split [string trim [read $channel]] \n]
    close $channel
    set failing [lsearch -all -inline -not -exact $failing ""]
    if {![llength $failing]} {
        close [open $eco_dir/changed_nets.txt w]
        file copy -force $start_db $eco_dir/global_route.odb
        puts "Every status\[$status_bit\] path meets timing on the ECO views; the top is unchanged."
        write_status eco "status\[$status_bit\] paths met, no change"
        exit
    }
    puts "status\[$status_bit\] loads to repair: $failing"
}

if {$step eq "judge"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $eco_dir/closed.spef
    foreach corner $cluster_corners {
        read_spef -corner $corner $eco_dir/closed.spef
    }
    set ::clock_tree_built 1
    read_cluster_sdc

    # With SS and FF loaded together, axi_clk takes the slow latency up to
    # its gate at FF as well, which put its registers about 200 ps late and
    # its hold at -164.5 ps (run X6), so its hold is not judged here. The
    # status[6] paths are on clk, and sign-off times axi_clk per corner.
    set_false_path -hold -from [get_clocks axi_clk]
    set_false_path -hold -to   [get_clocks axi_clk]
    report_stage_slack "closed cluster on the ECO engine views"

    # ----------------------------------------------------------------------------
    # Paths from status[6]
    # ----------------------------------------------------------------------------
    # The bit was a constant at the frozen top. Its paths to the spine are the
    # ones the change adds: each must meet setup and hold.
    set report [open $eco_dir/reports/status${status_bit}.rpt w]
    set failing {}
    foreach pin $status_pins {
        foreach corner $cluster_corners {
            foreach side {max min} {
                set paths [find_timing_paths -through $pin -path_delay $side -scenes $corner -group_path_count 1]
                if {![llength $paths]} {
                    error "no $side path through [get_full_name $pin] at $corner"
                }
                set path  [lindex $paths 0]
                set slack [sta::time_sta_ui [$path slack]]
                puts $report [format "%-22s %-3s %-4s %8.1f ps  %s" [get_full_name $pin] $corner $side $slack \
                    [get_full_name [$path pin]]]
                if {$slack < 0} {
                    lappend failing [$path pin]
                }
            }
        }
    }

    # The bit was a constant when the top was repaired, so its nets were never
    # buffered for slew, and the long one from u_engine3 reached 343.6 ps at SS
    # against the library's 320 ps (run X4). A load whose slew comes within the
    # flow's slew margin of that limit is repaired like a failing path.
    set slew_bound [expr {320.0 * (1.0 - $slew_margin / 100.0)}]
    foreach pin $status_pins {
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set slew [get_property $load slew_max]
            puts $report [format "%-22s slew %8.1f ps at %s (bound %.1f ps)" [get_full_name $pin] $slew \
                [get_full_name $load] $slew_bound]
            if {$slew > $slew_bound} {
                lappend failing $load
            }
        }
    }
    close $report
    report_checks -through $status_pins -path_delay min_max -group_path_count 8 -fields {slew cap fanout} \
        -digits 1 >> $eco_dir/reports/status${status_bit}.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/reports/electrical.rpt

    set channel [open $failing_file w]
    foreach pin $failing {
        puts $channel [get_full_name $pin]
    }
    close $channel
    write_status judge "status\[$status_bit\] loads failing: [llength $failing]"
    exit
}

# ----------------------------------------------------------------------------
# Repair of the status[6] nets
# ----------------------------------------------------------------------------
# Only these nets may be buffered; every other net is held, and the new
# buffers are legalized with the frozen cells locked.
set write_list [open $eco_dir/changed_nets.txt w]
foreach name [dict keys $changed] {
    puts $write_list $name
}
close $write_list
remove_fillers
foreach net [$block getNets] {
    if {![dict exists $changed [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
    }
}
foreach name [dict keys $changed] {
    set wire [[dict get $changed $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
global_route -verbose
estimate_parasitics -global_routing

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
}
global_route -start_incremental
unset_dont_use [get_lib_cells */$hold_cells]
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
check_placement -verbose
global_connect

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        lappend added [$inst getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                dict set changed [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
}
set write_list [open $eco_dir/changed_nets.txt w]
foreach name [dict keys $changed] {
    puts $write_list $name
}
close $write_list
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

estimate_parasitics -global_routing
report_stage_slack "status\[$status_bit\] repair"
write_db $eco_dir/global_route.odb
write_status eco "status\[$status_bit\] repair: [llength $added] cells added"
