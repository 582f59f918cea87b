# ============================================================================
# route.tcl : detailed route of the engine
# ============================================================================

source flow/engine/settings.tcl

read_db $build_dir/global_route.odb

set report_dir $build_dir/reports

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# ASAP7 has no antenna rules, so no diode repair follows.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route \
    -output_drc           $report_dir/route_drc.rpt \
    -output_maze          $report_dir/route_maze.log \
    -drc_report_iter_step 10 \
    -verbose              1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The router's report holds one "violation type" line for each marker left.
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
    set drc [open $report_dir/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
}
puts "Router markers left: $markers"

write_db $build_dir/routed.odb

set status [open $build_dir/STATUS a]
puts $status [format "%-13s %s  router markers %d" route \
    [clock format [clock seconds] -format "%Y-%m-%d %H:%M"] $markers]
close $status
