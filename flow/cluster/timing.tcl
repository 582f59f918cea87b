# ============================================================================
# timing.tcl : slow-corner views and constraints for the cluster stages
# ============================================================================

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
source $platform_dir/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
read_liberty $engine_view/spgemm_engine_SS.lib

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# OpenSTA only warns when a pattern matches nothing. While the SDC is read,
# such a warning stops the stage, because a silent miss drops a constraint.
rename ::sta::sta_warn ::sta::sta_warn_lenient
proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
        ::sta::sta_error $id $message
    }
    ::sta::sta_warn_lenient $id $message
}

if {![info exists cluster_scan_free]} {
    set cluster_scan_free 1
}
read_sdc constraints/spgemm_cluster.func.sdc

rename ::sta::sta_warn {}
rename ::sta::sta_warn_lenient ::sta::sta_warn

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance. They carry only the grid, and
# take the extraction rules' values.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
