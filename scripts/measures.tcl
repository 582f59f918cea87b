# ============================================================================
# measures.tcl : area, flavour and clock figures of one level
# ============================================================================

set level $::env(MEASURE_LEVEL)
source flow/$level/settings.tcl

set database       $::env(MEASURE_DATABASE)
set spef           [expr {[info exists ::env(MEASURE_SPEF)] ? $::env(MEASURE_SPEF) : ""}]
set engine_liberty [expr {[info exists ::env(MEASURE_ENGINE_VIEW)] ? $::env(MEASURE_ENGINE_VIEW) : ""}]
set trial_tree     [expr {[info exists ::env(MEASURE_TRIAL_TREE)] && $::env(MEASURE_TRIAL_TREE)}]

# Every figure goes out as one line that the caller parses.
proc figure {name value} {
    puts [format "measure %-28s %s" $name $value]
}

proc note {text} {
    puts "note $text"
}

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
set core        [$block getCoreArea]
set core_area   [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set macro_area  0.0
set cell_area   0.0
set tap_area    0.0
set cell_count  0
set unplaced    0
set flavours    [dict create L 0 R 0 SL 0 other 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr flavours $flavour
    } else {
        dict incr flavours other
    }
}

figure core_area_um2       [format %.1f $core_area]
figure macro_area_um2      [format %.1f $macro_area]
figure cell_area_um2       [format %.1f $cell_area]
figure tap_area_um2        [format %.1f $tap_area]
figure cells               $cell_count
figure unplaced_cells      $unplaced
figure total_utilization_pct [format %.2f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
figure cell_utilization_pct  [format %.2f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
dict for {flavour count} $flavours {
    figure cells_$flavour $count
}

# Ceilings of the flows: the engine's netlist is judged against its target
# before placement, and every placed level against its placement ceiling.
if {$level eq "engine"} {
    if {$unplaced} {
        figure limit_cell_utilization_min_pct [format %.2f [expr {100.0 * ($target_utilization - $utilization_tolerance)}]]
        figure limit_cell_utilization_max_pct [format %.2f [expr {100.0 * ($target_utilization + $utilization_tolerance)}]]
    } else {
        figure limit_cell_utilization_max_pct [format %.2f [expr {100.0 * $placed_utilization_limit}]]
    }
} else {
    figure limit_cell_utilization_max_pct [format %.2f [expr {100.0 * $place_density}]]
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
set library_release [dict create \
    AO     211120.lib.gz \
    INVBUF 220122.lib.gz \
    OA     211120.lib.gz \
    SEQ    220123.lib \
    SIMPLE 211120.lib.gz]
source $platform_dir/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
    dict for {group release} $library_release {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_$release
    }
}
if {$level eq "engine"} {
    foreach macro {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64} {
        read_liberty $platform_dir/lib/NLDM/$macro.lib
    }
} else {
    if {![file readable $engine_liberty]} {
        error "missing engine view $engine_liberty"
    }
    read_liberty $engine_liberty
}

# A database before its clock tree has one clk net to every register. The
# figures of a trial tree built here are never saved, and say so.
set clock_net [[$block findBTerm clk] getNet]
set clock_sinks [llength [$clock_net getITerms]]
if {$clock_sinks > 64} {
    if {!$trial_tree} {
        figure clock_tree none
        note "clk drives $clock_sinks pins directly, so the database has no clock tree"
        puts "MEASURES DONE"
        exit 0
    }
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    create_clock -name clk -period 1250 [get_ports clk]
    clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
        -sink_clustering_enable
    figure clock_tree trial
    note "the clock figures rest on a trial tree built in this session"
} else {
    figure clock_tree built
}

set ::clock_tree_built 1
read_sdc constraints/spgemm_$level.func.sdc

if {$spef ne ""} {
    if {![file readable $spef]} {
        error "missing parasitics $spef"
    }
    read_spef $spef
    figure parasitics extracted
} else {
    source $platform_dir/setRC.tcl
    if {$level eq "cluster"} {
        set_layer_rc -layer M8 -resistance 8.4e-3
        set_layer_rc -layer M9 -resistance 8.9e-3
    }
    estimate_parasitics -placement
    figure parasitics placement
    note "parasitics are estimated from placement"
}

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
# Late arrival of the rising edge at each register of clk, at SS with the
# SDC's derates. Macros (SRAMs, engines) are listed apart from the flops.
set block_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend block_masters [[$inst getMaster] getName]
    }
}

sta::worst_slack_cmd max
set flop_latency  [dict create]
set macro_latency [dict create]
foreach clock {clk axi_clk} {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        continue
    }
    foreach pin [get_pins [all_registers -clock_pins -rise_clock $clock]] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "no arrival at [get_full_name $pin]: $arrival"
        }
        set inst [get_cells -of_objects $pin]
        if {[get_property $inst ref_name] in $block_masters} {
            dict set macro_latency $clock [get_full_name $pin] $arrival
        } else {
            dict set flop_latency $clock [get_full_name $inst] $arrival
        }
    }
}

proc spread {name values} {
    set values [lsort -real $values]
    figure ${name}_count    [llength $values]
    figure ${name}_min_ps   [format %.1f [lindex $values 0]]
    figure ${name}_mean_ps  [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    figure ${name}_max_ps   [format %.1f [lindex $values end]]
    figure ${name}_skew_ps  [format %.1f [expr {[lindex $values end] - [lindex $values 0]}]]
}

dict for {clock latencies} $flop_latency {
    spread ${clock}_flops [dict values $latencies]
}
dict for {clock latencies} $macro_latency {
    spread ${clock}_macros [dict values $latencies]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Registers that capture an input or drive an output of the level, found
# from the timed port paths of the functional mode.
if {$level eq "engine"} {
    set port_flops [dict create]
    foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set port_flops [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]] 1
    }
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
                          -group_path_count 100000 -endpoint_path_count 1] {
        dict set port_flops [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]] 1
    }
    set values {}
    foreach inst [dict keys $port_flops] {
        if {[dict exists $flop_latency clk $inst]} {
            lappend values [dict get $flop_latency clk $inst]
        }
    }
    figure port_registers [llength $values]
    if {[llength $values]} {
        spread port_flops $values
    }
}

puts "MEASURES DONE"
