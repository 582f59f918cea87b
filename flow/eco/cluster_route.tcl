# ============================================================================
# cluster_route.tcl : detailed route of the cluster's ECO nets
# ============================================================================

source flow/cluster/settings.tcl

set eco_dir [expr {[info exists ::env(ECO_CLUSTER_BUILD)] ? $::env(ECO_CLUSTER_BUILD) : "build/eco/cluster"}]
read_db $eco_dir/global_route.odb
set block [ord::get_db_block]

# The changed nets lose their wires. The router can stop with DRT-1231 on
# the pin of an untouched net beside a new cell that is left without an
# access point; that net then loses its wire as well, and the step is run
# again (exit code 2 asks for that).
set access_file $eco_dir/route_access_nets.txt
set route_log   [expr {[info exists ::env(ECO_ROUTE_LOG)] ? $::env(ECO_ROUTE_LOG) : "$eco_dir/logs/cluster_route.log"}]
set changed {}
foreach file [list $eco_dir/changed_nets.txt $access_file] {
    if {![file exists $file]} {
        continue
    }
    set channel [open $file]
    foreach name [split [string trim [read $channel]] \n] {
        if {$name ne ""} {
            lappend changed $name
        }
    }
    close $channel
}

if {![llength $changed]} {
    puts "No changed nets: the routed top is the closed one."
    file copy -force $eco_dir/global_route.odb $eco_dir/routed.odb
    exit
}

foreach name [lsort -unique $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing
set_thread_count $thread_count

# Read back from the closed database, the clock wires break their own
# double-spacing rule in more than 80 places by the router's count, and in
# none once the rule is lifted, although the router left no marker when it
# drew them. It tears up every neighbourhood of such a place to mend it, so
# the rule's spacing is set to each layer's own for this route and put back
# after. The rule stays on the clock nets, whose wires are then written back
# as they were, and the ECO's nets keep default spacing to them.
set rule_spacing {}
set clock_wires [dict create]
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        set copy [odb::dbWire_create $block]
        $copy append [$net getWire]
        dict set clock_wires [$net getName] $copy
    }
}
foreach rule [$block getNonDefaultRules] {
    foreach layer [[ord::get_db_tech] getLayers] {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
            lappend rule_spacing $layer_rule [$layer_rule getSpacing]
            $layer_rule setSpacing [$layer getSpacing]
        }
    }
}
set log_start [expr {[file exists $route_log] ? [file size $route_log] : 0}]
if {[catch {
    detailed_route \
        -output_drc           $eco_dir/route_drc.rpt \
        -drc_report_iter_step 5 \
        -verbose              1
} message]} {
    set access_nets {}
    set channel [open $route_log]
    seek $channel $log_start
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]] {
        regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "DRT-1231 names $pin, which is not in the block"
        }
        lappend access_nets [[[$inst findITerm $pin_name] getNet] getName]
    }
    close $channel
    if {![llength $access_nets]} {
        error $message
    }
    set channel [open $access_file a]
    foreach name [lsort -unique $access_nets] {
        puts $channel $name
    }
    close $channel
    puts "Pins without access point on nets [lsort -unique $access_nets]; the step runs again"
    exit 2
}

set violations 0
if {[file exists $eco_dir/route_drc.rpt]} {
    set drc [open $eco_dir/route_drc.rpt r]
    set violations [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
}
puts "Router violations: $violations"
if {$violations > 0} {
    error "Detailed route left $violations markers"
}

foreach {layer_rule spacing} $rule_spacing {
    $layer_rule setSpacing $spacing
}

# The router writes every clock wire back with the rule on each segment,
# also where the closed wire narrowed to default spacing at a pin (TAPER).
# A clock wire whose shapes did not change gets its closed encoding back.
proc wire_shapes {wire} {
    set shapes {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        set opcode [$wire getOpcode $index]
        switch [expr {$opcode & 0x1f}] {
            3 {
                continue
            }
            4 - 5 {
                set opcode [expr {$opcode & ~0x40}]
            }
        }
        lappend shapes $opcode [$wire getData $index]
    }
    return $shapes
}

set restored 0
dict for {name copy} $clock_wires {
    set net [$block findNet $name]
    if {[wire_shapes [$net getWire]] eq [wire_shapes $copy]} {
        odb::dbWire_destroy [$net getWire]
        $copy attach $net
        incr restored
    } else {
        odb::dbWire_destroy $copy
    }
}
puts "Clock wires unchanged by the route: $restored of [dict size $clock_wires]"
write_db $eco_dir/routed.odb
