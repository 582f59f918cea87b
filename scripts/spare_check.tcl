# ============================================================================
# spare_check.tcl : spare islands, their ties and register distance
# ============================================================================

set level    $::env(SPARE_CHECK_LEVEL)
set database $::env(SPARE_CHECK_DB)
set bound    $::env(SPARE_CHECK_BOUND)
set csv_file [expr {[info exists ::env(SPARE_CHECK_CSV)] ? $::env(SPARE_CHECK_CSV) : ""}]

set expected_islands [dict get {engine 32 cluster 16} $level]
set island_contents [dict create \
    SDFHx1_ASAP7_75t_L  2 \
    INVx1_ASAP7_75t_L   3 \
    NAND2x1_ASAP7_75t_L 2 \
    NOR2x1_ASAP7_75t_L  2 \
    AND3x1_ASAP7_75t_L  1 \
    AND4x1_ASAP7_75t_L  2 \
    AND5x1_ASAP7_75t_L  2 \
    AO21x1_ASAP7_75t_L  1 \
    OA21x2_ASAP7_75t_L  1 \
    AO22x1_ASAP7_75t_L  1 \
    BUFx2_ASAP7_75t_L   2 \
    BUFx4f_ASAP7_75t_L  1 \
    TIELOx1_ASAP7_75t_L 2]

if {![file readable $database]} {
    error "missing database $database"
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set failures 0
set passes   0

proc rule {name passed detail} {
    global failures passes
    puts [format "%-4s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {$passed} {
        incr passes
    } else {
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc short_list {items} {
    set shown [lrange $items 0 4]
    if {[llength $items] > 5} {
        lappend shown "and [expr {[llength $items] - 5}] more"
    }
    return [join $shown ", "]
}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------
set islands   [dict create]
set misnamed  {}
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        if {[regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> island]} {
            dict lappend islands $island $inst
        } else {
            lappend misnamed $name
        }
    } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
        lappend registers $inst
    }
}
rule islands [expr {[dict size $islands] == $expected_islands && ![llength $misnamed]}] \
    "[dict size $islands] islands, $expected_islands expected for $level[expr {[llength $misnamed] ? "; names out of pattern: [short_list $misnamed]" : ""}]"

set wrong_contents {}
dict for {island insts} $islands {
    set found [dict create]
    foreach inst $insts {
        dict incr found [[$inst getMaster] getName]
    }
    set expected [lsort -stride 2 $island_contents]
    if {[lsort -stride 2 $found] ne $expected} {
        lappend wrong_contents "$island ([llength $insts] cells)"
    }
}
if {![dict size $islands]} {
    rule contents 0 "no islands to count"
} else {
    rule contents [expr {![llength $wrong_contents]}] \
        [expr {[llength $wrong_contents] ? "islands off the list: [short_list $wrong_contents]" : "22 cells an island, as listed"}]
}

