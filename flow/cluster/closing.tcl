# ============================================================================
# closing.tcl : post-route clock and hold closing of the cluster
# ============================================================================
#
# CLOSING_STEP=skew|hold|route|judge CLOSING_INPUT=route CLOSING_OUTPUT=closing_skew
#     openroad -exit -no_init flow/cluster/closing.tcl

source flow/cluster/settings.tcl

set step   $::env(CLOSING_STEP)
set input  $::env(CLOSING_INPUT)
set output [expr {[info exists ::env(CLOSING_OUTPUT)] ? $::env(CLOSING_OUTPUT) : ""}]
set corners [expr {[info exists ::env(CLOSING_CORNER)] ? $::env(CLOSING_CORNER) : "SS"}]
set corner  [lindex $corners end]
set cluster_mode [expr {[info exists ::env(CLOSING_MODE)] ? $::env(CLOSING_MODE) : "func"}]

read_db $build_dir/$input.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
# OpenRCX on the routed database of run C8 and that run's sign-off
# parasitics gave the same hold slack at FF on the 30 worst endpoints (to
# 0.01 ps) and the same clock arrivals at SS (to 0.1 ps). The margins
# therefore cover timing alone: the flow's 10 ps for hold and for setup at
# SS, and port registers 12.5 ps inside the limit of 62.5 ps. Chains above
# port registers later than 40 ps are changed. The repair aims at the hold
# margin, but the final full route moves hold at FF by up to 14 ps, so the
# judge stops the stage only under 5 ps, half the margin, which still covers
# the two extractions' difference many times (run C9).
set closing_hold_margin  10.0
set closing_hold_floor   5.0
set closing_setup_margin 10.0
set port_skew_bound      50.0
set skew_target          40.0
set chain_buffer         BUFx12f_ASAP7_75t_SL
set leaf_buffer          BUFx6f_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Timing session
# ----------------------------------------------------------------------------
# Hold repair leaves the test inputs free as hold.tcl does, so that shift
# paths are repaired at the functional period too. The other steps time
# the mode as signed off.
if {$step ni {route apply}} {
    set cluster_corners   $corners
    set cluster_scan_free [expr {$step eq "hold"}]
    set ::clock_tree_built 0
    source flow/cluster/timing.tcl
    source flow/cluster/summary.tcl
    set_wire_rc -clock -layers $clock_layers
}

# OpenRCX with the platform's rules, read back from SPEF. Nets of the
# pending list have no wire yet and stay unannotated. The constraints are
# read again once the parasitics are in, as sign-off reads them, because
# the port reference register is picked by its arrival. Picked before
# extraction, it was one 15 ps later than sign-off's, which took 15 ps
# from the out_ready path at SS.
proc extract_routed {spef} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $::cluster_corners {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_cluster_sdc
}

# ----------------------------------------------------------------------------
# Lists
# ----------------------------------------------------------------------------
proc read_names {file} {
    if {![file exists $file]} {
        return {}
    }
    set channel [open $file]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return [lsearch -all -inline -not -exact $names ""]
}

proc write_names {file names} {
    set channel [open $file w]
    foreach name [lsort -unique $names] {
        puts $channel $name
    }
    close $channel
}

# Instance name, master and place of every cell, to find what an edit
# changed
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc changed_nets {before extra} {
    set block [ord::get_db_block]
    set nets  $extra
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now  [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [$net getName]
            }
        }
    }
    return [lsort -unique $nets]
}

