# ============================================================================
# spares.tcl : spare-cell islands on a routed database
# ============================================================================

proc spare_setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set level [spare_setting SPARE_LEVEL engine]
if {$level ni {engine cluster}} {
    error "SPARE_LEVEL must be engine or cluster, not $level"
}
source flow/$level/settings.tcl

set spare_dir  [spare_setting SPARE_BUILD build/spare/$level]
set start_db   [spare_setting SPARE_START build/eco/$level/final.odb]
set step       [spare_setting SPARE_STEP place]
set report_dir $spare_dir/reports
file mkdir $spare_dir $report_dir

set spare_list_file   $spare_dir/spare_cells.txt
set changed_nets_file $spare_dir/changed_nets.txt
set access_nets_file  $spare_dir/route_access_nets.txt
set summary_file      $spare_dir/summary.txt

proc read_list {file} {
    if {![file exists $file]} {
        return {}
    }
    set channel [open $file]
    set items [split [string trim [read $channel]] \n]
    close $channel
    return [lsearch -all -inline -not -exact $items ""]
}

proc write_list {file items} {
    set channel [open $file w]
    foreach item $items {
        puts $channel $item
    }
    close $channel
}

proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
    }
    return $inst
}

# ----------------------------------------------------------------------------
# Island contents
# ----------------------------------------------------------------------------
# Placed in this order, so that the flops and ties take the sites nearest
# the island's point.
set island_cells {
    sdfh  SDFHx1   2
    tie   TIELOx1  2
    and5  AND5x1   2
    and4  AND4x1   2
    ao22  AO22x1   1
    oa21  OA21x2   1
    ao21  AO21x1   1
    and3  AND3x1   1
    bufx4 BUFx4f   1
    nand  NAND2x1  2
    nor   NOR2x1   2
    buf   BUFx2    2
    inv   INVx1    3
}
set spare_flavour L

# A top island stays within this distance (um) of a register, half the
# engine's leaf diameter, so that its flops' clock stubs load their leaves
# by little more than a clock pin.
set spare_clock_reach 10