# ----------------------------------------------------------------------------
# Cells and connections
# ----------------------------------------------------------------------------
# A leaf is a net that a buffer of the clock tree drives: its driver's
# input chain, through buffers, inverters and clock gates, reaches the clk
# port. Release 1.2's engine takes its spare flops into the tree, which can
# give them leaves of their own, so a leaf need not reach another register.
proc is_leaf {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk"} {
                return 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            set input [$inst findITerm A]
        } elseif {[regexp {^ICG} $master]} {
            set input [$inst findITerm CLK]
        } else {
            return 0
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

set touchable {}
set unplaced  {}
set untied    {}
set unclocked {}
set driven    {}
set leaves    [dict create]
set spare_count 0
dict for {island insts} $islands {
    foreach inst $insts {
        set name [$inst getName]
        if {![$inst isDoNotTouch]} {
            lappend touchable $name
        }
        set box [$inst getBBox]
        if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend unplaced $name
        }
        if {[string match TIELO* [[$inst getMaster] getName]]} {
            continue
        }
        incr spare_count
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin  [[$iterm getMTerm] getName]
            set net  [$iterm getNet]
            if {[$iterm getIoType] eq "OUTPUT"} {
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    lappend driven $name/$pin
                }
                continue
            }
            if {$net eq "NULL"} {
                lappend untied $name/$pin
                continue
            }
            if {$pin eq "CLK"} {
                if {[is_leaf $net]} {
                    dict set leaves [$net getName] 1
                } else {
                    lappend unclocked $name/$pin
                }
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]] ||
                ![string match spare_${island}_* [[$driver getInst] getName]]} {
                lappend untied $name/$pin
            }
        }
    }
}
# A rule over the spares fails on an empty list of spares too.
proc spare_rule {name items failing passing} {
    global spare_count
    if {!$spare_count} {
        rule $name 0 "no spare cells in the database"
    } elseif {[llength $items]} {
        rule $name 0 "$failing: [short_list $items]"
    } else {
        rule $name 1 $passing
    }
}
spare_rule placed     $unplaced  "not placed in the core" "every spare and tie placed in the core"
spare_rule dont_touch $touchable "not dont_touch" "every spare and tie is dont_touch"
spare_rule ties       $untied    "inputs not on a tie of their island" "every data input on a tie of its island"
spare_rule clocks     $unclocked "flop clocks off the leaves" "every spare flop on a leaf ([dict size $leaves] leaves)"
spare_rule outputs    $driven    "outputs connected" "every output open"

# ----------------------------------------------------------------------------
# Register distance
# ----------------------------------------------------------------------------
# Centre to centre, Manhattan. The islands' boxes bound the search.
set island_spares [dict create]
dict for {island insts} $islands {
    set points {}
    foreach inst $insts {
        if {![string match TIELO* [[$inst getMaster] getName]]} {
            lappend points [centre $inst]
        }
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    dict set island_spares $island [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] $points]
}

set worst      -1
set worst_name ""
set over       0
foreach register $registers {
    lassign [centre $register] x y
    set order {}
    dict for {island entry} $island_spares {
        lassign $entry x0 y0 x1 y1
        set gap [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
        lappend order [list $island $gap]
    }
    set best ""
    foreach item [lsort -real -index 1 $order] {
        lassign $item island gap
        if {$best ne "" && $gap >= $best} {
            break
        }
        foreach point [lindex [dict get $island_spares $island] 4] {
            lassign $point px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
            }
        }
    }
    if {$best eq ""} {
        break
    }
    if {[um $best] > $bound} {
        incr over
    }
    if {$best > $worst} {
        set worst $best
        set worst_name [$register getName]
    }
}
if {![llength $registers] || $worst < 0} {
    rule distance 0 "no distance measured: [llength $registers] registers, [dict size $island_spares] islands"
} else {
    rule distance [expr {$over == 0}] [format "%d registers, farthest %.2f um from a spare (%s), %d over the bound of %s um" \
        [llength $registers] [um $worst] $worst_name $over $bound]
}

# ----------------------------------------------------------------------------
# Island table
# ----------------------------------------------------------------------------
if {$csv_file ne ""} {
    set channel [open $csv_file w]
    puts $channel "# Generated by scripts/spare_check.tcl (make $csv_file) from $database: spare islands of $level"
    puts $channel "island,cells,x_min_um,y_min_um,x_max_um,y_max_um,clock_leaf"
    foreach island [lsort -dictionary [dict keys $islands]] {
        set insts [dict get $islands $island]
        set boxes [lmap inst $insts {$inst getBBox}]
        set leaf  ""
        foreach inst $insts {
            set clock [$inst findITerm CLK]
            if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
                lappend leaf [string map {\\ {}} [[$clock getNet] getName]]
            }
        }
        puts $channel [format "%s,%d,%.3f,%.3f,%.3f,%.3f,%s" $island [llength $insts] \
            [um [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]] \
            [um [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]] \
            [um [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]] \
            [um [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]] \
            [join [lsort -unique $leaf] " "]]
    }
    close $channel
    puts "Island table written to $csv_file"
}

puts "spare check $level: $passes passed, $failures failed"
if {$failures} {
    exit 1
}