# Unchanged cells are locked while the new and resized ones are legalized.
proc legalize_changed {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
            continue
        }
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Registers that a path from an input port ends on or a path to an output
# port starts from, with their clk arrival (midway, ps) against the mean of
# every register of clk.
proc port_register_offsets {} {
    global corner
    sta::worst_slack_cmd max
    lassign [::clock_arrival::measure clk] name pins means
    set mean [sta::time_sta_ui [dict get $means $corner]]
    set inputs [lmap port [all_inputs] {expr {[get_full_name $port] eq "clk" ? [continue] : $port}}]
    set registers [dict create]
    foreach path [find_timing_paths -path_delay max -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {![$pin is_top_level_port]} {
            dict set registers [get_full_name [$pin instance]] 1
        }
    }
    foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100000 \
                      -endpoint_path_count 20 -unique_paths_to_endpoint] {
        set pin [get_property $path startpoint]
        if {![$pin is_top_level_port]} {
            dict set registers [get_full_name [$pin instance]] 1
        }
    }
    set offsets {}
    dict for {pin corners} $pins {
        set register [get_full_name [$pin instance]]
        if {[dict exists $registers $register]} {
            lappend offsets [list $register [expr {[sta::time_sta_ui [dict get $corners $corner]] - $mean}] \
                                 [[sta::sta_to_db_inst [$pin instance]] getName]]
        }
    }
    if {[llength $offsets] == 0} {
        error "No port register of clk found"
    }
    return [list $mean [lsort -real -decreasing -index 1 $offsets]]
}