set halo [expr {$level eq "engine" ? $macro_halo : $engine_halo}]
set fillers [concat {*}[lmap flavour {L R SL} {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]

proc set_level_routing {} {
    global level min_routing_layer max_routing_layer min_clock_layer clock_routing
    if {$level eq "engine"} {
        set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    } else {
        set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing
    }
}

# ============================================================================
# Step place: islands, ties, clocks and global route
# ============================================================================
# Step flow does the same inside the engine flow of release 1.2, sourced by
# place.tcl on the placed rows before the clock tree: no lock, fill or
# route, and the spare flops join the clock net as sinks of the tree.
proc island_points {block} {
    global level
    set core [$block getCoreArea]
    set points {}
    if {$level eq "engine"} {
        for {set row 0} {$row < 8} {incr row} {
            for {set column 0} {$column < 4} {incr column} {
                set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / 4.0}]
                set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / 8.0}]
                lappend points r${row}c${column} [expr {round($x)}] [expr {round($y)}]
            }
        }
        return $points
    }

    # The spine runs between the west engines' east edges and the east
    # engines' west edges, from the south engines' foot to the north
    # engines' top. The bands lie between the engines and the core edges.
    set west_x  [$core xMin]
    set east_x  [$core xMax]
    set south_y [$core yMax]
    set north_y [$core yMin]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            set west_x [expr {max($west_x, [$box xMax])}]
        } else {
            set east_x [expr {min($east_x, [$box xMin])}]
        }
        set south_y [expr {min($south_y, [$box yMin])}]
        set north_y [expr {max($north_y, [$box yMax])}]
    }
    set spine_x    [expr {($west_x + $east_x) / 2.0}]
    set north_band [expr {($north_y + [$core yMax]) / 2.0}]
    set south_band [expr {([$core yMin] + $south_y) / 2.0}]

    # The top's registers fill only part of each region. The bands hold them
    # within about 40 um of the spine, and the spine has almost none beside
    # the lower half of the north engines. Spread over the whole band, the end
    # islands put their flops 51 to 67 um from the nearest clock leaf (trial
    # placement for run P2), a stub longer than the leaf itself. Each region's
    # islands are therefore spread evenly over the span of its registers, and
    # an island with no register within reach moves along the region to the
    # nearest one.
    set regions [dict create spine {} north {} south {}]
    foreach inst [$block getInsts] {
        if {![is_register [[$inst getMaster] getName]] || [is_spare [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {$y > $north_y} {
            dict lappend regions north [list $x $y]
        } elseif {$y < $south_y} {
            dict lappend regions south [list $x $y]
        } elseif {$x > $west_x && $x < $east_x} {
            dict lappend regions spine [list $x $y]
        }
    }
    set reach [expr {$::spare_clock_reach * [$block getDbUnitsPerMicron]}]
    foreach {region count axis across} [list spine 8 1 $spine_x north 4 0 $north_band south 4 0 $south_band] {
        set registers [dict get $regions $region]
        if {![llength $registers]} {
            error "no registers in the $region region of the top"
        }
        set along [lsort -real [lmap register $registers {lindex $register $axis}]]
        set low   [lindex $along 0]
        set high  [lindex $along end]
        for {set index 0} {$index < $count} {incr index} {
            set position [expr {$low + ($index + 0.5) * ($high - $low) / $count}]
            set point [expr {$axis ? [list $across $position] : [list $position $across]}]
            set nearest ""
            foreach register $registers {
                set gap [expr {abs([lindex $register 0] - [lindex $point 0]) + abs([lindex $register 1] - [lindex $point 1])}]
                if {$nearest eq "" || $gap < $nearest_gap} {
                    set nearest $register
                    set nearest_gap $gap
                }
            }
            if {$nearest_gap > $reach} {
                set closest ""
                foreach value $along {
                    if {$closest eq "" || abs($value - $position) < abs($closest - $position)} {
                        set closest $value
                    }
                }
                puts [format "Island %s%d has no register within %.0f um and moves %.2f um along the region" \
                    $region $index $::spare_clock_reach [expr {abs($closest - $position) / [$block getDbUnitsPerMicron]}]]
                set position $closest
                set point [expr {$axis ? [list $across $position] : [list $position $across]}]
            }
            lappend points $region$index [expr {round([lindex $point 0])}] [expr {round([lindex $point 1])}]
        }
    }
    return $points
}

# Macro boxes grown by their halo
proc keepouts {block margin} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    return $boxes
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

# An island point on a macro or its halo goes to the nearest point of a
# row outside it. Rows are cut back round every macro's halo, and a point
# in a sliver between two halos has no row either.
proc free_point {x y boxes} {
    global row_segments row_height_dbu
    set blocked 0
    foreach box $boxes {
        if {[inside $x $y $box]} {
            set blocked 1
        }
    }
    set best ""
    dict for {level_index segments} $row_segments {
        foreach segment $segments {
            lassign $segment x0 x1 site orient y0
            set y1 [expr {$y0 + $row_height_dbu}]
            set near_x [expr {min(max($x, $x0), $x1)}]
            set near_y [expr {min(max($y, $y0), $y1)}]
            set gap [expr {abs($near_x - $x) + abs($near_y - $y)}]
            if {$best eq "" || $gap < $best_gap} {
                set best [list $near_x $near_y]
                set best_gap $gap
            }
        }
    }
    if {$best eq ""} {
        error "no rows in the block"
    }
    if {!$blocked && $best_gap == 0} {
        return [list $x $y]
    }
    return $best
}

# Free sites, row by row. Each row level (the rows' common y) keeps the
# row segments on it and the intervals that placed cells take there.
proc build_site_map {block} {
    global row_segments row_height_dbu row_base occupied free_cache site_gap
    set site_gap     [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_segments [dict create]
    set occupied     [dict create]
    set free_cache   [dict create]
    set row_base     ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$row_base eq "" || [$box yMin] < $row_base} {
            set row_base [$box yMin]
        }
        set row_height_dbu [$box dy]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        set level_index [expr {([$box yMin] - $row_base) / $row_height_dbu}]
        dict lappend row_segments $level_index \
            [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box yMin]]
    }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        take_box [$inst getBBox] [cell_gap $inst]
    }
    foreach blockage [$block getBlockages] {
        take_box [$blockage getBBox] 0
    }
}

# Every standard cell keeps one free site on either side against a spare,
# so that no routed pin shares its access points with a new neighbour. A
# pin left without access (DRT-1231) costs a whole attempt of the router.
proc cell_gap {inst} {
    global site_gap
    return [expr {[[$inst getMaster] isBlock] ? 0 : $site_gap}]
}

