# ============================================================================
# picture_spares.tcl : layout picture of the spare islands
# ============================================================================

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

# The picture keeps the macros, the spare cells and the wires of the nets
# that the files in PICTURE_NETS list, if any. Everything else is taken
# out of the session's copy, since the command-line renderer has no
# highlight.
set keep_nets {}
foreach path [expr {[info exists ::env(PICTURE_NETS)] ? $::env(PICTURE_NETS) : ""}] {
    set channel [open $path r]
    foreach name [split [string trim [read $channel]] "\n"] {
        dict set keep_nets $name 1
    }
    close $channel
}

foreach net [$block getNets] {
    if {[dict exists $keep_nets [string map {\\ {}} [$net getName]]]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
        continue
    }
    $inst setDoNotTouch false
    odb::dbInst_destroy $inst
}

# Each island, named by the spare cells' common prefix, gets a placement
# blockage around it, 3 um wide on every side, which the renderer draws
# however small the cells are at the picture's scale.
set margin [expr {3 * [$block getDefUnits]}]
set islands {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[^_]+)_} [$inst getName] -> island]} {
        continue
    }
    set box [$inst getBBox]
    if {[dict exists $islands $island]} {
        lassign [dict get $islands $island] x0 y0 x1 y1
        dict set islands $island [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set islands $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
dict for {island box} $islands {
    lassign $box x0 y0 x1 y1
    odb::dbBlockage_create $block [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
        [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}
puts "islands [dict size $islands]"

save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
