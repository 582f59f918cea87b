# ============================================================================
# summary.tcl : clock, slack and status reports of the cluster stages
# ============================================================================

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
proc worst_slack_at {corner side} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return 0.0
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc report_stage_slack {stage} {
    global cluster_corners
    puts "\n==== Slack after $stage"
    foreach corner $cluster_corners {
        puts [format "%-3s setup %8.1f ps  hold %8.1f ps" $corner \
            [worst_slack_at $corner max] [worst_slack_at $corner min]]
    }
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The engine's own insertion delay is the min and max clock tree path of its
# clk pin in the view of each corner, read from the file.
proc engine_insertion {corner} {
    global engine_view
    set channel [open $engine_view/spgemm_engine_$corner.lib r]
    set text    [read $channel]
    close $channel
    set times {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
        if {![regexp $pattern $text -> time]} {
            error "No ${kind}_clock_tree_path on clk in the $corner view of the engine"
        }
        lappend times $time
    }
    return $times
}

# Arrivals of the rising clock edge at a pin: early, late and midway, in ps.
proc clock_pin_arrival {pin corner} {
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    set early  {}
    set late   {}
    dict for {key time} [::clock_arrival::edges $vertex rise min] {
        if {[lindex $key 1] eq $corner && [lindex $key 2] eq "rise"} {
            lappend early [sta::time_sta_ui $time]
        }
    }
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
        if {[lindex $key 1] eq $corner && [lindex $key 2] eq "rise"} {
            lappend late [sta::time_sta_ui $time]
        }
    }
    if {[llength $early] == 0 || [llength $late] == 0} {
        error "No clock reaches $pin at $corner"
    }
    set early [tcl::mathfunc::min {*}$early]
    set late  [tcl::mathfunc::max {*}$late]
    return [list $early $late [expr {($early + $late) / 2.0}]]
}

# Insertion delay and skew at the top's registers, and each engine's clk
# pin with the engine's insertion added, against the mean of clk.
proc report_clock_tree {} {
    global cluster_corners
    set means [dict create]
    puts "\n==== Clock tree"
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        lassign [::clock_arrival::measure $clock] name pins corner_means
        foreach corner $cluster_corners {
            set times {}
            dict for {pin corners} $pins {
                if {[dict exists $corners $corner]} {
                    lappend times [sta::time_sta_ui [dict get $corners $corner]]
                }
            }
            if {[llength $times] == 0} {
                error "No register of $clock has a propagated arrival at $corner"
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set low  [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            dict set means $clock $corner $mean
            puts [format "%-8s %-3s registers %5d  insertion min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps" \
                $clock $corner [llength $times] $low $mean $high [expr {$high - $low}]]
        }
    }
    set slews {}
    foreach pin [sta::all_registers -clock_pins] {
        lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
    }
    lassign [lindex [lsort -real -decreasing -index 0 $slews] 0] slew pin
    puts [format "clock slew at register pins, worst %.1f ps at %s" $slew $pin]
    foreach corner $cluster_corners {
        lassign [engine_insertion $corner] inside_min inside_max
        set inside [expr {($inside_min + $inside_max) / 2.0}]
        set clock_mean [dict get $means clk $corner]
        foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
            lassign [clock_pin_arrival $engine/clk $corner] early late middle
            puts [format "%-9s %-3s clk pin %6.1f to %6.1f ps, inside %6.1f to %6.1f ps, engine registers %6.1f ps, %+6.1f ps from the mean" \
                $engine $corner $early $late $inside_min $inside_max [expr {$middle + $inside}] \
                [expr {$middle + $inside - $clock_mean}]]
        }
    }
}

# ----------------------------------------------------------------------------
# Status
# ----------------------------------------------------------------------------
# One line a stage in build/cluster/STATUS: stage, time, slack and the
# stage's own figure (overflow or router violations).
proc write_status {stage figure} {
    global build_dir cluster_corners
    set setup "WNS not timed"
    if {"SS" in $cluster_corners} {
        set setup [format "WNS %+7.1f ps" [worst_slack_at SS max]]
    }
    set hold [tcl::mathfunc::min {*}[lmap corner $cluster_corners {worst_slack_at $corner min}]]
    set line [format "%-16s %s  %s  hold %+6.1f ps at %s  %s" $stage \
        [clock format [clock seconds] -format "%Y-%m-%d %H:%M"] $setup $hold [join $cluster_corners /] $figure]
    set channel [open $build_dir/STATUS a]
    puts $channel $line
    close $channel
    puts "Status: $line"
}
