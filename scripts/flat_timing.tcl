# ============================================================================
# flat_timing.tcl : flat timing of the cluster with its engines
# ============================================================================

set mode            $::env(FLAT_MODE)
set corner          $::env(FLAT_CORNER)
set engine_netlist  $::env(FLAT_ENGINE_NETLIST)
set cluster_netlist $::env(FLAT_CLUSTER_NETLIST)
set engine_spef     $::env(FLAT_ENGINE_SPEF)
set cluster_spef    $::env(FLAT_CLUSTER_SPEF)
set report_file     $::env(FLAT_REPORT)
set unannotated_max [expr {[info exists ::env(FLAT_UNANNOTATED_MAX)] ? $::env(FLAT_UNANNOTATED_MAX) : 10}]
set path_count      [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 10}]
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set label           "$mode $corner"
set failures        {}

proc fail {text} {
    global failures label
    puts "FAIL $label: $text"
    lappend failures $text
}

proc finish {} {
    global failures label
    if {[llength $failures]} {
        puts "FLAT TIMING FAIL $label"
        exit 1
    }
    puts "FLAT TIMING PASS $label"
    exit 0
}

# Setup is judged at the slow and typical corners, hold at all three, as
# sign-off judges each level.
switch -- $corner {
    SS      { set checks {max min} }
    TT      { set checks {max min} }
    FF      { set checks {min} }
    default { fail "corner $corner is none of SS, TT and FF"; finish }
}
if {$mode ni {func shift}} {
    fail "mode $mode is neither func nor shift"
    finish
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set sdc_file constraints/spgemm_cluster.$mode.sdc
set library_release [dict create \
    AO     211120.lib.gz \
    INVBUF 220122.lib.gz \
    OA     211120.lib.gz \
    SEQ    220123.lib \
    SIMPLE 211120.lib.gz]
set sram_cells {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64}

set libraries {}
foreach flavour {LVT RVT SLVT} {
    dict for {group release} $library_release {
        lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
    }
}
foreach macro $sram_cells {
    lappend libraries $platform_dir/lib/NLDM/$macro.lib
}

foreach file [concat $libraries [list $engine_netlist $cluster_netlist $engine_spef $cluster_spef $sdc_file]] {
    if {![file readable $file]} {
        fail "missing $file"
    }
}
if {[llength $failures]} {
    finish
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
foreach library $libraries {
    read_liberty $library
}

read_verilog $engine_netlist
read_verilog $cluster_netlist
if {[catch {link_design spgemm_cluster} message]} {
    fail "link: $message"
    finish
}

# The linker only warns where a cell has no timing view, and makes it a
# black box that hides its paths. Tap cells have neither view nor pins.
set timed_cells [dict create spgemm_engine 1]
foreach lib_cell [get_lib_cells */*] {
    dict set timed_cells [get_name $lib_cell] 1
}
set black_boxes [dict create]
foreach instance [get_cells -hierarchical *] {
    set cell [get_property $instance ref_name]
    if {![dict exists $timed_cells $cell] && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        dict incr black_boxes $cell
    }
}
if {[dict size $black_boxes]} {
    fail "instances of cells without a timing view: [lrange $black_boxes 0 19]"
}

# The engines are the four copies of one hardened netlist. A copy linked to
# anything else (a Liberty view or a black box) would hide its paths.
set engines {}
foreach instance [get_cells -quiet -filter "ref_name == spgemm_engine" *] {
    if {[get_property $instance is_hierarchical] != 1} {
        fail "[get_full_name $instance] is not linked to the engine netlist"
        continue
    }
    lappend engines [get_full_name $instance]
}
set engines [lsort $engines]
if {$engines ne {u_engine0 u_engine1 u_engine2 u_engine3}} {
    fail "engine copies found: [expr {[llength $engines] ? $engines : {none}}]"
    finish
}
puts "netlists        $cluster_netlist with $engine_netlist in [join $engines {, }]"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The engine's SPEF names its nets from its own top, so each copy reads it
# again under its instance path.
if {[catch {
    read_spef $cluster_spef
    foreach engine $engines {
        read_spef -path $engine $engine_spef
    }
} message]} {
    fail "read_spef: $message"
    finish
}

# A driver with no load (a tree's dummy load, an unused SRAM output, an
# unread port) has no net to extract, so only loaded ones count.
proc has_load {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net eq "" || $net eq "NULL"} {
        return 0
    }
    set pins   [$net connected_pin_iterator]
    set loaded 0
    while {[$pins has_next]} {
        if {[[$pins next] is_load]} {
            set loaded 1
        }
    }
    $pins finish
    return $loaded
}

with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated ""
set partial     ""
regexp {Found (\d+) unannotated drivers} $text -> unannotated
regexp {Found (\d+) partially unannotated drivers} $text -> partial
# Drivers stand one space in, and a partly annotated driver's bare loads two.
set listed [regexp -all -inline {\n (\S+)} $text]
if {$unannotated eq "" || $partial eq "" || [llength $listed] / 2 != $unannotated + $partial} {
    fail "annotation report not understood: [string range $text 0 300]"
    finish
}
set missing {}
foreach {match name} $listed {
    if {[has_load $name]} {
        lappend missing $name
    }
}
puts "parasitics      [llength $missing] loaded drivers unannotated or partly annotated (at most $unannotated_max),\
      [expr {$unannotated + $partial - [llength $missing]}] more without a load"
if {[llength $missing] > $unannotated_max} {
    fail "[llength $missing] loaded drivers lack parasitics, first: [lrange $missing 0 9]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# OpenSTA passes no rising edge through an ICG whose SE or ENA is held at 1,
# which in shift mode leaves every register behind a gate untimed. There the
# gates' SE pins are held at 0 and their ENA pins left free instead, so the
# clock passes as through the open gate. ENA's gating check is disabled,
# because scan_en holds every gate open while the chains shift. This comes
# before the SDC, so that its mean clock arrival counts those registers.
if {$mode eq "shift"} {
    set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    set_logic_dc [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
    set_disable_timing [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
    puts "clock gates     [llength $gates] opened for shift timing"
}

# The top's SDC is read as sign-off reads it after the tree. OpenSTA only
# warns where a pattern matches nothing, so its warnings are kept and read.
set ::clock_tree_built 1
set ::warnings {}
rename ::sta::sta_warn ::sta::sta_warn_lenient
proc ::sta::sta_warn {id message} {
    lappend ::warnings $message
    ::sta::sta_warn_lenient $id $message
}

# Port delays count from the mean clock arrival at the top's own registers,
# as in the top's sign-off, where the engines are macros. The SDC's helper
# takes every register of the session, so the engines' registers are kept
# from it while the SDC is read.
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

set sdc_status [catch {read_sdc $sdc_file} message]
rename ::sta::sta_warn {}
rename ::sta::sta_warn_lenient ::sta::sta_warn
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
if {$sdc_status} {
    fail "read_sdc $sdc_file: $message"
    finish
}
set sdc_misses [lsearch -all -inline $::warnings "*not found*"]
if {[llength $sdc_misses]} {
    fail "$sdc_file matches nothing in [llength $sdc_misses] places: [lindex $sdc_misses 0]"
}

# The top has no SRAMs of its own, so its SDC lacks the 10% derate of their
# typical-only views. It is set here as the engine's SDC sets it.
set sram_lib_cells [get_lib_cells [lmap cell $sram_cells {string cat */ $cell}]]
set_timing_derate -early 0.90 -cell_delay $sram_lib_cells
set_timing_derate -late  1.10 -cell_delay $sram_lib_cells

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

