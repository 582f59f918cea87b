# ============================================================================
# leaves.tcl : clock leaves and spare registers, for the spare steps
# ============================================================================

proc is_register {master_name} {
    return [regexp {^(SDF|DFF|ASYNC_DFF)} $master_name]
}

proc is_spare {inst_name} {
    return [string match spare_* $inst_name]
}

# Leaf nets of the clock tree: nets driven by a clock buffer that reach
# register clock pins. Each keeps the places of those pins.
proc leaf_nets {block} {
    set leaves [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![is_register $master] || [is_spare [$inst getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        set net    [$clock_pin getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [$clock_pin getAvgXY] found x y
        dict lappend leaves [$net getName] [list $x $y]
    }
    return $leaves
}

proc nearest_leaf {leaves x y} {
    set best ""
    dict for {name places} $leaves {
        foreach place $places {
            lassign $place px py
            set gap [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $gap < $best_gap} {
                set best $name
                set best_gap $gap
            }
        }
    }
    return [list $best $best_gap]
}
