# ============================================================================
# finish.tcl : hold swaps, fill, final database and extracted timing
# ============================================================================

source flow/engine/settings.tcl

read_db $build_dir/routed.odb

set report_dir $build_dir/reports
set block      [ord::get_db_block]
set hold_swaps $report_dir/hold_swaps.txt

# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
proc extract_engine {spef} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef -corner ss $spef
    read_spef -corner ff $spef
}

# ----------------------------------------------------------------------------
# Hold swaps
# ----------------------------------------------------------------------------
# Flat timing at the top reads hold inside the engine a few picoseconds
# worse, so paths left under 5 ps at either corner get one cell swapped from
# LVT or SLVT to the RVT cell of the same footprint, which needs no new
# wire. A swap is kept only if setup still meets and the worst hold
# at each corner gets no worse. Extraction drops the router's patches, so a
# first session (ENGINE_HOLD_PASS) only lists the swaps.
if {[info exists ::env(ENGINE_HOLD_PASS)]} {
    set ::clock_tree_built 1
    source flow/engine/corners.tcl
    extract_engine $build_dir/routed.spef
    report_engine_slack "Routed, extracted, before hold swaps"

    set hold_floor 5.0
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
                while {$driver ne "NULL"} {
                    set cell [$driver getInst]
                    if {[regexp {_ASAP7_75t_(L|SL)$} [[$cell getMaster] getName]]} {
                        lappend starts $cell
                        break
                    }
                    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
                        break
                    }
                    set driver [[[$cell findITerm A] getNet] getFirstOutput]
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
            $inst swapMaster [[ord::get_db] findMaster ${stem}R]
            if {[engine_slack ss max] < 0 || [engine_slack ss min] < $hold_ss || \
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
    # bands of their output pin's setup slack at SS, most slack first. A
    # band is kept if the worst setup slack stays above the recovery floor,
    # or the slack before recovery if that is lower, and the worst hold at
    # both corners gets no worse, and tried again in halves otherwise. One
    # cell at a time took over 20 minutes.
    if {$engine_vt_recovery} {
        set vt_floor   15.0
        set candidates {}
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
            set pin [get_pins [string map {\\ {}} [$inst getName]]/[[$output getMTerm] getName]]
            if {[catch {expr {min([get_property $pin slack_max_rise], [get_property $pin slack_max_fall])}} slack]} {
                continue
            }
            if {$slack >= $vt_floor} {
                lappend candidates [list $inst $slack $stem $master]
            }
        }
        set candidates [lsort -real -decreasing -index 1 $candidates]

        proc vt_band_meets {floor hold_ss hold_ff} {
            return [expr {[engine_slack ss max] >= $floor && [engine_slack ss min] >= $hold_ss && \
                          [engine_slack ff min] >= $hold_ff}]
        }
        set vt_swaps 0
        set vt_setup [expr {min($vt_floor, [engine_slack ss max])}]
        set bands [list $candidates]
        while {[llength $bands]} {
            set band  [lindex $bands 0]
            set bands [lrange $bands 1 end]
            set hold_ss [engine_slack ss min]
            set hold_ff [engine_slack ff min]
            foreach entry $band {
                lassign $entry inst slack stem master
                $inst swapMaster [[ord::get_db] findMaster ${stem}L]
            }
            if {[vt_band_meets $vt_setup $hold_ss $hold_ff]} {
                foreach entry $band {
                    lassign $entry inst slack stem master
                    dict set tried [$inst getName] 1
                    lappend swaps [list [$inst getName] ${stem}L]
                }
                incr vt_swaps [llength $band]
                continue
            }
            foreach entry $band {
                lassign $entry inst slack stem master
                $inst swapMaster [[ord::get_db] findMaster $master]
            }
            if {[llength $band] > 8} {
                set half  [expr {[llength $band] / 2}]
                set bands [concat [list [lrange $band 0 [expr {$half - 1}]] [lrange $band $half end]] $bands]
            }
        }
        puts "Vt recovery: $vt_swaps of [llength $candidates] SLVT cells with $vt_floor ps or more swapped to LVT"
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
