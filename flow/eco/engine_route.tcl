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
# keeps its own. The router still reads the whole block. It can stop with
# DRT-1231 on the pin of an untouched net beside the new cells that is left
# without an access point; that net then loses its wire as well, and the
# stage is run again (exit code 2 asks for that).
set access_nets_file $eco_dir/route_access_nets.txt
set route_log        [eco_setting ECO_ROUTE_LOG $eco_dir/logs/engine_route.log]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set unrouted 0
foreach name [lsort -unique [read_lists $changed_nets_file $scan_nets_file $repair_nets_file $access_nets_file]] {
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

set log_start [expr {[file exists $route_log] ? [file size $route_log] : 0}]
if {[catch {
    detailed_route \
        -output_drc           $report_dir/route_drc.rpt \
        -output_maze          $report_dir/route_maze.log \
        -drc_report_iter_step 10 \
        -verbose              1
} message]} {
    set access_nets {}
    if {[file exists $route_log]} {
        set channel [open $route_log]
        seek $channel $log_start
        foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]] {
            regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
            set iterm [[$block findInst $inst_name] findITerm $pin_name]
            lappend access_nets [[$iterm getNet] getName]
        }
        close $channel
    }
    if {![llength $access_nets]} {
        error $message
    }
    write_list $access_nets_file [lsort -unique [concat [read_lists $access_nets_file] $access_nets]]
    puts "Pins without access point on nets: [lsort -unique $access_nets]; the stage runs again"
    exit 2
}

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