proc report_port_skew {label} {
    global corner
    lassign [port_register_offsets] mean offsets
    set worst [lindex [lsort -real -decreasing -index 1 [lmap entry $offsets {
        list [lindex $entry 0] [expr {abs([lindex $entry 1])}]}]] 0]
    puts [format "Port skew %s at %s: %d port registers, mean of clk %.1f ps, worst %.1f ps at %s" \
        $label $corner [llength $offsets] $mean [lindex $worst 1] [lindex $worst 0]]
    foreach entry [lrange $offsets 0 14] {
        puts [format "  %+6.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
    }
    return [list $offsets [lindex $worst 1]]
}

# ----------------------------------------------------------------------------
# Split clock nets
# ----------------------------------------------------------------------------
# The cell that drives a pin's net, or NULL
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    set driver [$net getFirstOutput]
    return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

# The buffers that repair_clock_nets put between a register's leaf buffer
# and the tree buffer above, nearest the leaf first, with that tree buffer
# last. Empty if the leaf hangs straight off the tree.
proc split_chain {register} {
    set leaf [driver_of [[[ord::get_db_block] findInst $register] findITerm CLK]]
    if {$leaf eq "NULL"} {
        return {}
    }
    set chain {}
    set inst [driver_of [$leaf findITerm A]]
    while {$inst ne "NULL" && [regexp {^(wire|max_length)[0-9]+$} [$inst getName]]} {
        lappend chain $inst
        set inst [driver_of [$inst findITerm A]]
    }
    if {![llength $chain] || $inst eq "NULL"} {
        return {}
    }
    return [concat $chain [list $inst]]
}

# ----------------------------------------------------------------------------
# Slack below a margin
# ----------------------------------------------------------------------------
proc endpoints_under {side margin} {
    set found {}
    foreach path [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
        lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    return $found
}

# ----------------------------------------------------------------------------
# Pending nets
# ----------------------------------------------------------------------------
# Nets changed by an earlier edit step that have not been routed again.
# Their old wires no longer match their pins, so they are dropped before
# extraction and left unannotated until the route step.
set pending [read_names $build_dir/$input.nets]
foreach name $pending {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {[llength $pending]} {
    puts "Nets without wires from earlier edits: [llength $pending]"
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing

# ----------------------------------------------------------------------------
# Step skew: split clock nets at SS
# ----------------------------------------------------------------------------
# repair_clock_nets split the long trunks of the register tree after the
# tree was balanced, so the registers below a split trunk are clocked two or
# three buffers late. Each split chain above a late port register is hung
# from the net above its own tree buffer, which sits beside the chain's
# first buffer, and the chain and the leaf buffers below it take stronger
# cells. That takes one tree stage and part of each chain stage off the
# late registers, which came 42 ps earlier at SS once routed (run C9).
if {$step eq "skew"} {
    extract_routed $build_dir/${output}_before.spef
    lassign [report_port_skew "before"] offsets worst
    report_stage_slack "$input, extracted"

    set chains [dict create]
    set unexplained {}
    foreach entry $offsets {
        lassign $entry register offset inst_name
        if {$offset <= $skew_target} {
            continue
        }
        set chain [split_chain $inst_name]
        if {![llength $chain]} {
            lappend unexplained $register
            continue
        }
        dict set chains [[lindex $chain end-1] getName] $chain
    }
    if {[llength $unexplained]} {
        error "Late port registers behind no split clock net: $unexplained"
    }

    global_route -start_incremental
    set before [cell_states]
    set extra  {}
    dict for {top chain} $chains {
        set tree       [lindex $chain end]
        set parent_net [[$tree findITerm A] getNet]
        set input_pin  [[lindex $chain end-1] findITerm A]
        lappend extra [[$input_pin getNet] getName] [$parent_net getName]
        $input_pin disconnect
        $input_pin connect $parent_net

        foreach inst [lrange $chain 0 end-1] {
            $inst swapMaster [[ord::get_db] findMaster $chain_buffer]
        }
        set leaves {}
        foreach iterm [[[[lindex $chain 0] findITerm Y] getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(clkbuf_leaf_|trunk_sink)} [$inst getName]]} {
                $inst swapMaster [[ord::get_db] findMaster $leaf_buffer]
                lappend leaves [$inst getName]
            }
        }
        puts [format "Split chain %s: %d buffers, now on %s above %s, leaves %s" $top [expr {[llength $chain] - 1}] \
            [$parent_net getName] [$tree getName] $leaves]
    }
    legalize_changed $before
    global_route -end_incremental -congestion_report_file $build_dir/${output}_congestion.rpt
    global_connect

    set nets [changed_nets $before $extra]
    write_names $build_dir/$output.nets [concat $pending $nets]
    puts "Changed nets to route: [llength $nets]"
    write_db $build_dir/$output.odb
    exit
}

# ----------------------------------------------------------------------------
# Step hold: repair at one corner and mode
# ----------------------------------------------------------------------------
# The functional session loads SS and FF, so that no delay cell takes
# setup at SS below its margin. There axi_clk takes the slow latency up to
# its gate at FF as well, so its hold is left to an FF session of its own,
# which sees only paths of axi_clk (CLOSING_CLOCK). A shift session follows
# at each corner, where the period leaves setup no concern.
if {$step eq "hold"} {
    extract_routed $build_dir/${output}_before.spef
    if {[llength $corners] > 1} {
        set_false_path -hold -from [get_clocks axi_clk]
        set_false_path -hold -to   [get_clocks axi_clk]
    }
    if {[info exists ::env(CLOSING_CLOCK)]} {
        set_false_path -hold -from [get_clocks clk] -to [get_clocks clk]
    }
    report_stage_slack "$input, extracted, $cluster_mode mode"
    set misses [endpoints_under min $closing_hold_margin]
    puts "Hold endpoints under $closing_hold_margin ps at [join $corners /], $cluster_mode mode: [llength $misses]"

    global_route -start_incremental
    set before [cell_states]
    unset_dont_use [get_lib_cells */$hold_cells]
    repair_timing -hold -hold_margin $closing_hold_margin -setup_margin $closing_setup_margin

    # repair_timing can leave a few endpoints (RSZ-0064). Each gets one
    # delay cell at its pin where setup has room for it (40 ps at SS over
    # the margin), and the rest are left to the judge step.
    set delay_cell [lindex [lsort [lmap cell [get_lib_cells */$hold_cells] {get_name $cell}]] 0]
    set added 0
    set left  {}
    foreach entry [endpoints_under min $closing_hold_margin] {
        set pin [sta::find_pin [lindex $entry 0]]
        if {$pin eq "NULL" || [$pin is_top_level_port]} {
            continue
        }
        set setup_path [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
        if {$setup_path ne "" && [get_property $setup_path slack] < $closing_setup_margin + 40.0} {
            lappend left [lindex $entry 0]
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
        insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
            -buffer_name closing_hold$added -net_name closing_hold$added \
            -location [list [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}]]
        incr added
    }
    puts "Delay cells put in by hand: $added"
    puts "Hold endpoints left for want of setup: [llength $left] $left"

    legalize_changed $before
    global_route -end_incremental -congestion_report_file $build_dir/${output}_congestion.rpt
    global_connect

    set nets [changed_nets $before {}]
    write_names $build_dir/$output.nets [concat $pending $nets]
    puts "Changed nets to route: [llength $nets]"
    report_stage_slack "hold repair at $corner, $cluster_mode mode, new wires unannotated"
    write_db $build_dir/$output.odb
    exit
}

# ----------------------------------------------------------------------------
# Step route: detailed route of the changed nets
# ----------------------------------------------------------------------------
# The changed nets lose their wires and get new guides from a full global
# route. The router can stop with DRT-1231 on an untouched net's pin beside
# a new cell that has no access point left. That net then loses its wire
# too and the step runs again (exit code 2).
if {$step eq "route"} {
    set access_file $build_dir/$output.access
    foreach name [read_names $access_file] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    # On this block the router took every net as new beside the kept wires,
    # with or without the full global route, and its first pass reached
    # 247,000 and 405,000 markers (run C9). CLOSING_REROUTE=all, which the
    # make rule sets, drops every signal wire and routes the block again.
    if {[info exists ::env(CLOSING_REROUTE)] && $::env(CLOSING_REROUTE) eq "all"} {
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
    global_route -congestion_report_file $build_dir/${output}_congestion.rpt
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && \
            [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    puts "Nets to route: $unrouted"

    set route_log $::env(CLOSING_LOG)
    set log_start [expr {[file exists $route_log] ? [file size $route_log] : 0}]
    set_thread_count [expr {[info exists ::env(CLOSING_THREADS)] ? $::env(CLOSING_THREADS) : $thread_count}]
    file delete $build_dir/${output}_drc.rpt
    if {[catch {
        detailed_route \
            -output_drc           $build_dir/${output}_drc.rpt \
            -drc_report_iter_step 5 \
            -droute_end_iter      20 \
            -verbose              1
    } message]} {
        set access_nets {}
        set text $message
        if {[file exists $route_log]} {
            set channel [open $route_log]
            seek $channel $log_start
            append text \n [read $channel]
            close $channel
        }
        foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
            regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} {
                error "DRT-1231 names $pin, which is not in the block"
            }
            lappend access_nets [[[$inst findITerm $pin_name] getNet] getName]
        }
        if {![llength $access_nets]} {
            error $message
        }
        write_names $access_file [concat [read_names $access_file] $access_nets]
        puts "Pins without access point on nets [lsort -unique $access_nets]; the step runs again"
        exit 2
    }

    # Markers left by a route are repaired in a new session: the signal
    # nets that a marker names lose their wires, and each unfixed cell on
    # those nets that lies within 1 um of the marker first moves its own
    # width and 1 um away from it, legalized with every other cell locked,
    # its nets losing their wires too. The step then writes the database
    # as ${output}_repair and exits with 3, and the make rule runs it again
    # on that database, routing only the nets without wires. A router run
    # again in the same session kept its view of the cells from before the
    # move, so the marker stayed in place and the wires beside the moved
    # cells went unchecked (run G5). Release 1.2's first closing route on
    # run G3's views ended on one M3 spacing marker between a scan enable
    # net and the VSS via stack at the die's bottom edge (run G4). The full
    # route ends after 20 passes (release 1.1's ended clean after 14).
    proc route_markers {report} {
        set boxes {}
        set nets  {}
        if {[file exists $report]} {
            set channel [open $report]
            set text    [read $channel]
            close $channel
            foreach {match x0 y0 x1 y1} [regexp -all -inline \
                    {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
                lappend boxes [list $x0 $y0 $x1 $y1]
            }
            foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
                lappend nets $name
            }
            if {[llength $boxes] != [regexp -all -line {^\s*violation type} $text]} {
                error "Router report $report: [llength $boxes] boxes for its markers"
            }
        }
        return [list $boxes [lsort -unique $nets]]
    }
    proc move_marker_cells {boxes nets} {
        set block [ord::get_db_block]
        set dbu   [$block getDefUnits]
        set near  [expr {round(1.0 * $dbu)}]
        set moved [dict create]
        foreach box $boxes {
            lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
            foreach name $nets {
                set net [$block findNet $name]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set bbox [$inst getBBox]
                    if {[dict exists $moved [$inst getName]] || [$inst getPlacementStatus] ne "PLACED" || \
                        [$inst isDoNotTouch] || [[$inst getMaster] isBlock] || \
                        [$bbox xMax] < $x0 - $near || [$bbox xMin] > $x1 + $near || \
                        [$bbox yMax] < $y0 - $near || [$bbox yMin] > $y1 + $near} {
                        continue
                    }
                    set shift [expr {[$bbox xMax] - [$bbox xMin] + $near}]
                    if {[$bbox xMin] + [$bbox xMax] < $x0 + $x1} {
                        set shift [expr {-$shift}]
                    }
                    lassign [$inst getLocation] x y
                    $inst setLocation [expr {$x + $shift}] $y
                    dict set moved [$inst getName] $inst
                }
            }
        }
        if {![dict size $moved]} {
            return {}
        }
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        set moved_nets {}
        dict for {name inst} $moved {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend moved_nets [$net getName]
                }
            }
        }
        puts "Cells moved from markers: [dict keys $moved]"
        return $moved_nets
    }
    lassign [route_markers $build_dir/${output}_drc.rpt] marker_boxes marker_nets
    set markers [llength $marker_boxes]
    puts "Router markers left: $markers"
    if {$markers > 0} {
        set nets [lsort -unique [concat $marker_nets [move_marker_cells $marker_boxes $marker_nets]]]
        set cleared 0
        foreach name $nets {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        if {!$cleared} {
            error "Detailed route left $markers markers on no signal wire"
        }
        write_db $build_dir/${output}_repair.odb
        puts "Marker repair: $markers markers, $cleared signal nets to route again from ${output}_repair"
        exit 3
    }
    check_antennas
    write_names $build_dir/$output.nets {}
    write_db $build_dir/$output.odb
    exit
}

# ----------------------------------------------------------------------------
# Step swap: slower flavours on hold paths of the routed database, faster
# ones on setup paths
# ----------------------------------------------------------------------------
# The route step routes every net again, which moved hold slack at FF by up
# to 14 ps from what the hold step left (run C9). On paths left under the
# margin the first LVT or SLVT cell back from the endpoint, through
# buffers and delay cells, becomes the RVT cell of its own footprint, which
# needs no new wire. A swap stays only if setup at SS keeps its margin and
# the worst hold at SS and FF loses no more than 0.5 ps, which a new pin
# capacitance on a clock leaf can cost a neighbour.
if {$step eq "swap"} {
    extract_routed $build_dir/${output}_before.spef
    set_false_path -hold -from [get_clocks axi_clk]
    set_false_path -hold -to   [get_clocks axi_clk]
    report_stage_slack "$input, extracted"

    set swaps {}
    set tried [dict create]
    for {set round 0} {$round < 8} {incr round} {
        set starts {}
        foreach entry [endpoints_under min $closing_hold_margin] {
            set pin [sta::find_pin [lindex $entry 0]]
            if {$pin eq "NULL" || [$pin is_top_level_port]} {
                continue
            }
            set inst   [sta::sta_to_db_inst [$pin instance]]
            set driver [driver_of [$inst findITerm [get_property $pin lib_pin_name]]]
            while {$driver ne "NULL"} {
                set master [[$driver getMaster] getName]
                if {![dict exists $tried [$driver getName]] && [regexp {_ASAP7_75t_(L|SL)$} $master]} {
                    lappend starts $driver
                    break
                }
                if {![regexp {^(BUF|INV|HB)} $master]} {
                    break
                }
                set driver [driver_of [$driver findITerm A]]
            }
        }
        set changed 0
        foreach inst [lsort -unique $starts] {
            set master [[$inst getMaster] getName]
            dict set tried [$inst getName] 1
            set slower [[ord::get_db] findMaster [regsub {_(L|SL)$} $master {_R}]]
            if {$slower eq "NULL"} {
                continue
            }
            set hold_ss [worst_slack_at SS min]
            set hold_ff [worst_slack_at FF min]
            $inst swapMaster $slower
            if {[worst_slack_at SS max] < $closing_setup_margin || [worst_slack_at SS min] < $hold_ss - 0.5 || \
                [worst_slack_at FF min] < $hold_ff - 0.5} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                continue
            }
            lappend swaps "[$inst getName] $master [$slower getName]"
            set changed 1
        }
        puts [format "Swap round %d: %d swaps in all, hold at FF %.1f ps, %d endpoints under %.1f ps" $round \
            [llength $swaps] [worst_slack_at FF min] [llength [endpoints_under min $closing_hold_margin]] \
            $closing_hold_margin]
        if {!$changed} {
            break
        }
    }

    # Setup swaps. Hold repair before the route put buffers on shared input
    # nets where the estimated arrivals at FF wanted them, and the route
    # can leave those nets hold to spare: on release 1.2's first closed
    # cluster, two such buffers behind in_data[2] took about 57 ps at SS
    # from every path under 27.5 ps but one, while that net's worst hold at
    # FF was 22.7 ps. (Removing them before the route was tried on the same
    # database: hold after removal would then have been 4.4 and 3.7 ps,
    # under the 10 ps margin.) On paths at SS under the setup target
    # (CLOSING_SETUP_TARGET; none in releases 1.0 and 1.1, whose layouts stay
    # as signed off; 32 ps in release 1.2, 4.5 ps over its cluster goal,
    # since sign-off read release 1.0's cluster within 0.1 ps of its closing
    # judge), buffers, inverters and
    # registers take the next faster flavour of their footprint (RVT to
    # LVT, LVT to SLVT, one step a round), the first untried one from the
    # path's start each round; cells swapped for hold are left alone. A
    # swap stays only if the path's endpoint gains setup at SS, the worst
    # setup at SS gets no worse, and the worst hold at SS and FF keeps the
    # margin or, where it was under it, gets no worse.
    set setup_target [expr {[info exists ::env(CLOSING_SETUP_TARGET)] ? $::env(CLOSING_SETUP_TARGET) : ""}]
    set setup_swaps  0
    set hold_swapped [dict create]
    foreach line $swaps {
        dict set hold_swapped [lindex [split $line " "] 0] 1
    }
    set setup_tried  [dict create]
    for {set round 0} {$setup_target ne "" && $round < 8} {incr round} {
        set starts [dict create]
        foreach path [find_timing_paths -path_delay max -scenes SS -slack_max $setup_target \
                          -group_path_count 200 -endpoint_path_count 1] {
            set endpoint [get_property $path endpoint]
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[$pin is_top_level_port]} {
                    continue
                }
                set inst   [sta::sta_to_db_inst [$pin instance]]
                set master [[$inst getMaster] getName]
                if {![dict exists $hold_swapped [$inst getName]] && ![dict exists $setup_tried "[$inst getName] $master"] && \
                    [regexp {^(BUF|HB|INV|SDFH|DFFH)\S*_ASAP7_75t_(R|L)$} $master] && ![$inst isDoNotTouch]} {
                    if {![dict exists $starts $inst]} {
                        dict set starts $inst $endpoint
                    }
                    break
                }
            }
        }
        set changed 0
        dict for {inst endpoint} $starts {
            set master [[$inst getMaster] getName]
            dict set setup_tried "[$inst getName] $master" 1
            set faster [[ord::get_db] findMaster [regsub {_R$} [regsub {_L$} $master {_SL}] {_L}]]
            if {$faster eq "NULL"} {
                continue
            }
            set setup   [worst_slack_at SS max]
            set own     [get_property [find_timing_paths -path_delay max -scenes SS -to $endpoint] slack]
            set hold_ss [expr {min([worst_slack_at SS min], $closing_hold_margin)}]
            set hold_ff [expr {min([worst_slack_at FF min], $closing_hold_margin)}]
            $inst swapMaster $faster
            # A path end is read at once: the next search frees it.
            set now [get_property [find_timing_paths -path_delay max -scenes SS -to $endpoint] slack]
            set result [format "%s %s to %s: endpoint %.1f to %.1f ps, worst setup %.1f ps, hold %.1f/%.1f ps at SS/FF" \
                [$inst getName] $master [$faster getName] $own $now \
                [worst_slack_at SS max] [worst_slack_at SS min] [worst_slack_at FF min]]
            if {$now <= $own || [worst_slack_at SS max] < $setup || \
                [worst_slack_at SS min] < $hold_ss || [worst_slack_at FF min] < $hold_ff} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                puts "  refused $result"
                continue
            }
            puts "  kept    $result"
            lappend swaps "[$inst getName] $master [$faster getName]"
            incr setup_swaps
            set changed 1
        }
        puts [format "Setup swap round %d: %d swaps, setup at SS %.1f ps, hold at FF %.1f ps" $round \
            $setup_swaps [worst_slack_at SS max] [worst_slack_at FF min]]
        if {!$changed} {
            break
        }
    }

    # A cell swapped twice is listed once, from its first master to its
    # last, since the list is written sorted.
    set net_swaps [dict create]
    foreach line $swaps {
        lassign [split $line " "] name master faster
        if {[dict exists $net_swaps $name]} {
            set master [lindex [dict get $net_swaps $name] 0]
        }
        dict set net_swaps $name [list $master $faster]
    }
    set swaps {}
    dict for {name masters} $net_swaps {
        lappend swaps "$name [join $masters { }]"
    }
    write_names $build_dir/$output.swaps $swaps
    report_stage_slack "threshold swaps"
    if {$setup_target ne ""} {
        puts "Paths at SS still under $setup_target ps, with their buffers, inverters and registers:"
        foreach path [find_timing_paths -path_delay max -scenes SS -slack_max $setup_target \
                          -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
            set cells {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
                    set inst [sta::sta_to_db_inst [$pin instance]]
                    if {[regexp {^(BUF|HB|INV|SDFH|DFFH)} [[$inst getMaster] getName]]} {
                        lappend cells "[$inst getName]:[regsub {^.*_ASAP7_75t_} [[$inst getMaster] getName] {}]"
                    }
                }
            }
            puts [format "  %6.1f ps  %s -> %s  %s" [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $cells]
        }
    }
    exit
}

