# ============================================================================
# global_place.tcl : port registers, global placement and scan chains
# ============================================================================

source flow/engine/settings.tcl

read_db $build_dir/pdn.odb
source flow/engine/timing.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The flops that capture an input pin or drive an output pin, directly or
# through one gate (a reset gate, buffer or inverter), are fixed beside
# their pins before the rest is placed around them. The placer would
# otherwise pull a wr_data register halfway to the value SRAMs, and the
# budget at the pin would depend on the orientation.
proc scan_flop {iterm} {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        return $inst
    }
    return ""
}

set port_flops [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk scan_en test_mode}} {
        continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach iterm [$net getITerms] {
        set flops [scan_flop $iterm]
        if {$flops eq ""} {
            foreach other [[$iterm getInst] getITerms] {
                if {[$other getNet] eq "NULL" || [$other getSigType] ne "SIGNAL"} {
                    continue
                }
                if {[$iterm isOutputSignal] && [$other isInputSignal]} {
                    set driver [[$other getNet] getFirstOutput]
                    if {$driver ne "NULL"} {
                        lappend flops [scan_flop $driver]
                    }
                } elseif {[$iterm isInputSignal] && [$other isOutputSignal]} {
                    foreach sink [[$other getNet] getITerms] {
                        if {[$sink isInputSignal]} {
                            lappend flops [scan_flop $sink]
                        }
                    }
                }
            }
        }
        foreach flop $flops {
            if {$flop ne ""} {
                dict set port_flops $flop $pin_y
            }
        }
    }
}

# Each register goes into the free sites nearest its pin, filling rows from
# the east end and stepping over the taps.
set band_west [expr {[$core xMax] - round($port_band_width * $dbu)}]
set site      [expr {round($site_width * $dbu)}]
set row_fill   [dict create]
set row_taps   [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] >= [$core xMax] - $site} {
        dict set row_fill   [$box yMin] [$box xMax]
        dict set row_taps   [$box yMin] {}
        dict set row_orient [$box yMin] [$row getOrient]
    }
}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[dict exists $row_taps [$box yMin]] && [$box xMax] > $band_west} {
            dict lappend row_taps [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
}

set rows [lsort -integer [dict keys $row_fill]]
foreach entry [lsort -integer -index 1 [dict values [dict map {flop pin_y} $port_flops {list $flop $pin_y}]]] {
    lassign $entry flop pin_y
    set width  [[$flop getMaster] getWidth]
    set placed 0
    foreach row [lsort -command [list apply {{target a b} {expr {abs($a - $target) - abs($b - $target)}}} $pin_y] $rows] {
        set x [expr {[dict get $row_fill $row] - $width}]
        foreach tap [lsort -integer -decreasing -index 0 [dict get $row_taps $row]] {
            lassign $tap tap_west tap_east
            if {$x < $tap_east && $x + $width > $tap_west} {
                set x [expr {$tap_west - $width}]
            }
        }
        set x [expr {[$core xMin] + $site * (($x - [$core xMin]) / $site)}]
        if {$x >= $band_west} {
            $flop setOrient [dict get $row_orient $row]
            $flop setLocation $x $row
            $flop setPlacementStatus FIRM
            dict set row_fill $row $x
            set placed 1
            break
        }
    }
    if {!$placed} {
        error "No room in the port band for [$flop getName]"
    }
}
puts "Port registers: [dict size $port_flops] flops fixed beside their pins"

global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Repair may resize a port register later, so the legalizer must be free to
# shift it by a few sites.
dict for {flop pin_y} $port_flops {
    $flop setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/engine/scan_stitch.tcl

# The placer's timing repair adds buffers, whose supply pins join the grid's
# nets here.
global_connect

write_db $build_dir/global_place.odb
