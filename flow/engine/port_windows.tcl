# ============================================================================
# port_windows.tcl : spine and engine port register clocks, flat
# ============================================================================

set corner       $::env(WINDOW_CORNER)
set engine_run   $::env(WINDOW_ENGINE_RUN)
set cluster_run  $::env(WINDOW_CLUSTER_RUN)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set engines      {u_engine0 u_engine1 u_engine2 u_engine3}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# The release dates are named, because FF ships two SIMPLE_RVT views.
set library_release [dict create \
    AO     211120.lib.gz \
    INVBUF 220122.lib.gz \
    OA     211120.lib.gz \
    SEQ    220123.lib \
    SIMPLE 211120.lib.gz]
foreach flavour {LVT RVT SLVT} {
    dict for {group release} $library_release {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
    }
}
foreach macro {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

read_verilog $engine_run/layout/final.v
read_verilog $cluster_run/layout/final.v
link_design spgemm_cluster
read_spef $cluster_run/parasitics/$corner.spef
foreach engine $engines {
    read_spef -path $engine $engine_run/parasitics/$corner.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The cluster's port reference counts its own registers only, as in its
# sign-off, where the engines are macros.
set ::clock_tree_built 1
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
    set found {}
    foreach object [::sta::all_registers_flat {*}$args] {
        if {![regexp {^u_engine\d/} [get_full_name $object]]} {
            lappend found $object
        }
    }
    return $found
}
read_sdc constraints/spgemm_cluster.func.sdc
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers

set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x21 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# An arrival is taken midway between early and late, as the port reference
# takes it.
proc arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

proc clock_pin {pin} {
    regsub {/[^/]*$} [get_full_name $pin] {} inst
    return [get_pins -quiet $inst/CLK]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set flop_arrivals [dict create]
foreach pin [get_pins [all_registers -clock_pins -rise_clock clk]] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set level [expr {[regexp {^(u_engine\d)/} [get_full_name $pin] -> engine] ? $engine : "top"}]
    dict lappend flop_arrivals $level [arrival $pin]
}

# For each engine pin, the cluster register at its other end, against the
# engine's mean flop arrival. The test controls are static and the spare
# status bits constant.
puts [format "%-6s %-10s %5s %9s %9s %9s %9s %9s" \
    Corner Engine Pins "Mean" "In first" "In last" "Out first" "Out last"]
foreach engine $engines {
    set engine_mean [mean [dict get $flop_arrivals $engine]]
    set offsets [dict create input {} output {}]
    set count 0
    foreach pin [get_pins $engine/*] {
        set port [string range [get_full_name $pin] [string length $engine/] end]
        if {[regexp {^(clk|scan_en|test_mode|status\[[67]\])$} $port]} {
            continue
        }
        set direction [get_property $pin direction]
        foreach other [concat [get_fanin -to $pin -startpoints_only -flat] \
                              [get_fanout -from $pin -endpoints_only -flat]] {
            set clock [clock_pin $other]
            if {$clock ne "" && ![string match $engine/* [get_full_name $clock]]} {
                dict lappend offsets $direction [expr {[arrival $clock] - $engine_mean}]
            }
        }
        incr count
    }
    set inputs  [lsort -real [dict get $offsets input]]
    set outputs [lsort -real [dict get $offsets output]]
    puts [format "%-6s %-10s %5d %9.1f %9.1f %9.1f %9.1f %9.1f" $corner $engine $count $engine_mean \
        [lindex $inputs 0] [lindex $inputs end] [lindex $outputs 0] [lindex $outputs end]]
}
puts [format "%-6s %-10s %5s %9.1f" $corner top "" [mean [dict get $flop_arrivals top]]]
puts "\nArrivals in ps. In and out give the cluster's launching and capturing\
      registers against the engine's mean flop arrival, first and last."
