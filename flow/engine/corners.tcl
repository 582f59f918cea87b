# ============================================================================
# corners.tcl : slow and fast corners for the stages after placement
# ============================================================================

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# The library dates are named, because the fast RVT corner ships two SIMPLE
# views and a glob would load both.
source $platform_dir/liberty_suppressions.tcl
define_corners ss ff
foreach {corner process} {ss SS ff FF} {
    foreach flavour {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            read_liberty -corner $corner \
                [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_${date}.lib*]
        }
    }
    foreach macro {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64} {
        read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A pattern that matches nothing stops the stage, as in the placement stages.
# The stages read the constraints again once the tree is built, so that the
# port delays take their reference pin.
proc read_engine_sdc {} {
    rename ::sta::sta_warn ::sta::sta_warn_lenient
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} {
            ::sta::sta_error $id $message
        }
        ::sta::sta_warn_lenient $id $message
    }
    set ::engine_scan_free 1
    read_sdc constraints/spgemm_engine.func.sdc
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_lenient ::sta::sta_warn

    # Both sign-off modes hold scan_en and test_mode constant, so no path
    # starts at them there. They stay free for the chains' hold repair, and
    # their own paths are taken out so that repair spends no buffers on them.
    set_false_path -from [get_ports {scan_en test_mode}]

    set_max_fanout $::max_fanout [current_design]
    set_max_transition -clock_path $::clock_slew_target [get_clocks clk]
}

read_engine_sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The platform's clock wire estimate is 51 ohm/um, which is nearer M2 than
# the M5 that carries the tree.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Paths between registers take the margin. Port paths are repaired to the
# budget alone, because their hold buffers cost about three times their
# fast-corner delay in the slow-corner setup that the port budget leaves.
# Release 1.2 gives both more (ENGINE_HOLD_MARGIN, ENGINE_INPUT_HOLD_MARGIN),
# since run G2's detailed route took up to 5 ps of hold from paths between
# registers and left inputs at -1.9 ps at FF, which a hold stage on the
# routed engine then mended at the cost of a second route. Input paths take
# their margin only where setup at SS keeps ENGINE_INPUT_HOLD_SETUP ps.
# Outputs keep no margin: their hold is the cluster's budget.
set engine_hold_margin       [expr {[info exists ::env(ENGINE_HOLD_MARGIN)] ? $::env(ENGINE_HOLD_MARGIN) : 6}]
set engine_input_hold_margin [expr {[info exists ::env(ENGINE_INPUT_HOLD_MARGIN)] ? $::env(ENGINE_INPUT_HOLD_MARGIN) : 0}]
set engine_input_hold_setup  [expr {[info exists ::env(ENGINE_INPUT_HOLD_SETUP)] ? $::env(ENGINE_INPUT_HOLD_SETUP) : 12}]
puts "Hold margins: $engine_hold_margin ps between registers, $engine_input_hold_margin ps on inputs"

proc repair_engine_hold {margin {input_margin 0}} {
    set inputs  [all_inputs -no_clocks]
    set outputs [all_outputs]
    set_false_path -hold -from $inputs
    set_false_path -hold -to $outputs
    repair_timing -hold -hold_margin $margin
    unset_path_exceptions -hold -from $inputs
    if {$input_margin > 0} {
        repair_timing -hold -hold_margin $input_margin -setup_margin $::engine_input_hold_setup
    }
    unset_path_exceptions -hold -to $outputs
    repair_timing -hold -hold_margin 0
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Clock sinks below a net, by the STA name of their pin: the group (ungated,
# gated or macro), the leaf net and the pin's place in database units.
proc clock_sinks {net {group ungated}} {
    set sinks [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    set sinks [dict merge $sinks [clock_sinks [$output getNet] $group]]
                }
            }
        } elseif {[string match ICG* $master]} {
            set gated_net [[$inst findITerm GCLK] getNet]
            if {$gated_net ne "NULL"} {
                set sinks [dict merge $sinks [clock_sinks $gated_net gated]]
            }
        } else {
            set name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
            set kind [expr {[[$inst getMaster] isBlock] ? "macro" : $group}]
            lassign [$iterm getAvgXY] found x y
            dict set sinks $name [list $kind $net $x $y]
        }
    }
    return $sinks
}

