# ============================================================================
# check_floorplan.tcl : floorplan, pin and scan rules of the cluster
# ============================================================================
#
# openroad -exit -no_init flow/cluster/check_floorplan.tcl   (database in CLUSTER_DB)

source flow/cluster/settings.tcl

set database $::env(CLUSTER_DB)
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

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set engines      [dict create]
set scan_flops   {}
set plain_flops  {}
set synchronizer {}
set clock_gates  {}
set cells        {}
set cell_area    0.0
set engine_area  0.0
set unplaced     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        dict set engines [$inst getName] $inst
        set engine_area [expr {$engine_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
    switch -regexp -- $name {
        {^SDFH}               { lappend scan_flops $inst }
        {^ICG}                { lappend clock_gates $inst }
        {^DFFASRHQN}          { lappend synchronizer $inst }
        {^(DFF|SDFL|DHL|DLL)} { lappend plain_flops $inst }
    }
}
set placed [expr {$unplaced == 0}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The die follows from the engine's die, the spine, the channel and the
# bands, as the floorplan derives it.
set engine_master [[ord::get_db] findMaster spgemm_engine]
set engine_width  [um [$engine_master getWidth]]
set engine_height [um [$engine_master getHeight]]
set die_width     [um [$die dx]]
set die_height    [um [$die dy]]
set ratio         [expr {$die_height / $die_width}]
set width_excess  [expr {$die_width - 2 * $engine_width - $spine_width}]
set height_excess [expr {$die_height - 2 * $engine_height - $channel_height - 2 * $band_height}]
rule outline [expr {abs($width_excess) <= $site_width && abs($height_excess) <= 2 * $engine_step_y + $row_height
                    && $ratio >= 1.3 && $ratio <= 1.5}] \
    [format "die %.3f x %.3f um, %.2f:1, %.3f and %.3f um off the derivation from the engine's %.3f x %.3f um" \
        $die_width $die_height $ratio $width_excess $height_excess $engine_width $engine_height]

set free_area   [expr {[um [$core dx]] * [um [$core dy]] - $engine_area}]
set utilization [expr {$cell_area / $free_area}]
rule utilization [expr {$utilization <= $place_density}] \
    [format "%.1f %% of %.0f um2 in the spine and bands, at most %.0f %%" \
        [expr {100 * $utilization}] $free_area [expr {100 * $place_density}]]

# ----------------------------------------------------------------------------
# Engines
# ----------------------------------------------------------------------------
# Engines 0 and 1 on the west side in R0, 2 and 3 on the east side in MY,
# even ones north. Each is fixed, flush with its side of the die, on the
# step that keeps its pins on the top's tracks, and has its signal pins on
# the edge that faces the spine.
set misplaced {}
set pins_away {}
set boxes     [dict create]
foreach index {0 1 2 3} {
    set name "u_engine$index"
    if {![dict exists $engines $name]} {
        lappend misplaced "$name missing"
        continue
    }
    set inst [dict get $engines $name]
    set box  [$inst getBBox]
    dict set boxes $name [corners $box]
    set west        [expr {$index < 2}]
    set orientation [expr {$west ? "R0" : "MY"}]
    set flush       [expr {$west ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
    if {![$inst isFixed] || [$inst getOrient] ne $orientation || !$flush ||
        [$box yMin] % round($engine_step_y * $dbu) != 0} {
        lappend misplaced "$name [$inst getOrient] at ([um [$box xMin]], [um [$box yMin]])"
    }
    set spine_edge [expr {$west ? [$box xMax] : [$box xMin]}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        if {abs($x - $spine_edge) > round(1.0 * $dbu)} {
            lappend pins_away "$name/[[$iterm getMTerm] getName]"
        }
    }
}
if {[dict size $engines] != 4} {
    lappend misplaced "[dict size $engines] engines in the database"
}
rule engine_placement [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "not as designed: $misplaced" : "four engines fixed, flush with the sides, R0 west and MY east, on the $engine_step_y um step"}]
rule engine_pins [expr {[llength $pins_away] == 0}] \
    [expr {[llength $pins_away] ? "pins away from the spine: [lrange $pins_away 0 4]" : "every engine signal pin on the edge facing the spine"}]

# North above south on each side, no overlap, and a channel of at most
# 10 um between them.
set layout {}
if {[dict size $boxes] == 4} {
    lassign [dict get $boxes u_engine0] w_nx0 w_ny0 w_nx1 w_ny1
    lassign [dict get $boxes u_engine1] w_sx0 w_sy0 w_sx1 w_sy1
    lassign [dict get $boxes u_engine2] e_nx0 e_ny0 e_nx1 e_ny1
    lassign [dict get $boxes u_engine3] e_sx0 e_sy0 e_sx1 e_sy1
    set west_channel [um [expr {$w_ny0 - $w_sy1}]]
    set east_channel [um [expr {$e_ny0 - $e_sy1}]]
    set spine        [um [expr {$e_nx0 - $w_nx1}]]
    foreach channel [list $west_channel $east_channel] {
        if {$channel <= 0 || $channel > 10.0} {
            lappend layout [format "channel %.3f um" $channel]
        }
    }
    if {abs($spine - $spine_width) > $site_width} {
        lappend layout [format "spine %.3f um" $spine]
    }
    if {[um $w_sy0] < $band_height - $engine_step_y || [um [expr {[$die yMax] - $w_ny1}]] < $band_height - $engine_step_y} {
        lappend layout "bands under $band_height um"
    }
    rule engine_spacing [expr {[llength $layout] == 0}] \
        [format "channels %.3f and %.3f um, spine %.3f um%s" $west_channel $east_channel $spine \
            [expr {[llength $layout] ? ": $layout" : ""}]]
} else {
    rule engine_spacing 0 "four engines are needed to measure the channels and the spine"
}

# Keep-outs: no cell inside an engine's halo or in a channel.
set intruders {}
if {[dict size $boxes] == 4} {
    set halo  [expr {round($engine_halo * $dbu)}]
    set zones {}
    dict for {name box} $boxes {
        lassign $box x0 y0 x1 y1
        lappend zones [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    }
    lappend zones [list [lindex [dict get $boxes u_engine1] 0] [lindex [dict get $boxes u_engine1] 3] \
                        [expr {[lindex [dict get $boxes u_engine0] 2] + $halo}] [lindex [dict get $boxes u_engine0] 1]]
    lappend zones [list [expr {[lindex [dict get $boxes u_engine2] 0] - $halo}] [lindex [dict get $boxes u_engine3] 3] \
                        [lindex [dict get $boxes u_engine2] 2] [lindex [dict get $boxes u_engine2] 1]]
    foreach inst $cells {
        if {![$inst isPlaced]} {
            continue
        }
        set box [corners [$inst getBBox]]
        foreach zone $zones {
            if {[overlaps $zone $box]} {
                lappend intruders [$inst getName]
                break
            }
        }
    }
}
rule engine_keepout [expr {[llength $intruders] == 0 && [dict size $boxes] == 4}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells in a halo or channel: [lrange $intruders 0 4]" : "halo $engine_halo um and channels clear of cells"}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Ingress, AXI, clock, phase, resets and test inputs on the north edge,
# egress and scan outputs on the south edge, all over the spine on M5 or M7.
set span_low  [expr {([$die xMin] + [$die xMax]) / 2.0 - $pin_span * $dbu / 2.0}]
set span_high [expr {([$die xMin] + [$die xMax]) / 2.0 + $pin_span * $dbu / 2.0}]
set wrong_edge  {}
set wrong_layer {}
set outside     {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set south [regexp {^(out_|scan_out)} $name]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        lappend wrong_edge "$name (no pin)"
        continue
    }
    foreach bpin $bpins {
        foreach shape [$bpin getBoxes] {
            set edge_y [expr {$south ? [$die yMin] : [$die yMax]}]
            if {($south && [$shape yMin] != $edge_y) || (!$south && [$shape yMax] != $edge_y)} {
                lappend wrong_edge $name
            }
            if {[[$shape getTechLayer] getName] ni $pin_layers} {
                lappend wrong_layer "$name [[$shape getTechLayer] getName]"
            }
            if {[$shape xMin] < $span_low || [$shape xMax] > $span_high} {
                lappend outside $name
            }
        }
    }
}
rule pin_edges [expr {[llength $wrong_edge] == 0}] \
    [expr {[llength $wrong_edge] ? "on the wrong edge: [lrange [lsort -unique $wrong_edge] 0 9]" : "$signal_pins signal pins, egress and scan outputs south, the rest north"}]
rule pin_layers [expr {[llength $wrong_layer] == 0}] \
    [expr {[llength $wrong_layer] ? "not on $pin_layers: [lrange $wrong_layer 0 9]" : "every signal pin on $pin_layers"}]
rule pin_span [expr {[llength $outside] == 0}] \
    [expr {[llength $outside] ? "outside the $pin_span um over the spine: [lrange [lsort -unique $outside] 0 9]" : "every pin within the $pin_span um centred on the spine"}]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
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
rule routing_layers [expr {[[$tech findLayer $max_routing_layer] getRoutingLevel] <= [[$tech findLayer M7] getRoutingLevel]}] \
    "flow settings $min_routing_layer to $max_routing_layer for signals"
# The grid is built after scan replacement, so an earlier database has
# neither grid wires nor supply pins.
set supply_net [$block findNet VDD]
set grid_wires [expr {$supply_net eq "NULL" ? 0 : [llength [$supply_net getSWires]]}]
if {$grid_wires == 0 && [llength $supply_layers] == 0} {
    puts [format "%-4s %-22s %s" "N/A" supply_pins "no grid before the power stage"]
} else {
    rule supply_pins [expr {$supply_layers eq $supply_pin_layer}] \
        "supply pins on [expr {[llength $supply_layers] ? $supply_layers : {no layer}}]"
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

set stray_synchronizers [lmap inst $synchronizer {
    expr {[string match {u_*_reset_sync.u_*} [$inst getName]] ? [continue] : [$inst getName]}
}]
rule scan_flops [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0 && [llength $synchronizer] == 4
                       && [llength $stray_synchronizers] == 0}] \
    "[llength $scan_flops] scan flops, [llength $synchronizer] synchronizer flops, [llength $plain_flops] without scan"

set loose_enables {}
foreach inst [concat $scan_flops $clock_gates] {
    lassign [source_of [[$inst findITerm SE] getNet]] origin inversions
    if {$origin ne "scan_en" || $inversions % 2} {
        lappend loose_enables [$inst getName]
    }
}
rule scan_enable [expr {[llength $loose_enables] == 0}] \
    [expr {[llength $loose_enables] ? "SE not on scan_en: [lrange $loose_enables 0 4]" : "every SE of [llength $scan_flops] flops and [llength $clock_gates] gates on scan_en"}]

# Engine chains pass straight from the top's ports to the engines' pins.
set miswired {}
foreach index {0 1 2 3} {
    set inst [expr {[dict exists $engines u_engine$index] ? [dict get $engines u_engine$index] : ""}]
    for {set bit 0} {$bit < 4} {incr bit} {
        set chain [expr {4 + 4 * $index + $bit}]
        if {$inst eq ""} {
            lappend miswired "chain $chain"
            continue
        }
        lassign [source_of [[$inst findITerm "scan_in\[$bit\]"] getNet]] origin inversions
        if {$origin ne "scan_in\[$chain\]" || $inversions % 2} {
            lappend miswired "u_engine$index/scan_in\[$bit\] from $origin"
        }
        lassign [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] origin inversions
        if {$origin ne "u_engine$index/scan_out\[$bit\]" || $inversions % 2} {
            lappend miswired "scan_out\[$chain\] from $origin"
        }
    }
}
rule engine_chains [expr {[llength $miswired] == 0}] \
    [expr {[llength $miswired] ? "miswired: [lrange $miswired 0 4]" : "chains 4 to 19 run from the ports through the engines"}]

# The top's chains 0 to 2 hold clk flops only and chain 3 axi_clk flops
# only, so that none passes between the two branches without a lockup
# latch. Chains are stitched after global placement.
if {!$placed} {
    puts [format "%-4s %-22s %s" "N/A" scan_chains "not stitched before placement"]
} else {
    set axi_clock [[[$block findInst u_clock_divider.u_axi_clock_gate.u_icg] findITerm GCLK] getNet]
    set linked [dict create]
    set broken {}
    foreach flop $scan_flops {
        lassign [source_of [[$flop findITerm SI] getNet]] origin inversions
        if {$origin eq ""} {
            lappend broken "[$flop getName] has no scan input"
        } elseif {[dict exists $linked $origin]} {
            lappend broken "$origin feeds two scan inputs"
        } else {
            dict set linked $origin $flop
        }
    }
    set lengths {}
    for {set chain 0} {$chain < 4} {incr chain} {
        set link   "scan_in\[$chain\]"
        set length 0
        while {[dict exists $linked $link] && $length <= [llength $scan_flops]} {
            set flop [dict get $linked $link]
            set on_axi [expr {[source_of [[$flop findITerm CLK] getNet]] ne "" &&
                              [[$flop findITerm CLK] getNet] eq $axi_clock}]
            if {$on_axi != ($chain == 3)} {
                lappend broken "[$flop getName] on the wrong branch for chain $chain"
            }
            set link "[$flop getName]/QN"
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
# Verdict
# ----------------------------------------------------------------------------
puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures of the rules failed on $database"
if {$failures} {
    exit 1
}
