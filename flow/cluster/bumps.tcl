# ============================================================================
# bumps.tcl : supply feed points under the chip's bumps
# ============================================================================
#
# BUMP_DB=build/cluster/pdn.odb openroad -exit -no_init flow/cluster/bumps.tcl
#
# Prints the [power] sources of signoff/spgemm_cluster.toml. Sourced without
# BUMP_DB, it only defines bump_feed_points for grid_drop.tcl.

# ----------------------------------------------------------------------------
# Bump grid
# ----------------------------------------------------------------------------
# Each rail has a bump every 50 um in both directions, and the VSS grid is
# offset from the VDD grid by 25 um along both axes. The pattern is centred
# on the die, and every 16 um pad lies wholly on it. A bump feeds each M9
# strap of its rail that runs under its pad, at the pad's centre line and
# 6 um either side of it.
proc bump_feed_points {block net} {
    set dbu     [$block getDefUnits]
    set die     [$block getDieArea]
    set pitch   50.0
    set pad     16.0
    set die_x   [expr {[$die dx] / double($dbu)}]
    set die_y   [expr {[$die dy] / double($dbu)}]
    set grid    [dict create VDD {0.0 0.0} VSS {25.0 25.0}]
    set columns [expr {int(floor(($die_x - $pad - 25.0) / $pitch)) + 1}]
    set rows    [expr {int(floor(($die_y - $pad - 25.0) / $pitch)) + 1}]
    set first_x [expr {($die_x - ($columns - 1) * $pitch - 25.0) / 2.0}]
    set first_y [expr {($die_y - ($rows - 1) * $pitch - 25.0) / 2.0}]

    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    set straps [lsort -real -unique $straps]
    if {[llength $straps] == 0} {
        error "No M9 strap on $net"
    }

    lassign [dict get $grid $net] offset_x offset_y
    set points {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x     [expr {$first_x + $offset_x + $column * $pitch}]
            set y     [expr {$first_y + $offset_y + $row * $pitch}]
            set under 0
            foreach strap $straps {
                if {abs($strap - $x) <= $pad / 2.0} {
                    foreach shift {-6.0 0.0 6.0} {
                        lappend points [list $strap [expr {$y + $shift}]]
                    }
                    incr under
                }
            }
            if {$under == 0} {
                error [format "No $net strap under the bump at %.3f %.3f" $x $y]
            }
        }
    }
    return [list [expr {$columns * $rows}] $points]
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
if {[info exists ::env(BUMP_DB)]} {
    read_db $::env(BUMP_DB)
    foreach net {VDD VSS} {
        lassign [bump_feed_points [ord::get_db_block] $net] bumps points
        puts "# $net: $bumps bumps, [llength $points] feed points"
        puts "sources.$net = \["
        foreach point $points {
            puts [format {    ["M9", %.3f, %.3f],} {*}$point]
        }
        puts "\]"
    }
}