# Registers that capture an input port or drive an output port, by name.
# The test controls reach every flop and are left out.
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni {scan_en test_mode}} {
            lappend inputs $port
        }
    }
    set registers [dict create]
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                        [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        set name [get_full_name $pin]
        if {[regsub {/[^/]*$} $name {} inst]} {
            dict set registers $inst 1
        }
    }
    return [dict keys $registers]
}

# Clock arrival at the sinks of each group and corner, taken midway between
# early and late as the port budgets take it.
proc report_clock_arrivals {file} {
    set groups    [clock_sinks [[[ord::get_db_block] findBTerm clk] getNet]]
    set ports     [port_registers]
    set latencies [dict get [::clock_arrival::latencies {}] clk]
    set arrivals  [dict create]
    set port_set  [dict create]
    foreach inst $ports {
        dict set port_set $inst 1
    }
    dict for {pin corners} $latencies {
        set name  [sta::get_full_name $pin]
        set group [expr {[dict exists $groups $name] ? [lindex [dict get $groups $name] 0] : "other"}]
        regsub {/[^/]*$} $name {} inst
        dict for {corner time} $corners {
            set time [sta::time_sta_ui $time]
            dict lappend arrivals $corner,$group $time
            if {$group ne "macro"} {
                dict lappend arrivals $corner,registers $time
            }
            if {[dict exists $port_set $inst]} {
                dict lappend arrivals $corner,port $time
            }
        }
    }

    set report [open $file w]
    set lines [list [format "%-6s %-10s %6s %8s %8s %8s %8s %9s" \
        Corner Sinks Count Min Mean Max Spread "Off mean"]]
    foreach corner {ss ff} {
        set values [dict get $arrivals $corner,registers]
        set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        foreach group {registers ungated gated port macro other} {
            if {![dict exists $arrivals $corner,$group]} {
                continue
            }
            set values [lsort -real [dict get $arrivals $corner,$group]]
            set low    [lindex $values 0]
            set high   [lindex $values end]
            set off    [expr {max(abs($low - $mean), abs($high - $mean))}]
            lappend lines [format "%-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f %9.1f" $corner $group \
                [llength $values] $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                $high [expr {$high - $low}] $off]
        }
    }
    foreach line $lines {
        puts $line
        puts $report $line
    }
    puts $report "\nArrivals in ps; off mean is the largest distance from the mean of all registers."
    close $report
}

# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
proc extract_engine {spef} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef -corner ss $spef
    read_spef -corner ff $spef
}

proc engine_slack {corner min_max} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
}

proc report_engine_slack {label} {
    puts "$label"
    puts [format "  Setup WNS ss    %8.1f ps" [engine_slack ss max]]
    puts [format "  Setup TNS ss    %8.1f ps" \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]]]
    puts [format "  Setup WNS ff    %8.1f ps" [engine_slack ff max]]
    puts [format "  Hold WNS ss     %8.1f ps" [engine_slack ss min]]
    puts [format "  Hold WNS ff     %8.1f ps" [engine_slack ff min]]
}

# One line a stage in the build folder's STATUS file.
proc write_engine_status {stage extra} {
    global build_dir
    set line [format "%-13s %s  WNS %6.1f ps  TNS %8.1f ps  hold ss %5.1f ff %5.1f ps  %s" $stage \
        [clock format [clock seconds] -format "%Y-%m-%d %H:%M"] [engine_slack ss max] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]] \
        [engine_slack ss min] [engine_slack ff min] $extra]
    set status [open $build_dir/STATUS a]
    puts $status $line
    close $status
    puts $line
}
