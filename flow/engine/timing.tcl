# ============================================================================
# timing.tcl : slow-corner views and constraints for the engine stages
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
foreach macro {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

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

set engine_scan_free 1
read_sdc constraints/spgemm_engine.func.sdc

rename ::sta::sta_warn {}
rename ::sta::sta_warn_lenient ::sta::sta_warn

set_max_fanout $max_fanout [current_design]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
source $platform_dir/setRC.tcl
