# ============================================================================
# check_flat.tcl : flat hand-off netlist and SPEF set read in sta
# ============================================================================

source flow/handoff/session.tcl

set flat_corner $::env(HANDOFF_CORNER)
set flat        $::env(HANDOFF_FLAT)
set failures    0

read_corner_libraries $flat_corner
read_verilog $flat/spgemm_cluster_flat.v
link_design spgemm_cluster

# Every engine must be linked to the engine netlist, not to a black box.
set engines {}
foreach instance [get_cells -quiet -filter "ref_name == spgemm_engine" *] {
    if {[get_property $instance is_hierarchical] == 1} {
        lappend engines [get_full_name $instance]
    }
}
set engines [lsort $engines]
puts "flat $flat_corner engines linked: $engines"
if {$engines ne {u_engine0 u_engine1 u_engine2 u_engine3}} {
    incr failures
}

source $flat/read_flat.tcl
set missing [unannotated_loaded_drivers]
puts "flat $flat_corner loaded drivers without parasitics: [llength $missing] [lrange $missing 0 4]"
if {[llength $missing]} {
    incr failures
}

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------
# Arrival of each clock edge at the registers of the top and of each engine,
# from an ideal edge at the clk pin, without derates. The SRAMs are left out.
# axi_clk is declared on the divider's gate as in the functional SDC.
create_clock -name clk -period 1250 [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clock_divider.u_axi_clock_gate.u_icg/GCLK]
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]

proc level_of {name} {
    if {[regexp {^(u_engine\d)/} $name -> engine]} {
        return $engine
    }
    return top
}

foreach clock {clk axi_clk} {
    set arrivals [dict create]
    foreach pin [get_pins -quiet [all_registers -clock_pins -rise_clock $clock]] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_cells} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            puts "flat $flat_corner [get_full_name $pin] sees no $clock edge"
            incr failures
            continue
        }
        dict lappend arrivals [level_of [get_full_name $pin]] $arrival
    }
    dict for {level values} $arrivals {
        set values [lsort -real $values]
        puts [format "flat %-2s insertion %-7s %-9s %6d registers  min %6.1f  mean %6.1f  max %6.1f ps" \
            $flat_corner $clock $level [llength $values] [lindex $values 0] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
    }
}

puts "flat $flat_corner cells: [llength [get_cells -hierarchical *]]"
if {$failures} {
    puts "FLAT SET FAIL $flat_corner"
    exit 1
}
puts "FLAT SET PASS $flat_corner"