proc take_box {box gap} {
    global row_height_dbu row_base occupied free_cache
    set first [expr {int(floor(([$box yMin] - $row_base) / double($row_height_dbu)))}]
    set last  [expr {int(ceil(([$box yMax] - $row_base) / double($row_height_dbu))) - 1}]
    for {set level_index $first} {$level_index <= $last} {incr level_index} {
        dict lappend occupied $level_index [list [expr {[$box xMin] - $gap}] [expr {[$box xMax] + $gap}]]
        dict unset free_cache $level_index
    }
}

proc free_intervals {level_index} {
    global row_segments occupied free_cache
    if {[dict exists $free_cache $level_index]} {
        return [dict get $free_cache $level_index]
    }
    set taken [lsort -integer -index 0 [expr {[dict exists $occupied $level_index] ? [dict get $occupied $level_index] : {}}]]
    set free {}
    foreach segment [dict get $row_segments $level_index] {
        lassign $segment x0 x1 site orient y
        set cursor $x0
        foreach interval $taken {
            lassign $interval t0 t1
            if {$t1 <= $cursor || $t0 >= $x1} {
                continue
            }
            if {$t0 > $cursor} {
                lappend free [list $cursor $t0 $x0 $site $orient $y]
            }
            set cursor [expr {max($cursor, $t1)}]
        }
        if {$cursor < $x1} {
            lappend free [list $cursor $x1 $x0 $site $orient $y]
        }
    }
    dict set free_cache $level_index $free
    return $free
}

