# ============================================================================
# floorplan.tcl : outline, macros, pins and taps of the engine
# ============================================================================

source flow/engine/settings.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_verilog $build_dir/orfs/results/asap7/spgemm_engine/base/1_2_yosys.v
link_design spgemm_engine

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Each flop is counted at the area of the scan flop that replaces it.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regsub {^DFFHQNx(\d)_} [$master getName] {SDFHx\1_} scan_name]} {
        set scan_master [[ord::get_db] findMaster $scan_name]
        set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

set core_area   [expr {$macro_area + $cell_area / $target_utilization}]
set core_width  [expr {$site_width * 2 * round(sqrt($core_area / $aspect_ratio) / ($site_width * 2))}]
set core_height [expr {$row_height * 8 * ceil($core_area / $core_width / ($row_height * 8))}]
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan \
    -site        asap7sc7p5t \
    -die_area    [list 0 0 $die_width $die_height] \
    -core_area   [list $core_margin_x $core_margin_y \
                      [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Positions are given from the core's lower left corner in um. They are
# rounded onto the macro step, so that pins land on tracks, and kept inside
# the core.
proc place_engine_macro {inst x y} {
    global core_margin_x core_margin_y core_width core_height
    global macro_step_x macro_step_y macro_orientation
    set master [$inst getMaster]
    set name   [$master getName]
    set dbu    [[ord::get_db_block] getDefUnits]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set die_x  [expr {$macro_step_x * round(($core_margin_x + $x) / $macro_step_x)}]
    set die_y  [expr {$macro_step_y * round(($core_margin_y + $y) / $macro_step_y)}]
    if {$die_x < $core_margin_x} {
        set die_x [expr {$die_x + $macro_step_x}]
    }
    if {$die_y < $core_margin_y} {
        set die_y [expr {$die_y + $macro_step_y}]
    }
    if {$die_x + $width > $core_margin_x + $core_width} {
        set die_x [expr {$die_x - $macro_step_x}]
    }
    if {$die_y + $height > $core_margin_y + $core_height} {
        set die_y [expr {$die_y - $macro_step_y}]
    }
    place_macro -macro_name [$inst getName] -location [list $die_x $die_y] \
        -orientation [dict get $macro_orientation $name]
    puts [format "Macro %-40s %-18s %8.3f %8.3f %s" [$inst getName] $name $die_x $die_y \
        [dict get $macro_orientation $name]]
}

proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set value_srams  [macros_of $block fakeram7_64x256]
set mask_srams   [macros_of $block fakeram7_64x21]
set accumulators [macros_of $block fakeregfile_64x64]

proc width_of {inst} {
    return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDefUnits])}]
}
proc height_of {inst} {
    return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDefUnits])}]
}

set value_width  [width_of  [lindex $value_srams 0]]
set value_height [height_of [lindex $value_srams 0]]
set mask_height  [height_of [lindex $mask_srams 0]]
set acc_height   [height_of [lindex $accumulators 0]]

# Value SRAMs
# The A SRAM stands above the centre line and the B SRAM below it, both
# flush with the west edge, so that their pin edges form one band.
foreach inst $value_srams {
    if {[string match "*a_values*" [$inst getName]]} {
        place_engine_macro $inst 0 [expr {$core_height / 2 + $value_gap / 2}]
    } else {
        place_engine_macro $inst 0 [expr {$core_height / 2 - $value_gap / 2 - $value_height}]
    }
}

# Mask SRAMs
foreach inst $mask_srams {
    if {[string match "*a_masks*" [$inst getName]]} {
        place_engine_macro $inst 0 [expr {$core_height - $mask_height}]
    } else {
        place_engine_macro $inst 0 0
    }
}

# Accumulator register files
# Lanes 0 and 1 keep theirs on the north edge and lanes 2 and 3 on the south
# edge, east of the gather band, each with its pin edge facing east.
set lane_west  [expr {$value_width + $value_pin_keepout}]
set lane_east  [expr {$core_width - $port_band_width}]
set lane_pitch [expr {($lane_east - $lane_west) / 2}]
set lane 0
foreach inst $accumulators {
    set x [expr {$lane_west + ($lane % 2) * $lane_pitch}]
    if {$lane < 2} {
        place_engine_macro $inst $x [expr {$core_height - $acc_height}]
    } else {
        place_engine_macro $inst $x 0
    }
    incr lane
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every signal pin is on the east edge, which faces the spine in R0. The
# dispatcher stream takes the upper half and the output stream the lower
# half, with the clock, reset, status and test pins at the middle. Pins are
# spread evenly over their span, alternating between M4 and M6 tracks.
proc place_pin_column {names low high} {
    global die_width
    set tracks [dict create M4 {0.012 0.048 0.024 0.096} M6 {0.016 0.064 0.032 0.128}]
    set step   [expr {($high - $low) / [llength $names]}]
    set index  0
    foreach name $names {
        set layer [lindex {M4 M6} [expr {$index % 2}]]
        lassign [dict get $tracks $layer] offset pitch width length
        set y [expr {$low + ($index + 0.5) * $step}]
        set y [expr {$offset + $pitch * round(($y - $offset) / $pitch)}]
        place_pin -pin_name $name -layer $layer -location [list $die_width $y] \
            -pin_size [list $length $width] -force_to_die_boundary
        incr index
    }
}

set write_pins  {}
set result_pins {}
set centre_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
        continue
    }
    switch -glob -- $name {
        wr_*    { lappend write_pins  $name }
        res_*   { lappend result_pins $name }
        default { lappend centre_pins $name }
    }
}

set middle     [expr {$die_height / 2}]
set centre_gap [expr {$clock_window * $die_height}]
set centre_low [lrange [lsort -dictionary $centre_pins] 0 [expr {[llength $centre_pins] / 2 - 1}]]
set centre_top [lrange [lsort -dictionary $centre_pins] [expr {[llength $centre_pins] / 2}] end]

place_pin_column [lsort -dictionary $write_pins]  [expr {$middle + $centre_gap}] $die_height
place_pin_column $centre_top                      [expr {$middle + 0.5}] [expr {$middle + $centre_gap}]
place_pin_column $centre_low                      [expr {$middle - $centre_gap}] [expr {$middle - 0.5}]
place_pin_column [lsort -dictionary $result_pins] 0 [expr {$middle - $centre_gap}]

# The clock pin sits at the middle of the edge.
place_pin_column clk [expr {$middle - 0.024}] [expr {$middle + 0.024}]

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell \
    -distance           $tap_distance \
    -tapcell_master     TAPCELL_ASAP7_75t_L \
    -endcap_master      TAPCELL_ASAP7_75t_L \
    -halo_width_x       $macro_halo \
    -halo_width_y       $macro_halo

report_design_area
write_db $build_dir/floorplan.odb
