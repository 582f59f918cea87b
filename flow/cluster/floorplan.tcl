# ============================================================================
# floorplan.tcl : outline, engines, pins and taps of the cluster
# ============================================================================

source flow/cluster/settings.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $engine_view/spgemm_engine.lef
read_verilog $build_dir/synth/1_2_yosys.v
link_design spgemm_cluster

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Two engines side by side with the spine between them, and two engine rows
# with the channel between them and a band above and below.
set engine_master [[ord::get_db] findMaster spgemm_engine]
set engine_width  [expr {[$engine_master getWidth]  / double($dbu)}]
set engine_height [expr {[$engine_master getHeight] / double($dbu)}]

set spine       [expr {$site_width * round($spine_width / $site_width)}]
set die_width   [expr {$site_width * ceil((2 * $engine_width + $spine) / $site_width)}]
set south_y     [expr {$engine_step_y * ceil($band_height / $engine_step_y)}]
set north_y     [expr {$engine_step_y * round(($south_y + $engine_height + $channel_height) / $engine_step_y)}]
set channel     [expr {$north_y - $south_y - $engine_height}]
set die_height  [expr {$row_height * ceil(($north_y + $engine_height + $band_height) / $row_height)}]
set east_x      [expr {$die_width - $engine_width}]

puts [format "Floorplan: engine %.3f x %.3f um, die %.3f x %.3f um, spine %.3f um, channel %.3f um, bands %.3f and %.3f um" \
    $engine_width $engine_height $die_width $die_height [expr {$east_x - $engine_width}] $channel \
    $south_y [expr {$die_height - $north_y - $engine_height}]]

# The engines bring their own block ring and stand flush with the die's
# sides, so the core spans the die's width. Two rows are left off at the
# north and south edges, where the outer rails would cross the die's edge.
initialize_floorplan \
    -site      asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_margin_y $die_width [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Engines
# ----------------------------------------------------------------------------
# Engines 0 and 1 stand west of the spine in R0, engines 2 and 3 east of it
# mirrored about the vertical axis, so that every pin edge faces the spine.
# Even engines are in the north row and odd engines in the south row.
set engines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "spgemm_engine"} {
        continue
    }
    if {![regexp {^u_engine([0-3])$} [$inst getName] -> index]} {
        error "Engine instance [$inst getName] has no place in the floorplan"
    }
    set x           [expr {$index < 2 ? 0.0 : $east_x}]
    set y           [expr {$index % 2 == 0 ? $north_y : $south_y}]
    set orientation [expr {$index < 2 ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    puts [format "Engine %-10s %8.3f %8.3f %s" [$inst getName] $x $y $orientation]
    lappend engines $inst
}
if {[llength $engines] != 4} {
    error "Found [llength $engines] engines, expected 4"
}

# Channels
# The channels between the north and the south engines stay plain. Rows
# that lie wholly in a channel are cut back to the spine between the engine
# halos, so neither cells nor taps land there.
set site       [[lindex [$block getRows] 0] getSite]
set site_dbu   [$site getWidth]
set spine_low  [expr {$site_dbu * int(ceil(($engine_width + $engine_halo) * $dbu / $site_dbu))}]
set spine_high [expr {round(($east_x - $engine_halo) * $dbu)}]
set trimmed    0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < round(($south_y + $engine_height) * $dbu) || [$box yMax] > round($north_y * $dbu)} {
        continue
    }
    set name        [$row getName]
    set orientation [$row getOrient]
    set y           [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $spine_low $y $orientation HORIZONTAL \
        [expr {($spine_high - $spine_low) / $site_dbu}] $site_dbu
    incr trimmed
}
puts "Channels: $trimmed rows cut back to the spine"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pins are spread evenly over the span centred on the spine, alternating
# between M5 and M7 and snapped to the layer's tracks.
proc place_pin_row {names y} {
    global die_width pin_span pin_layers
    set tracks [dict create M5 {0.012 0.048 0.024 0.096} M7 {0.016 0.064 0.032 0.128}]
    set low    [expr {($die_width - $pin_span) / 2}]
    set step   [expr {$pin_span / [llength $names]}]
    set index  0
    foreach name $names {
        set layer [lindex $pin_layers [expr {$index % 2}]]
        lassign [dict get $tracks $layer] offset pitch width length
        set x [expr {$low + ($index + 0.5) * $step}]
        set x [expr {$offset + $pitch * round(($x - $offset) / $pitch)}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size [list $width $length] -force_to_die_boundary
        incr index
    }
}

set axi_pins     {}
set ingress_pins {}
set egress_pins  {}
set scan_inputs  {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    switch -glob -- $name {
        s_axi_*    { lappend axi_pins     $name }
        in_*       { lappend ingress_pins $name }
        out_*      { lappend egress_pins  $name }
        scan_in*   { lappend scan_inputs  $name }
        scan_out*  { lappend scan_outputs $name }
    }
}

set north_pins [concat \
    [lsort -dictionary $axi_pins] \
    scan_en test_mode [lsort -dictionary $scan_inputs] \
    clk axi_phase rst_n axi_rst_n \
    [lsort -dictionary $ingress_pins]]
set south_pins [concat \
    [lsort -dictionary $egress_pins] \
    [lsort -dictionary $scan_outputs]]

place_pin_row $north_pins $die_height
place_pin_row $south_pins 0.0

set placed_pins [expr {[llength $north_pins] + [llength $south_pins]}]
if {$placed_pins != [llength [$block getBTerms]]} {
    error "Placed $placed_pins pins of [llength [$block getBTerms]]"
}
puts "Pins: [llength $north_pins] north, [llength $south_pins] south"

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell \
    -distance       $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   $engine_halo \
    -halo_width_y   $engine_halo

report_design_area
write_db $build_dir/floorplan.odb
