# ============================================================================
# cluster_finish.tcl : fill and final database of the cluster ECO
# ============================================================================

source flow/cluster/settings.tcl

set eco_dir [expr {[info exists ::env(ECO_CLUSTER_BUILD)] ? $::env(ECO_CLUSTER_BUILD) : "build/eco/cluster"}]
read_db $eco_dir/routed.odb

# Fill goes back only where the repair took it out.
if {[file size $eco_dir/changed_nets.txt] > 0} {
    filler_placement $fill_cells
}
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db  $eco_dir/final.odb
write_def $eco_dir/final.def
