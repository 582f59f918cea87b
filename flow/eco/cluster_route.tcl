# ============================================================================
# cluster_route.tcl : detailed route of the cluster's ECO nets
# ============================================================================

source flow/cluster/settings.tcl

set eco_dir [expr {[info exists ::env(ECO_CLUSTER_BUILD)] ? $::env(ECO_CLUSTER_BUILD) : "build/eco/cluster"}]
read_db $eco_dir/global_route.odb
set block [ord::get_db_block]

set changed {}
set channel [open $eco_dir/changed_nets.txt]
foreach name [split [string trim [read $channel]] \n] {
    if {$name ne ""} {
        lappend changed $name
    }
}
close $channel

if {![llength $changed]} {
    puts "No changed nets: the routed top is the closed one."
    write_db $eco_dir/routed.odb
    exit
}

foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing
set_thread_count $thread_count
detailed_route \
    -output_drc           $eco_dir/route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose              1

set violations 0
if {[file exists $eco_dir/route_drc.rpt]} {
    set drc [open $eco_dir/route_drc.rpt r]
    set violations [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
}
puts "Router violations: $violations"
write_db $eco_dir/routed.odb
