# ============================================================================
# engine_place.tcl : place the ECO cells around the locked layout
# ============================================================================

source flow/eco/engine_settings.tcl

read_db $eco_dir/patched.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill out
# ----------------------------------------------------------------------------
# The new cells take the filler sites as well as the holes that the removed
# gates left; fill is placed again at the finish.
remove_fillers

# ----------------------------------------------------------------------------
# Start positions
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the pins it connects to, the new
# cells' own positions settling over a few rounds. Nets of more than 24
# pins (clock, scan enable, reset) are left out of the mean.
set new_cells {}
foreach line [read_list $new_cells_file] {
    lappend new_cells [find_inst $block [lindex $line 0]]
}
set new_set [dict create]
foreach inst $new_cells {
    dict set new_set [$inst getName] 1
}

set die     [$block getDieArea]
set centre  [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
set fixed   [dict create]
set movable [dict create]
foreach inst $new_cells {
    set fixed_points {}
    set partners {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > 24} {
            continue
        }
        foreach other $pins {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {[dict exists $new_set [$other_inst getName]]} {
                lappend partners $other_inst
            } else {
                lappend fixed_points [lrange [$other getAvgXY] 1 2]
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} {
                lappend fixed_points [list $x $y]
            }
        }
    }
    dict set fixed [$inst getName] $fixed_points
    dict set movable [$inst getName] $partners
}

set position [dict create]
foreach inst $new_cells {
    set points [dict get $fixed [$inst getName]]
    if {[llength $points]} {
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set position [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    } else {
        dict set position [$inst getName] $centre
    }
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set points [dict get $fixed [$inst getName]]
        foreach partner [dict get $movable [$inst getName]] {
            lappend points [dict get $position [$partner getName]]
        }
        if {![llength $points]} {
            continue
        }
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set position [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}
foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Every cell of the frozen layout is locked, so that only the new cells
# move, and set back to PLACED afterwards.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_set [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Displacement from the start positions, as a check on crowding
set moved 0.0
set worst 0.0
foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    set distance [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double([$block getDbUnitsPerMicron])}]
    set moved [expr {$moved + $distance}]
    set worst [expr {max($worst, $distance)}]
}
set mean [expr {[llength $new_cells] ? $moved / [llength $new_cells] : 0.0}]
puts [format "Legalization moved the new cells %.2f um on average, %.2f um at most" $mean $worst]

write_db $eco_dir/placed.odb
write_eco_status place [format "cells %d  legalization mean %.2f um  worst %.2f um" [llength $new_cells] $mean $worst]