foreach key [array names ::clock_arrival::chosen] {
    regexp {^([^,]+),(.*)$} $key -> clock pin
    puts "port reference  $clock at $pin"
}

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
# Every register clock pin must see an edge. The latency of clk at the flops
# of the top and of each engine is printed, since the sign-off of each level
# sees only its own side.
proc level_of {name} {
    if {[regexp {^(u_engine\d)/} $name -> engine]} {
        return $engine
    }
    return top
}

set clk_pins [dict create]
foreach pin [get_pins -quiet [all_registers -clock_pins -rise_clock clk]] {
    dict set clk_pins [get_full_name $pin] 1
}
set untimed  {}
set arrivals [dict create]
foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    set name    [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend untimed $name
    } elseif {[dict exists $clk_pins $name] && [get_property [get_cells -of_objects $pin] ref_name] ni $sram_cells} {
        dict lappend arrivals [level_of $name] $arrival
    }
}
if {[llength $untimed]} {
    fail "[llength $untimed] register clock pins see no clock edge, first: [lrange $untimed 0 4]"
}
if {![dict size $arrivals]} {
    fail "no flop is clocked by clk"
}
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set top_mean [expr {[dict exists $arrivals top] ? [mean [dict get $arrivals top]] : 0.0}]
dict for {level values} $arrivals {
    set values [lsort -real $values]
    set line [format "clock arrival   %-10s %6d flops  min %6.1f  mean %6.1f  max %6.1f ps" \
        $level [llength $values] [lindex $values 0] [mean $values] [lindex $values end]]
    if {$level ne "top"} {
        append line [format ", %+.1f ps from the top's mean" [expr {[mean $values] - $top_mean}]]
    }
    puts $line
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
proc crossing {path_end} {
    set from [level_of [get_full_name [get_property $path_end startpoint]]]
    set to   [level_of [get_full_name [get_property $path_end endpoint]]]
    if {$from eq $to} {
        return "inside $from"
    }
    return "$from -> $to"
}

set check_name [dict create max setup min hold]
foreach check $checks {
    set name  [dict get $check_name $check]
    set worst [sta::worst_slack_cmd $check]
    set total [sta::total_negative_slack_cmd $check]
    if {![string is double -strict $worst] || abs($worst) > 1e-3} {
        fail "$name slack could not be read ($worst): no constrained path"
        continue
    }
    set worst [sta::time_sta_ui $worst]
    set total [sta::time_sta_ui $total]
    set failing 0
    foreach path_end [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        if {[get_property $path_end slack] < 0} {
            incr failing
        }
    }
    puts [format "%-6s %-5s %-2s  WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints" $name $mode $corner $worst $total $failing]
    if {$worst < 0} {
        fail [format "%s WNS %.1f ps, TNS %.1f ps" $name $worst $total]
    }

    # Worst paths, and the worst of each crossing between the levels
    set worst_by_crossing [dict create]
    set listed 0
    foreach path_end [find_timing_paths -path_delay $check -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        set kind  [crossing $path_end]
        set start [get_full_name [get_property $path_end startpoint]]
        set end   [get_full_name [get_property $path_end endpoint]]
        if {$listed < $path_count} {
            puts [format "  %-5s %8.1f  %-22s %s -> %s" $name $slack $kind $start $end]
            incr listed
        }
        if {![dict exists $worst_by_crossing $kind] || $slack < [lindex [dict get $worst_by_crossing $kind] 0]} {
            dict set worst_by_crossing $kind [list $slack $start $end]
        }
    }
    if {$listed == 0} {
        fail "$name: no timing path found"
    }
    puts "  $name, worst of each kind among the 2000 worst endpoints of each path group:"
    dict for {kind entry} $worst_by_crossing {
        lassign $entry slack start end
        puts [format "    %-22s %8.1f  %s -> %s" $kind $slack $start $end]
    }
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
file mkdir [file dirname $report_file]
foreach check $checks {
    report_checks -path_delay $check -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout input_pins} -digits 1 >> $report_file
}
puts "paths           $report_file"

finish
