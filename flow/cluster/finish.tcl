# ============================================================================
# finish.tcl : fill, supplies and final views of the cluster
# ============================================================================

source flow/cluster/settings.tcl

read_db $build_dir/closed.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only. Decap cells put M1 into rows beside routed wires and
# can break spacing there.
filler_placement $fill_cells
check_placement -verbose

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
write_db  $build_dir/final.odb
write_def $build_dir/final.def
