# ============================================================================
# hold_eco.tcl : hold buffers on the routed engine
# ============================================================================
#
# Hold repair at global route stops where the estimated setup slack of the
# same path is short, and the detailed route then gives input paths back
# 30 ps or more at SS. This stage reads the routed engine with its own
# extraction, puts RVT buffers ahead of each endpoint whose hold slack at
# SS or FF is under the floor, where that endpoint's setup slack at SS
# leaves room for them, legalizes the new cells with every other cell
# locked, and routes again the nets whose pins changed. Wires of every
# other net stay.
#
# Two sessions: ENGINE_HOLD_ECO_STEP=plan times the routed engine and
# writes the buffers to reports/hold_eco_plan.txt; apply puts them in
# without a timer loaded, since edits in the session that holds the
# extracted parasitics grew it past 24 GB before the 333 buffers of run G2
# were in. The router can stop with DRT-1231 on a pin beside a new cell; the
# nets of such pins are written to hold_eco_access.txt, lose their wires in
# the next attempt, and apply exits with 2 to be run again.

source flow/engine/settings.tcl

read_db $build_dir/routed.odb
set block      [ord::get_db_block]
set report_dir $build_dir/reports
set step       $::env(ENGINE_HOLD_ECO_STEP)
set plan_file  $report_dir/hold_eco_plan.txt