# The legal site nearest to (x, y) for a cell of the given width: lower-left
# corner, orientation and distance from the cell's centre to the point.
proc nearest_site {x y width height} {
    global row_segments row_height_dbu row_base
    set levels [lsort -integer [dict keys $row_segments]]
    set order {}
    foreach level_index $levels {
        set centre [expr {$row_base + $level_index * $row_height_dbu + $height / 2.0}]
        lappend order [list $level_index [expr {abs($centre - $y)}]]
    }
    set best ""
    foreach entry [lsort -real -index 1 $order] {
        lassign $entry level_index dy
        if {$best ne "" && $dy >= $best_cost} {
            break
        }
        foreach interval [free_intervals $level_index] {
            lassign $interval f0 f1 origin site orient row_y
            if {$f1 - $f0 < $width} {
                continue
            }
            set want [expr {$x - $width / 2.0}]
            set left [expr {$origin + $site * int(ceil(($f0 - $origin) / double($site)))}]
            set right [expr {$origin + $site * int(floor(($f1 - $width - $origin) / double($site)))}]
            if {$right < $left} {
                continue
            }
            set cell_x [expr {$origin + $site * round(($want - $origin) / double($site))}]
            set cell_x [expr {min(max($cell_x, $left), $right)}]
            set cost [expr {abs($cell_x + $width / 2.0 - $x) + $dy}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $cell_x $row_y $orient]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        error "no free site for a cell $width wide near $x $y"
    }
    lappend best $best_cost
    return $best
}

source flow/spare/leaves.tcl

if {$step in {place flow}} {
    if {$step eq "place"} {
        read_db $start_db
    }
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    foreach file [list $access_nets_file $summary_file] {
        file delete -force $file
    }

    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            error "[$inst getName] is already in the database: the stage starts from a database without spares"
        }
    }

    set locked {}
    if {$step eq "place"} {
        # --------------------------------------------------------------------
        # Fill out and lock
        # --------------------------------------------------------------------
        remove_fillers
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        puts "Locked cells: [llength $locked]"

        # --------------------------------------------------------------------
        # Global route of the locked layout
        # --------------------------------------------------------------------
        # The incremental mode needs a global route in the same session. Nets
        # that keep their wires ignore their new guides in detailed route.
        set_level_routing
        if {$level eq "engine"} {
            set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
            global_route -congestion_iterations 50 -verbose \
                -congestion_report_file $report_dir/global_route_congestion.rpt
        } else {
            set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
            global_route -verbose -congestion_report_file $report_dir/global_route_congestion.rpt
        }
        global_route -start_incremental
    }

    # ------------------------------------------------------------------------
    # Island points
    # ------------------------------------------------------------------------
    build_site_map $block
    set boxes  [keepouts $block [expr {round($halo * $dbu)}]]
    set points {}
    set moved  0
    foreach {island x y} [island_points $block] {
        lassign [free_point $x $y $boxes] free_x free_y
        if {$free_x != $x || $free_y != $y} {
            incr moved
            puts [format "Island %-8s moved to the nearest row from (%.2f, %.2f) to (%.2f, %.2f) um" $island \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                [expr {$free_x / double($dbu)}] [expr {$free_y / double($dbu)}]]
        }
        lappend points $island $free_x $free_y
    }

    # ------------------------------------------------------------------------
    # Spare cells
    # ------------------------------------------------------------------------
    set spare_lines {}
    set tie_nets    {}
    set island_insts [dict create]
    foreach {island x y} $points {
        foreach {kind cell count} $island_cells {
            set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
            if {$master eq "NULL"} {
                error "no master ${cell}_ASAP7_75t_$spare_flavour"
            }
            for {set index 0} {$index < $count} {incr index} {
                set name spare_${island}_${kind}_$index
                lassign [nearest_site $x $y [$master getWidth] [$master getHeight]] cell_x cell_y orient cost
                set inst [odb::dbInst_create $block $master $name]
                $inst setOrient $orient
                $inst setLocation $cell_x $cell_y
                $inst setPlacementStatus PLACED
                take_box [$inst getBBox] [cell_gap $inst]
                dict lappend island_insts $island $inst
            }
        }
    }
    puts "Spare cells placed: [llength [concat {*}[dict values $island_insts]]] in [dict size $island_insts] islands"

    # ------------------------------------------------------------------------
    # Ties and clocks
    # ------------------------------------------------------------------------
    # Each input goes to the nearer of its island's two ties, the inputs
    # split evenly between them. The flops' clock pins join the nearest leaf,
    # or in step flow the clock port's net, before the tree is built. The
    # top's islands lie far from its registers, and as sinks of the tree they
    # were clocked 90 to 187 ps after the mean and took real registers on
    # their branches with them (run G2), so in step flow at the cluster the
    # clock pins stay free until cts.tcl joins them to the nearest leaf.
    if {$step eq "place"} {
        set leaves [leaf_nets $block]
        puts "Clock leaf nets: [dict size $leaves]"
    }
    set leaf_joined [dict create]
    foreach {island x y} $points {
        set ties {}
        set inputs {}
        foreach inst [dict get $island_insts $island] {
            if {[string match TIELO* [[$inst getMaster] getName]]} {
                set net [odb::dbNet_create $block "[$inst getName]_low"]
                [$inst findITerm L] connect $net
                lappend ties $inst $net
                lappend tie_nets [$net getName]
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "CLK" && $step eq "flow" && $level eq "cluster"} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "CLK" && $step eq "flow"} {
                    set clock_net [[$block findBTerm clk] getNet]
                    $iterm connect $clock_net
                    dict lappend leaf_joined [$clock_net getName] [$inst getName]
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lassign [$iterm getAvgXY] found pin_x pin_y
                    lassign [nearest_leaf $leaves $pin_x $pin_y] leaf gap
                    if {$leaf eq ""} {
                        error "no clock leaf found for [$inst getName]"
                    }
                    $iterm connect [$block findNet $leaf]
                    dict lappend leaf_joined $leaf [$inst getName]
                    puts [format "%s/CLK joins %s, %.2f um from its nearest register" [$inst getName] $leaf \
                        [expr {$gap / double($dbu)}]]
                    continue
                }
                lappend inputs $iterm
            }
        }
        lassign $ties tie_a net_a tie_b net_b
        set ranked {}
        foreach iterm $inputs {
            lassign [$iterm getAvgXY] found pin_x pin_y
            set gaps {}
            foreach tie [list $tie_a $tie_b] {
                lassign [[$tie findITerm L] getAvgXY] found tie_x tie_y
                lappend gaps [expr {abs($tie_x - $pin_x) + abs($tie_y - $pin_y)}]
            }
            lappend ranked [list $iterm [expr {[lindex $gaps 0] - [lindex $gaps 1]}]]
        }
        set ranked [lsort -real -index 1 $ranked]
        set half [expr {([llength $ranked] + 1) / 2}]
        foreach entry [lrange $ranked 0 [expr {$half - 1}]] {
            [lindex $entry 0] connect $net_a
        }
        foreach entry [lrange $ranked $half end] {
            [lindex $entry 0] connect $net_b
        }
    }
    puts "Tie nets: [llength $tie_nets], clock leaves joined: [dict size $leaf_joined]"

    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect

    # The database refuses new connections to a dont_touch cell, so the
    # mark comes after the ties, clocks and supplies. In step flow the flops
    # stay free until the tree is built, since the tree builder stops on a
    # dont_touch sink (ODB-0370).
    foreach inst [concat {*}[dict values $island_insts]] {
        if {$step eq "place" || ![is_register [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }

    check_placement -verbose
    if {$step eq "place"} {
        global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_spares.rpt
    }

    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # ------------------------------------------------------------------------
    # Lists and database
    # ------------------------------------------------------------------------
    foreach {island x y} $points {
        foreach inst [dict get $island_insts $island] {
            set box [$inst getBBox]
            set links {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                    lappend links [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
                }
            }
            lappend spare_lines [format "%-24s %-22s %-8s %9.3f %9.3f %s" [$inst getName] \
                [[$inst getMaster] getName] $island [expr {[$box xMin] / double($dbu)}] \
                [expr {[$box yMin] / double($dbu)}] [join $links " "]]
        }
    }
    write_list $spare_list_file $spare_lines
    write_list $changed_nets_file [concat $tie_nets [dict keys $leaf_joined]]
    write_list $spare_dir/islands.txt [lmap {island x y} $points {format "%-8s %9.3f %9.3f" $island \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]}]
    set channel [open $summary_file w]
    puts $channel [format "%-24s %8d" "Spare cells" [llength [concat {*}[dict values $island_insts]]]]
    puts $channel [format "%-24s %8d" "Islands" [dict size $island_insts]]
    puts $channel [format "%-24s %8d" "Islands moved to rows" $moved]
    puts $channel [format "%-24s %8d" "Tie nets" [llength $tie_nets]]
    puts $channel [format "%-24s %8d" "Clock leaves joined" [dict size $leaf_joined]]
    close $channel

    if {$step eq "flow"} {
        return
    }
    write_db $spare_dir/global_route.odb
    exit
}

# ============================================================================
# Step route: detailed route of the tie nets and the joined leaves
# ============================================================================
if {$step eq "route"} {
    read_db $spare_dir/global_route.odb
    set block [ord::get_db_block]
    set route_log [spare_setting SPARE_ROUTE_LOG $spare_dir/logs/spare_route.log]

    # The joined leaves lose their wires, as do the nets of pins that an
    # earlier attempt found without an access point (DRT-1231) beside the
    # new cells. Exit code 2 asks for another attempt.
    foreach name [lsort -unique [concat [read_list $changed_nets_file] [read_list $access_nets_file]]] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    puts "Nets to route: $unrouted"

    # Read back from a routed database, the clock wires break their own
    # double-spacing rule by the router's count, although it left no marker
    # when it drew them, and it tears up every neighbourhood to mend them.
    # The rule's spacing is set to each layer's own for this route and put
    # back after, and clock wires that the route left alone get their
    # encoding back.
    set rule_spacing {}
    set rule_wires [dict create]
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
            set copy [odb::dbWire_create $block]
            $copy append [$net getWire]
            dict set rule_wires [$net getName] $copy
        }
    }
    foreach rule [$block getNonDefaultRules] {
        foreach layer [[ord::get_db_tech] getLayers] {
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule ne "NULL"} {
                lappend rule_spacing $layer_rule [$layer_rule getSpacing]
                $layer_rule setSpacing [$layer getSpacing]
            }
        }
    }

    set_level_routing
    set log_start [expr {[file exists $route_log] ? [file size $route_log] : 0}]
    file delete -force $report_dir/route_drc.rpt
    if {[catch {
        detailed_route \
            -output_drc           $report_dir/route_drc.rpt \
            -output_maze          $report_dir/route_maze.log \
            -drc_report_iter_step 10 \
            -verbose              1
    } message]} {
        set access_nets {}
        if {[file exists $route_log]} {
            set channel [open $route_log]
            seek $channel $log_start
            foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]] {
                regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
                set inst [find_inst $block $inst_name]
                if {$inst eq "NULL"} {
                    error "DRT-1231 names $pin, which is not in the block"
                }
                lappend access_nets [[[$inst findITerm $pin_name] getNet] getName]
            }
            close $channel
        }
        if {![llength $access_nets]} {
            error $message
        }
        write_list $access_nets_file [lsort -unique [concat [read_list $access_nets_file] $access_nets]]
        puts "Pins without access point on nets [lsort -unique $access_nets]; the step runs again"
        exit 2
    }

    set markers 0
    if {[file exists $report_dir/route_drc.rpt]} {
        set drc [open $report_dir/route_drc.rpt]
        set markers [regexp -all -line {^\s*violation type} [read $drc]]
        close $drc
    }
    puts "Router markers left: $markers"

    foreach {layer_rule spacing} $rule_spacing {
        $layer_rule setSpacing $spacing
    }

    # The router writes each rule wire back with the rule on every segment,
    # also where the start narrowed to default spacing at a pin (TAPER).
    proc wire_shapes {wire} {
        set shapes {}
        for {set index 0} {$index < [$wire length]} {incr index} {
            set opcode [$wire getOpcode $index]
            switch [expr {$opcode & 0x1f}] {
                3 {
                    continue
                }
                4 - 5 {
                    set opcode [expr {$opcode & ~0x40}]
                }
            }
            lappend shapes $opcode [$wire getData $index]
        }
        return $shapes
    }
    set restored 0
    dict for {name copy} $rule_wires {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL" && [wire_shapes [$net getWire]] eq [wire_shapes $copy]} {
            odb::dbWire_destroy [$net getWire]
            $copy attach $net
            incr restored
        } else {
            odb::dbWire_destroy $copy
        }
    }
    if {[dict size $rule_wires]} {
        puts "Rule wires unchanged by the route: $restored of [dict size $rule_wires]"
    }

    set channel [open $summary_file a]
    puts $channel [format "%-24s %8d" "Nets routed" $unrouted]
    puts $channel [format "%-24s %8d" "Access nets added" [llength [read_list $access_nets_file]]]
    puts $channel [format "%-24s %8d" "Router markers" $markers]
    close $channel

    if {$markers > 0} {
        write_db $spare_dir/routed_markers.odb
        error "Detailed route left $markers markers, see $report_dir/route_drc.rpt"
    }
    write_db $spare_dir/routed.odb
    exit
}

