# ============================================================================
# engine_route.tcl : detailed route of the ECO nets
# ============================================================================

source flow/eco/engine_settings.tcl

read_db $eco_dir/global_route.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The changed nets lost their wires at global route, and every other net
# keeps its own. The router still reads the whole block.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set unrouted 0
foreach name [lsort -unique [read_lists $changed_nets_file $scan_nets_file $repair_nets_file]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "Nets to route: $unrouted"

detailed_route \
    -output_drc           $report_dir/route_drc.rpt \
    -output_maze          $report_dir/route_maze.log \
    -drc_report_iter_step 10 \
    -verbose              1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
    set drc [open $report_dir/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
}
puts "Router markers left: $markers"

write_db $eco_dir/routed.odb
write_eco_status route "nets routed $unrouted  router markers $markers"
