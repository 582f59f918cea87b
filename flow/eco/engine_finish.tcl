# ============================================================================
# engine_finish.tcl : fill, final ECO database and extracted timing
# ============================================================================

source flow/eco/engine_settings.tcl

read_db $eco_dir/routed.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# The same plain fillers as the frozen layout's finish
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
# Both are written before extraction, which drops the router's patches.
write_db  $eco_dir/final.odb
write_def $eco_dir/final.def

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source flow/engine/corners.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef -corner ss $eco_dir/final.spef
read_spef -corner ff $eco_dir/final.spef

report_engine_slack "ECO routed, extracted"
report_clock_arrivals $report_dir/final_clock.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/final_paths.rpt
report_checks -path_delay min -corner ss -group_path_count 10 -digits 1 >> $report_dir/final_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 >> $report_dir/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_design_area

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------
set added   [llength [read_lists $new_cells_file $repair_cells_file]]
set removed [llength [read_list $removed_cells_file]]
set nets    [llength [lsort -unique [read_lists $changed_nets_file $scan_nets_file $repair_nets_file]]]
set summary [open $report_dir/change.rpt w]
puts $summary [format "%-24s %8d" "Cells added" $added]
puts $summary [format "%-24s %8d" "Cells removed" $removed]
puts $summary [format "%-24s %8d" "Nets changed" $nets]
puts $summary [format "%-24s %8.1f ps" "Setup WNS ss" [engine_slack ss max]]
puts $summary [format "%-24s %8.1f ps" "Hold WNS ss" [engine_slack ss min]]
puts $summary [format "%-24s %8.1f ps" "Hold WNS ff" [engine_slack ff min]]
close $summary

write_eco_status final [format "WNS %.1f ps  hold ss %.1f ff %.1f ps  added %d removed %d nets %d" \
    [engine_slack ss max] [engine_slack ss min] [engine_slack ff min] $added $removed $nets]