set hold_floor   [expr {[info exists ::env(ENGINE_HOLD_ECO_FLOOR)] ? $::env(ENGINE_HOLD_ECO_FLOOR) : 6.0}]
# The stage runs only where a path that it can buffer is under the trigger
# (ENGINE_HOLD_ECO_TRIGGER, the floor by default). Above it, the finish
# stage's hold swaps, which need no new wire, take the rest, and the routed
# database goes on unchanged.
set hold_trigger [expr {[info exists ::env(ENGINE_HOLD_ECO_TRIGGER)] ? $::env(ENGINE_HOLD_ECO_TRIGGER) : $hold_floor}]
set setup_floor  10.0
set buffer_cell  BUFx2_ASAP7_75t_R
# One such buffer, placed beside its load, adds about 11 ps at FF and
# 26 to 30 ps at SS with the late derate (run G2's routed engine).
set buffer_ff    11.0
set buffer_ss    30.0
set access_file  $report_dir/hold_eco_access.txt

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# Ports are left out: the outputs' hold is the cluster's budget.
if {$step eq "plan"} {
    set ::clock_tree_built 1
    source flow/engine/corners.tcl
    extract_engine $build_dir/hold_eco.spef
    report_engine_slack "Routed, extracted, before hold buffers"

    set needs [dict create]
    foreach corner {ff ss} {
        foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $hold_floor \
                              -group_path_count 100000 -endpoint_path_count 1] {
            set pin  [get_property $path_end endpoint]
            set name [get_full_name $pin]
            if {![string match */* $name]} {
                continue
            }
            set slack [get_property $path_end slack]
            if {![dict exists $needs $name] || $slack < [lindex [dict get $needs $name] 1]} {
                dict set needs $name [list $pin $slack]
            }
        }
    }

    set planned {}
    set skipped {}
    dict for {name entry} $needs {
        lassign $entry pin slack
        set count [expr {int(ceil(($hold_floor - $slack) / $buffer_ff))}]
        if {$count < 1 || $count > 4} {
            error "hold ECO: $name needs $count buffers for $slack ps of hold"
        }
        set setup_path [find_timing_paths -path_delay max -corner ss -to $pin]
        set setup [expr {$setup_path eq "" ? 1e9 : [get_property $setup_path slack]}]
        if {$setup - $count * $buffer_ss < $setup_floor} {
            lappend skipped [list $name $slack $setup]
            continue
        }
        lappend planned [list $name $pin $slack $count]
    }
    puts "Endpoints under $hold_floor ps of hold: [dict size $needs]; buffered [llength $planned]; \
          left for want of setup room [llength $skipped]"
    foreach entry $skipped {
        puts [format "  left: %-60s hold %6.1f ps  setup %6.1f ps" {*}$entry]
    }
    set worst 1e9
    foreach entry $planned {
        set worst [expr {min($worst, [lindex $entry 2])}]
    }
    if {$worst >= $hold_trigger} {
        puts "No endpoint that the stage can buffer is under $hold_trigger ps: no hold buffers"
        set planned {}
    }
    set channel [open $plan_file w]
    foreach entry $planned {
        lassign $entry name pin slack count
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        puts $channel [list [$inst getName] [lindex [split $name /] end] $slack $count $name]
    }
    close $channel
    exit
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------
# The buffers go in by database edits, one after another ahead of the
# endpoint's pin; insert_buffer with the parasitics loaded had taken over
# 15 minutes and 19 GB before it was stopped. finish.tcl extracts and
# times the routed result.
set db          [ord::get_db]
set master      [$db findMaster $buffer_cell]
set new_cells   {}
set changed     {}
set index       0
set channel     [open $plan_file]
set plan        [split [string trim [read $channel]] \n]
close $channel

# An empty plan leaves the routed database as it is.
if {![llength $plan]} {
    write_db $build_dir/routed_hold.odb
    set status [open $build_dir/STATUS a]
    puts $status [format "%-13s %s  no hold buffers: none needed under %.1f ps" hold_eco \
        [clock format [clock seconds] -format "%Y-%m-%d %H:%M"] $hold_trigger]
    close $status
    exit
}
foreach line $plan {
    lassign $line inst_name pin_name slack count
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    for {set i 0} {$i < $count} {incr i} {
        set net [$iterm getNet]
        lappend changed [$net getName]
        set buffer  [odb::dbInst_create $block $master hold_eco_$index]
        set new_net [odb::dbNet_create $block hold_eco_net_$index]
        $iterm disconnect
        $iterm connect $new_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $new_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend new_cells [$buffer getName]
        lappend changed [$new_net getName]
        set iterm [$buffer findITerm A]
        incr index
    }
}
puts "Hold buffers inserted: [llength $new_cells]"

# Only the new cells move: every other placed cell is locked while they are
# legalized.
set new_set [dict create]
foreach name $new_cells {
    dict set new_set $name 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_set [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set access_nets {}
if {[file exists $access_file]} {
    set channel [open $access_file]
    set access_nets [split [string trim [read $channel]] \n]
    close $channel
}
set rerouted 0
foreach name [lsort -unique [concat $changed $access_nets]] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
        set net [$block findNet $name]
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "Nets that lost their wires: $rerouted"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $report_dir/hold_eco_congestion.rpt

set route_log $::env(ENGINE_HOLD_ECO_LOG)
set log_start [expr {[file exists $route_log] ? [file size $route_log] : 0}]
if {[catch {
    detailed_route \
        -output_drc           $report_dir/hold_eco_drc.rpt \
        -output_maze          $report_dir/hold_eco_maze.log \
        -drc_report_iter_step 10 \
        -verbose              1
} message]} {
    set new_access {}
    set channel [open $route_log]
    seek $channel $log_start
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]] {
        regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        lappend new_access [[$iterm getNet] getName]
    }
    close $channel
    if {![llength $new_access]} {
        error $message
    }
    set channel [open $access_file w]
    puts $channel [join [lsort -unique [concat $access_nets $new_access]] \n]
    close $channel
    puts "Pins without access point on nets: [lsort -unique $new_access]; the stage runs again"
    exit 2
}

set markers 0
if {[file exists $report_dir/hold_eco_drc.rpt]} {
    set drc [open $report_dir/hold_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
}
puts "Router markers left: $markers"
if {$markers > 0} {
    error "hold ECO: $markers router markers left"
}

write_db $build_dir/routed_hold.odb

set status [open $build_dir/STATUS a]
puts $status [format "%-13s %s  hold buffers %d on %d endpoints, router markers %d" hold_eco \
    [clock format [clock seconds] -format "%Y-%m-%d %H:%M"] [llength $new_cells] [llength $plan] $markers]
close $status
