# ============================================================================
# finish.tcl : hold swaps, fill, final database and extracted timing
# ============================================================================

source flow/engine/settings.tcl

read_db $build_dir/$engine_finish_from.odb

set report_dir $build_dir/reports
set block      [ord::get_db_block]
set hold_swaps $report_dir/hold_swaps.txt

# ----------------------------------------------------------------------------
# Hold swaps
# ----------------------------------------------------------------------------
# Flat timing at the top reads hold inside the engine a few picoseconds
# worse, so paths left under 5 ps at either corner get one cell swapped from
# LVT or SLVT to the RVT cell of the same footprint, which needs no new
# wire. A swap is kept only if setup still meets, or gets no worse where it
# missed before (the setup swaps below come after), and the worst hold at
# each corner gets no worse. Extraction drops the router's patches, so a
# first session (ENGINE_HOLD_PASS) only lists the swaps.
if {[info exists ::env(ENGINE_HOLD_PASS)]} {
    set ::clock_tree_built 1
    source flow/engine/corners.tcl
    extract_engine $build_dir/routed.spef
    report_engine_slack "Routed, extracted, before hold swaps"

    set hold_floor 5.0
    set flop_swaps [expr {[info exists ::env(ENGINE_HOLD_FLOP_SWAP)] && $::env(ENGINE_HOLD_FLOP_SWAP)}]
    set swaps      {}
    set tried      [dict create]
    for {set round 0} {$round < 10} {incr round} {
        set changed 0
        # The paths are read before any swap, which makes them stale. From
        # each endpoint the walk goes back through buffers to the first LVT
        # or SLVT cell, which is the one swapped.
        set starts {}
        foreach corner {ff ss} {
            foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $hold_floor \
                                  -group_path_count 400 -endpoint_path_count 1] {
                set pin [get_property $path_end endpoint]
                if {[catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst] || $inst eq "NULL"} {
                    continue
                }
                set iterm  [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
                set driver [[$iterm getNet] getFirstOutput]
                set found  0
                while {$driver ne "NULL"} {
                    set cell [$driver getInst]
                    if {[regexp {_ASAP7_75t_(L|SL)$} [[$cell getMaster] getName]]} {
                        lappend starts $cell
                        set found 1
                        break
                    }
                    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
                        break
                    }
                    set driver [[[$cell findITerm A] getNet] getFirstOutput]
                }
                # Release 1.2 (ENGINE_HOLD_FLOP_SWAP): where the walk finds
                # no such cell, as on an input whose buffers from the port
                # are all RVT, the capturing register itself is swapped. On
                # run G3's engine an RVT register took 1.9 ps of hold more
                # than its LVT twin at FF, for 4.5 ps of setup at SS.
                if {!$found && $flop_swaps && [regexp {^(SDFH|DFFH)\S*_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName]]} {
                    lappend starts $inst
                }
            }
        }
        foreach inst [lsort -unique $starts] {
            set master [[$inst getMaster] getName]
            if {[dict exists $tried [$inst getName]] || \
                ![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem]} {
                continue
            }
            dict set tried [$inst getName] 1
            set hold_ss [engine_slack ss min]
            set hold_ff [engine_slack ff min]
            set setup   [expr {min(0.0, [engine_slack ss max])}]
            $inst swapMaster [[ord::get_db] findMaster ${stem}R]
            if {[engine_slack ss max] < $setup || [engine_slack ss min] < $hold_ss || \
                [engine_slack ff min] < $hold_ff} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                continue
            }
            lappend swaps [list [$inst getName] ${stem}R]
            set changed 1
        }
        if {!$changed} {
            break
        }
    }

    # Setup swaps
    # Input paths carry their hold buffers into the last picoseconds of the
    # SS budget, and sign-off's extraction read them 2.4 ps slower than this
    # one (run E9). On paths under the setup floor the RVT buffers are
    # swapped to LVT from the pin inward, while the endpoint keeps the hold
    # floor at both corners. Cells swapped for hold are left alone.
    set setup_floor  10.0
    set setup_swaps  0
    set setup_paths  {}
    foreach path_end [find_timing_paths -path_delay max -corner ss -slack_max $setup_floor \
                          -group_path_count 200 -endpoint_path_count 1] {
        set cells {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {![catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst] && $inst ne "NULL" && \
                [lsearch -exact $cells $inst] < 0} {
                lappend cells $inst
            }
        }
        lappend setup_paths [list [get_full_name [get_property $path_end endpoint]] $cells]
    }
    foreach entry $setup_paths {
        lassign $entry endpoint cells
        set target [get_pins -quiet $endpoint]
        if {$target eq ""} {
            set target [get_ports $endpoint]
        }
        foreach inst $cells {
            set master [[$inst getMaster] getName]
            if {[dict exists $tried [$inst getName]] || ![regexp {^(BUF.*_ASAP7_75t_)R$} $master -> stem]} {
                continue
            }
            dict set tried [$inst getName] 1
            $inst swapMaster [[ord::get_db] findMaster ${stem}L]
            set hold_met 1
            foreach corner {ss ff} {
                set hold_path [find_timing_paths -path_delay min -corner $corner -to $target]
                if {$hold_path eq "" || [get_property $hold_path slack] < $hold_floor} {
                    set hold_met 0
                }
            }
            if {!$hold_met} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                continue
            }
            lappend swaps [list [$inst getName] ${stem}L]
            incr setup_swaps
            set setup_path [find_timing_paths -path_delay max -corner ss -to $target]
            if {[get_property $setup_path slack] >= $setup_floor} {
                break
            }
        }
    }
    puts "Setup swaps: $setup_swaps"

    # Vt recovery
    # Release 1.2 keeps an SLVT cell only where a routed path needs it. The
    # SLVT cells outside the clock tree are swapped to their LVT twins in
    # rounds, one for each threshold of their output pin's setup slack at
    # SS, highest first, with the slacks read again at the start of each
    # round. A round's band is kept if the worst setup slack at SS stays at
    # or above the recovery floor, or the slack before recovery if that is
    # lower, and the worst hold at SS and FF gets no worse. A band that
    # fails is tried again with its upper half of slacks, and its lower half
    # waits for the next round; a failing band of 16 cells or fewer stays
    # SLVT. Bisection of one band of all candidates took over 90 minutes on
    # release 1.0's routed engine.
    #
    # After the swaps and the pin queries above, the timer's incremental
    # worst slack read -1427.5 ps at SS on release 1.0's routed engine where
    # a full update read +10.0 ps. Each reading here follows a full update.
    if {$engine_vt_recovery} {
        set vt_floor      15.0
        set vt_thresholds {320 160 80 40 25 15}
        proc vt_meets {floor hold_ss hold_ff} {
            sta::find_timing_cmd 1
            return [expr {[engine_slack ss max] >= $floor && [engine_slack ss min] >= $hold_ss && \
                          [engine_slack ff min] >= $hold_ff}]
        }
        proc vt_output_slack {inst pin_name} {
            set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/$pin_name"]
            if {$pin eq "" || [catch {expr {min([get_property $pin slack_max_rise], \
                                               [get_property $pin slack_max_fall])}} slack]} {
                return ""
            }
            return $slack
        }
        set pool {}
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)SL$} $master -> stem] || [dict exists $tried [$inst getName]] || \
                [[ord::get_db] findMaster ${stem}L] eq "NULL"} {
                continue
            }
            set output ""
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                    set output $iterm
                    break
                }
            }
            if {$output eq "" || [[$output getNet] getSigType] eq "CLOCK"} {
                continue
            }
            lappend pool [list $inst $stem $master [[$output getMTerm] getName]]
        }
        set vt_candidates [llength $pool]

        sta::find_timing_cmd 1
        set vt_setup [expr {min($vt_floor, [engine_slack ss max])}]
        set vt_swaps  0
        set vt_trials 0
        foreach threshold $vt_thresholds {
            sta::find_timing_cmd 1
            set band {}
            set rest {}
            foreach entry $pool {
                set slack [vt_output_slack [lindex $entry 0] [lindex $entry 3]]
                if {$slack ne "" && $slack >= $threshold} {
                    lappend band [list $slack $entry]
                } else {
                    lappend rest $entry
                }
            }
            set band [lsort -real -decreasing -index 0 $band]
            set kept 0
            while {[llength $band]} {
                set hold_ss [engine_slack ss min]
                set hold_ff [engine_slack ff min]
                foreach item $band {
                    lassign [lindex $item 1] inst stem master
                    $inst swapMaster [[ord::get_db] findMaster ${stem}L]
                }
                incr vt_trials
                if {[vt_meets $vt_setup $hold_ss $hold_ff]} {
                    foreach item $band {
                        lassign [lindex $item 1] inst stem master
                        dict set tried [$inst getName] 1
                        lappend swaps [list [$inst getName] ${stem}L]
                    }
                    incr kept [llength $band]
                    break
                }
                foreach item $band {
                    lassign [lindex $item 1] inst stem master
                    $inst swapMaster [[ord::get_db] findMaster $master]
                }
                sta::find_timing_cmd 1
                if {[llength $band] <= 16} {
                    break
                }
                set half [expr {[llength $band] / 2}]
                foreach item [lrange $band $half end] {
                    lappend rest [lindex $item 1]
                }
                set band [lrange $band 0 [expr {$half - 1}]]
            }
            incr vt_swaps $kept
            puts [format "Vt recovery at %5.1f ps of slack: %5d cells swapped, %d trials so far" \
                $threshold $kept $vt_trials]
            set pool $rest
        }
        sta::find_timing_cmd 1
        puts "Vt recovery: $vt_swaps of $vt_candidates SLVT cells swapped to LVT in $vt_trials trials"
    }

    set list [open $hold_swaps w]
    foreach swap $swaps {
        puts $list $swap
    }
    close $list
    puts "Hold and setup swaps: [llength $swaps]"
    report_engine_slack "Routed, extracted, after hold and setup swaps"
    exit
}

if {[file exists $hold_swaps]} {
    set list [open $hold_swaps]
    foreach line [split [string trim [read $list]] \n] {
        if {$line ne ""} {
            lassign $line name master
            [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
        }
    }
    close $list
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only, in every flavour, since a gap takes the implant of its
# neighbours. The decap cells carry M1 inside them, which can come too close
# to the router's vias on neighbouring pins once the wires exist.
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
# Both are written before extraction, which drops the router's patches.
write_db  $build_dir/final.odb
write_def $build_dir/final.def

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source flow/engine/corners.tcl
extract_engine $build_dir/final.spef

report_engine_slack "Routed, extracted"
report_clock_arrivals $report_dir/final_clock.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/final_paths.rpt
report_checks -path_delay min -corner ss -group_path_count 10 -digits 1 >> $report_dir/final_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 >> $report_dir/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_design_area

write_engine_status final "extracted"
