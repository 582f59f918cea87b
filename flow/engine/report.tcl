# ============================================================================
# report.tcl : area, timing and picture of the placed engine
# ============================================================================

source flow/engine/settings.tcl

# The stage is placed unless ENGINE_STAGE names another database.
set stage [expr {[info exists ::env(ENGINE_STAGE)] ? $::env(ENGINE_STAGE) : "placed"}]
read_db $build_dir/$stage.odb
source flow/engine/timing.tcl
estimate_parasitics -placement

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set report [open $build_dir/reports/$stage.rpt w]

proc say {text} {
    global report
    puts $text
    puts $report $text
}

# ----------------------------------------------------------------------------
# Area and flavours
# ----------------------------------------------------------------------------
set core        [$block getCoreArea]
set core_area   [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set macro_area  0.0
set cell_area   0.0
set tap_area    0.0
set cell_count  0
set flavours    [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
            dict incr flavours $flavour
        }
    }
}

set die [$block getDieArea]
say [format "Die               %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
say [format "Core              %.3f x %.3f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
say [format "Macro area        %.1f um2" $macro_area]
say [format "Cell area         %.1f um2 in %d cells, taps %.1f um2" $cell_area $cell_count $tap_area]
say [format "Utilization       %.1f %% of the core less macros" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
dict for {flavour count} $flavours {
    say [format "Flavour %-9s %6d cells, %.1f %%" $flavour $count [expr {100.0 * $count / $cell_count}]]
}

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
# check_power_grid only follows the shapes of a net, so a cell whose supply
# pin is on no net, or on the wrong one, is looked for here.
set loose_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose_supplies]} {
    close $report
    error "[llength $loose_supplies] supply pins are not on a supply net: [lrange $loose_supplies 0 9]"
}
say "Supply pins       every cell on VDD and VSS"
# Cells touch the rails only once legalized, so a globally placed database
# has its grid checked without them.
foreach net {VDD VSS} {
    if {$stage eq "global_place"} {
        check_power_grid -net $net -floorplanning
    } else {
        check_power_grid -net $net
    }
}

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------
# check_setup prints nothing on a clean design, so any text it prints is a
# failure: an unconstrained endpoint, a missing clock or delay, or a loop.
utl::redirectStringBegin
check_setup -verbose
set setup_problems [string trim [utl::redirectStringEnd]]
if {$setup_problems ne ""} {
    puts $report $setup_problems
    close $report
    error "check_setup is not clean:\n$setup_problems"
}
say "check_setup       clean"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# The flow leaves scan_en free, so the first figures include the scan enable
# tree at 1.25 ns. The functional figures hold scan_en and test_mode at 0 as
# the functional sign-off mode does.
proc slack_summary {label} {
    say "$label"
    say [format "  Setup WNS       %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    say [format "  Setup TNS       %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    say [format "  Hold WNS        %.1f ps (ideal clock)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

    # Worst path of each unit, taken from the first name of the endpoint's
    # hierarchy; the engine's own registers and its ports count as one unit
    # each.
    set worst [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                          -unique_paths_to_endpoint -slack_max 200] {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        set start    [get_full_name [get_property $path_end startpoint]]
        set slack    [get_property $path_end slack]
        if {[string first . $endpoint] > 0} {
            set unit [lindex [split $endpoint .] 0]
        } elseif {[string first / $endpoint] < 0} {
            set unit ports
        } else {
            set unit engine
        }
        dict lappend worst $unit [list $slack $start $endpoint]
    }
    say "  Worst path by unit (slack in ps, endpoints within 200 ps):"
    set order {}
    dict for {unit paths} $worst {
        lappend order [list [lindex [lsort -real -index 0 $paths] 0 0] $unit]
    }
    foreach entry [lsort -real -index 0 $order] {
        set unit [lindex $entry 1]
        set paths    [lsort -real -index 0 [dict get $worst $unit]]
        set negative [llength [lsearch -all -inline -regexp $paths {^-}]]
        lassign [lindex $paths 0] slack start endpoint
        say [format "    %-20s %8.1f %6d endpoints, %5d negative  %s -> %s" \
            $unit $slack [llength $paths] $negative $start $endpoint]
    }
}

proc loop_slack {label from to} {
    set starts [get_cells -quiet $from]
    set ends   [get_cells -quiet $to]
    if {[llength $starts] == 0 || [llength $ends] == 0} {
        say [format "    %-34s no registers match %s -> %s" $label $from $to]
        return
    }
    set paths [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count 1]
    if {[llength $paths] == 0} {
        say [format "    %-34s no path" $label]
        return
    }
    set path [lindex $paths 0]
    say [format "    %-34s %8.1f  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

slack_summary "Flow constraints (scan_en free)"

# Functional mode holds scan shift and test mode off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
slack_summary "Functional mode"

say "  Loops (slack in ps):"
loop_slack "find-next-set-bit, stage 1"        *u_lane.remaining*   *u_lane.remaining*
loop_slack "all lanes done, row sequencer"     *u_lane.remaining*   u_row_sequencer.*
loop_slack "accumulate, stages 4 to 6"         *u_accumulate.*      *u_accumulate.*
loop_slack "merge, read to write"              *u_merge.*           *u_merge.*

close $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $build_dir/reports/${stage}_paths.rpt

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# save_image needs the GUI's renderer, which runs without a display under
# QT_QPA_PLATFORM=offscreen.
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/reports/$stage.png