# ============================================================================
# Step finish: fill, final database and extracted timing
# ============================================================================
if {$step eq "finish"} {
    read_db $spare_dir/routed.odb
    set block [ord::get_db_block]

    filler_placement $fillers
    check_placement -verbose

    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
    check_power_grid -net VDD
    check_power_grid -net VSS

    # Both are written before extraction, which drops the router's patches.
    write_db  $spare_dir/final.odb
    write_def $spare_dir/final.def

    # ------------------------------------------------------------------------
    # Extracted timing
    # ------------------------------------------------------------------------
    set ::clock_tree_built 1
    if {$level eq "engine"} {
        source flow/engine/corners.tcl
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spare_dir/final.spef
        read_spef -corner ss $spare_dir/final.spef
        read_spef -corner ff $spare_dir/final.spef
        report_engine_slack "Spares routed, extracted"
        report_clock_arrivals $report_dir/final_clock.rpt
        set setup    [engine_slack ss max]
        set hold_ss  [engine_slack ss min]
        set hold_ff  [engine_slack ff min]
    } else {
        set engine_view     [spare_setting SPARE_ENGINE_VIEWS build/spare/engine/views]
        set build_dir       $spare_dir
        set cluster_corners {SS FF}
        source flow/cluster/timing.tcl
        source flow/cluster/summary.tcl
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spare_dir/final.spef
        foreach corner $cluster_corners {
            read_spef -corner $corner $spare_dir/final.spef
        }
        read_cluster_sdc
        # With SS and FF loaded together axi_clk takes the slow latency up
        # to its gate at FF as well, so its hold is left to sign-off, which
        # times each corner alone.
        set_false_path -hold -from [get_clocks axi_clk]
        set_false_path -hold -to   [get_clocks axi_clk]
        report_stage_slack "spares, on the spare engine views"
        report_clock_tree
        set setup   [worst_slack_at SS max]
        set hold_ss [worst_slack_at SS min]
        set hold_ff [worst_slack_at FF min]
    }
    report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
        > $report_dir/final_paths.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 >> $report_dir/final_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    set spares 0
    set ties   0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            if {[string match TIELO* [[$inst getMaster] getName]]} {
                incr ties
            } else {
                incr spares
            }
        }
    }
    set channel [open $report_dir/spare.rpt w]
    puts $channel "Spare cells of $level from $start_db"
    puts $channel ""
    puts -nonewline $channel [join [read_list $summary_file] \n]
    puts $channel ""
    puts $channel [format "%-24s %8d" "Cells added" [expr {$spares + $ties}]]
    puts $channel [format "%-24s %8d" "  spares" $spares]
    puts $channel [format "%-24s %8d" "  ties" $ties]
    puts $channel [format "%-24s %8.1f ps" "Setup WNS SS" $setup]
    puts $channel [format "%-24s %8.1f ps" "Hold WNS SS" $hold_ss]
    puts $channel [format "%-24s %8.1f ps" "Hold WNS FF" $hold_ff]
    close $channel
    puts [join [read_list $report_dir/spare.rpt] \n]
    exit
}

error "unknown SPARE_STEP $step"