# ----------------------------------------------------------------------------
# Step apply: the swaps on the routed database
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, and a database written after it
# lost six M2 shapes in the GDS of run C9. The swaps are therefore listed
# in the extracted session and made here, in one that extracts nothing.
if {$step eq "apply"} {
    set swaps [read_names $build_dir/$::env(CLOSING_SWAPS).swaps]
    foreach line $swaps {
        lassign [split $line " "] name master slower
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
            error "Swap $line does not match $input"
        }
        $inst swapMaster [[ord::get_db] findMaster $slower]
    }
    puts "Swaps made: [llength $swaps]"
    write_db $build_dir/$output.odb
    exit
}

# ----------------------------------------------------------------------------
# Step judge: one corner and mode of the routed database
# ----------------------------------------------------------------------------
if {$step eq "judge"} {
    if {[llength $pending]} {
        error "$input has [llength $pending] nets without wires"
    }
    extract_routed $build_dir/$output.spef
    puts "Judged $input at $corner, $cluster_mode mode, OpenRCX parasitics"
    report_clock_tree
    report_stage_slack "$input at $corner, $cluster_mode mode"
    report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1

    set failures {}
    set hold_misses [endpoints_under min $closing_hold_floor]
    puts [format "Hold at %s: worst %.1f ps, %d endpoints under %.1f ps" $corner \
        [worst_slack_at $corner min] [llength $hold_misses] $closing_hold_floor]
    foreach entry [lrange $hold_misses 0 19] {
        puts [format "  %+6.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
    }
    if {[llength $hold_misses]} {
        lappend failures "hold under $closing_hold_floor ps at [llength $hold_misses] endpoints"
    }
    if {$corner eq "SS"} {
        report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
        set setup [worst_slack_at $corner max]
        puts [format "Setup at SS: worst %.1f ps" $setup]
        if {$setup < $closing_setup_margin} {
            lappend failures "setup $setup ps at SS"
        }
    }
    if {$cluster_mode eq "func"} {
        lassign [report_port_skew "after"] offsets worst
        if {$worst > $port_skew_bound} {
            lappend failures "port skew $worst ps at $corner"
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    write_status "$input/$corner/$cluster_mode" "judged, OpenRCX"
    if {[llength $failures]} {
        error "Closing misses at $corner, $cluster_mode mode: [join $failures {; }]"
    }
    puts "Closing met at $corner, $cluster_mode mode"
    exit
}

error "Unknown closing step $step"
