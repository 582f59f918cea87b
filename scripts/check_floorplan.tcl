# ============================================================================
# check_floorplan.tcl : floorplan, pin and scan rules of the engine
# ============================================================================

source flow/engine/settings.tcl

set database $::env(ENGINE_DB)
read_db $database
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set failures 0

proc rule {name passed detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set macros      {}
set scan_flops  {}
set plain_flops {}
set clock_gates {}
set macro_area  0.0
set logic_area  0.0
set added_area  0.0
set unplaced    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$inst getSourceType] eq "TIMING"} {
        set added_area [expr {$added_area + $area}]
    } else {
        set logic_area [expr {$logic_area + $area}]
    }
    switch -regexp -- $name {
        {^SDFH}             { lappend scan_flops $inst }
        {^ICG}              { lappend clock_gates $inst }
        {^(DFF|SDFL|DHL|DLL)} { lappend plain_flops $inst }
    }
}
set placed [expr {$unplaced == 0}]
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Before placement the netlist's cells are judged against the target. After
# placement the cells added by repair are counted too, against the ceiling
# that leaves room for the clock tree and hold repair.
set utilization [expr {$logic_area / $free_area}]
if {!$placed} {
    rule utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
        [format "%.1f %% of %.0f um2, target %.0f +- %.0f %%" [expr {100 * $utilization}] $free_area \
            [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
} else {
    set total [expr {($logic_area + $added_area) / $free_area}]
    rule utilization [expr {$total <= $placed_utilization_limit}] \
        [format "%.1f %% of %.0f um2 (netlist %.1f %%, repair %.1f %%), at most %.0f %% when placed" \
            [expr {100 * $total}] $free_area [expr {100 * $utilization}] \
            [expr {100 * $added_area / $free_area}] [expr {100 * $placed_utilization_limit}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc grown {box margin} {
    return [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                 [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set expected_counts [dict create fakeram7_64x256 2 fakeram7_64x21 2 fakeregfile_64x64 4]
set found_counts    [dict create]
set outside {}
set off_grid {}
set wrong_orientation {}
set pins_away {}
foreach inst $macros {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    dict incr found_counts $master
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside $name
    }
    lassign [$inst getLocation] x y
    if {($x - [$core xMin]) % round($site_width * $dbu) != 0 || $y % round($macro_step_y * $dbu) != 0} {
        lappend off_grid $name
    }
    if {[$inst getOrient] ne [dict get $macro_orientation $master]} {
        lappend wrong_orientation "$name [$inst getOrient]"
    }
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            lassign [$iterm getAvgXY] ok pin_center_x pin_center_y
            lappend pin_x $pin_center_x
        }
    }
    if {[tcl::mathfunc::min {*}$pin_x] < [$box xMax] - round(1.0 * $dbu)} {
        lappend pins_away $name
    }
}
rule macro_count [expr {$found_counts eq $expected_counts || [lsort -stride 2 $found_counts] eq [lsort -stride 2 $expected_counts]}] \
    "found $found_counts"
rule macro_inside [expr {[llength $outside] == 0}] \
    [expr {[llength $outside] ? "outside the core or not fixed: $outside" : "[llength $macros] macros fixed inside the core"}]
rule macro_grid [expr {[llength $off_grid] == 0}] \
    [expr {[llength $off_grid] ? "off the site grid or M4 pitch: $off_grid" : "origins on the site grid and the M4 pitch"}]
rule macro_orientation [expr {[llength $wrong_orientation] == 0 && [llength $pins_away] == 0}] \
    [expr {[llength $wrong_orientation] || [llength $pins_away] ? "wrong: $wrong_orientation pins not east: $pins_away" : "as designed, every macro's pins face east"}]

# Keep-outs: a halo round every macro, and a wider band along the pin edge
# of the value SRAMs and of the accumulators, free of other macros.
set clashes {}
foreach a $macros {
    set box_a  [$a getBBox]
    set master [[$a getMaster] getName]
    set zones  [list [grown $box_a [expr {round($macro_halo * $dbu)}]]]
    set band   [dict get {fakeram7_64x256 value_pin_keepout fakeram7_64x21 macro_halo fakeregfile_64x64 accumulator_keepout} $master]
    set depth  [expr {round([set $band] * $dbu)}]
    lappend zones [list [$box_a xMax] [$box_a yMin] [expr {[$box_a xMax] + $depth}] [$box_a yMax]]
    foreach b $macros {
        if {$a eq $b} {
            continue
        }
        set box_b [$b getBBox]
        foreach zone $zones {
            if {[overlaps $zone [list [$box_b xMin] [$box_b yMin] [$box_b xMax] [$box_b yMax]]]} {
                lappend clashes "[$b getName] in keep-out of [$a getName]"
            }
        }
    }
}
rule macro_keepout [expr {[llength $clashes] == 0}] \
    [expr {[llength $clashes] ? [join [lsort -unique $clashes] "; "] : "halo $macro_halo um, pin bands $value_pin_keepout and $accumulator_keepout um clear"}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set middle   [expr {([$die yMin] + [$die yMax]) / 2.0}]
set window   [expr {$clock_window * [$die dy]}]
set off_edge {}
set wrong_layer {}
set wrong_half {}
set clock_offset ""
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        lappend off_edge "$name (no pin)"
        continue
    }
    foreach bpin $bpins {
        foreach shape [$bpin getBoxes] {
            if {[$shape xMax] != [$die xMax]} {
                lappend off_edge $name
            }
            if {[[$shape getTechLayer] getName] ni $pin_layers} {
                lappend wrong_layer "$name [[$shape getTechLayer] getName]"
            }
            set y [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
            if {[string match wr_* $name] && $y <= $middle} {
                lappend wrong_half $name
            }
            if {[string match res_* $name] && $y >= $middle} {
                lappend wrong_half $name
            }
            if {$name eq "clk"} {
                set clock_offset [expr {abs($y - $middle)}]
            }
        }
    }
}
rule pin_edge [expr {[llength $off_edge] == 0}] \
    [expr {[llength $off_edge] ? "not on the east edge: [lrange [lsort -unique $off_edge] 0 9]" : "$signal_pins signal pins on the east edge"}]
rule pin_layers [expr {[llength $wrong_layer] == 0}] \
    [expr {[llength $wrong_layer] ? "not on $pin_layers: [lrange $wrong_layer 0 9]" : "every signal pin on $pin_layers"}]
rule pin_halves [expr {[llength $wrong_half] == 0}] \
    [expr {[llength $wrong_half] ? "wrong half: [lrange [lsort -unique $wrong_half] 0 9]" : "wr_ pins in the upper half, res_ pins in the lower half"}]
rule clock_pin [expr {$clock_offset ne "" && $clock_offset <= $window}] \
    [expr {$clock_offset eq "" ? "clk has no pin" : [format "clk %.2f um from the middle, at most %.2f" [um $clock_offset] [um $window]]}]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set top_routing [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high_shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via   [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
                set layer [$via getTopLayer]
            } else {
                set layer [$wire getTechLayer]
            }
            if {[$layer getRoutingLevel] > [[$tech findLayer M6] getRoutingLevel]} {
                lappend high_shapes "[$net getName] [$layer getName]"
            }
        }
    }
}
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                lappend supply_layers [[$shape getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
rule routing_layers [expr {$top_routing <= [[$tech findLayer M6] getRoutingLevel] && [llength $high_shapes] == 0}] \
    "flow settings $min_routing_layer to $max_routing_layer, [llength $high_shapes] shapes above M6"
# The grid is built after scan replacement, so an unplaced database may not
# have its supply pins yet.
if {!$placed && [llength $supply_layers] == 0} {
    puts [format "%-4s %-22s %s" "N/A" supply_pins "no grid before the power stage"]
} else {
    rule supply_pins [expr {$supply_layers eq $supply_pin_layer}] "supply pins on [expr {[llength $supply_layers] ? $supply_layers : {no layer}}]"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# A scan enable or chain link may pass through buffers and inverter pairs
# that repair inserted; the trace follows them back to the source.
proc source_of {net} {
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master kind]} {
            return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
        }
        if {$kind eq "INV"} {
            incr inversions
        }
        set net "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
    return [list "" $inversions]
}

set loose_enables {}
foreach inst [concat $scan_flops $clock_gates] {
    lassign [source_of [[$inst findITerm SE] getNet]] origin inversions
    if {$origin ne "scan_en" || $inversions % 2} {
        lappend loose_enables [$inst getName]
    }
}
rule scan_flops [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] \
    "[llength $scan_flops] scan flops, [llength $plain_flops] without scan: [lrange [lmap i $plain_flops {$i getName}] 0 4]"
rule scan_enable [expr {[llength $loose_enables] == 0}] \
    [expr {[llength $loose_enables] ? "SE not on scan_en: [lrange [lmap i $loose_enables {set i}] 0 4]" : "every SE of [llength $scan_flops] flops and [llength $clock_gates] gates on scan_en"}]

# Chains are stitched after global placement, so an unplaced database has
# none yet and the rule is not judged there.
if {!$placed} {
    puts [format "%-4s %-22s %s" "N/A" scan_chains "not stitched before placement"]
} else {
    set linked [dict create]
    set broken {}
    foreach flop $scan_flops {
        lassign [source_of [[$flop findITerm SI] getNet]] origin inversions
        if {$origin eq ""} {
            lappend broken "[$flop getName] has no scan input"
        } elseif {[dict exists $linked $origin]} {
            lappend broken "$origin feeds two scan inputs"
        } else {
            dict set linked $origin [$flop getName]
        }
    }
    set lengths {}
    for {set chain 0} {$chain < 4} {incr chain} {
        set link   "scan_in\[$chain\]"
        set length 0
        while {[dict exists $linked $link] && $length <= [llength $scan_flops]} {
            set link "[dict get $linked $link]/QN"
            incr length
        }
        lassign [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] tail inversions
        if {$length == 0 || $tail ne $link} {
            lappend broken "chain $chain ends at $link, scan_out\[$chain\] comes from [expr {$tail eq "" ? "nothing" : $tail}]"
        }
        lappend lengths $length
    }
    set total [tcl::mathop::+ {*}$lengths]
    rule scan_chains [expr {[llength $broken] == 0 && $total == [llength $scan_flops]}] \
        "lengths $lengths for [llength $scan_flops] scan flops[expr {[llength $broken] ? ": [lrange $broken 0 3]" : ""}]"
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Every functional input is captured and every functional output driven by
# a flop in the band along the pin edge, through port buffers and at most
# one gate (the reset gate of an input register).
proc sinks_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[sinks_of [$output getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

if {!$placed} {
    puts [format "%-4s %-22s %s" "N/A" port_registers "not placed yet"]
} else {
    set band_west [expr {[$core xMax] - round($port_band_width * $dbu)}]
    set strays {}
    set count  0
    set tied   0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(clk|scan_|test_mode)} $name]} {
            continue
        }
        set flops {}
        if {[$bterm getIoType] eq "INPUT"} {
            foreach iterm [sinks_of [$bterm getNet]] {
                set inst [$iterm getInst]
                if {[string match SDFH* [[$inst getMaster] getName]]} {
                    lappend flops $inst
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        foreach sink [sinks_of [$output getNet]] {
                            lappend flops [$sink getInst]
                        }
                    }
                }
            }
        } else {
            lassign [source_of [$bterm getNet]] origin inversions
            set driver [$block findInst [lindex [split $origin /] 0]]
            if {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]} {
                incr tied
                continue
            }
            lappend flops $driver
        }
        foreach flop $flops {
            incr count
            if {$flop eq "NULL" || ![string match SDFH* [[$flop getMaster] getName]]} {
                lappend strays "$name reaches no register"
            } elseif {[[$flop getBBox] xMin] < $band_west} {
                lappend strays "[$flop getName] at x [um [[$flop getBBox] xMin]]"
            }
        }
    }
    rule port_registers [expr {[llength $strays] == 0}] \
        [expr {[llength $strays] ? "outside the $port_band_width um band: [lrange $strays 0 4]" : "$count port registers within $port_band_width um of the pin edge, $tied outputs tied"}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures of the rules failed on $database"
if {$failures} {
    exit 1
}
