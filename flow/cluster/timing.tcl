# ============================================================================
# timing.tcl : slow-corner views and constraints for the cluster stages
# ============================================================================

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# Placement reads the slow corner alone, and later stages name their own
# corners. The release dates are the platform's, since FF has two
# SIMPLE_RVT views.
if {![info exists cluster_corners]} {
    set cluster_corners {SS}
}
set library_release [dict create \
    AO     211120.lib.gz \
    INVBUF 220122.lib.gz \
    OA     211120.lib.gz \
    SEQ    220123.lib \
    SIMPLE 211120.lib.gz]

source $platform_dir/liberty_suppressions.tcl
define_corners {*}$cluster_corners
foreach corner $cluster_corners {
    foreach flavour {LVT RVT SLVT} {
        dict for {group release} $library_release {
            read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
        }
    }
    read_liberty -corner $corner $engine_view/spgemm_engine_$corner.lib
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# OpenSTA only warns when a pattern matches nothing. While the SDC is read,
# such a warning stops the stage, because a silent miss drops a constraint.
# Stages after the clock tree read the SDC again with clock_tree_built set,
# which propagates the clocks and gives every port delay its reference pin.
proc read_cluster_sdc {} {
    # OpenSTA passes no rising edge through an ICG whose SE or ENA is held
    # at 1, so in shift mode the registers behind every gate would go
    # untimed, as sign-off does not leave them. The gates' SE pins are held
    # at 0 and their ENA pins left free, so the clock passes as through the
    # open gate, and ENA's gating check is dropped. This comes before the
    # SDC, so that its mean clock arrival counts those registers.
    if {$::cluster_mode eq "shift"} {
        set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
        set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
        set_logic_dc [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
        set_disable_timing [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
    }

    rename ::sta::sta_warn ::sta::sta_warn_lenient
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} {
            ::sta::sta_error $id $message
        }
        ::sta::sta_warn_lenient $id $message
    }
    set failed [catch {uplevel #0 {read_sdc constraints/spgemm_cluster.$::cluster_mode.sdc}} message options]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_lenient ::sta::sta_warn
    if {$failed} {
        return -options $options $message
    }

    # With the test inputs free, their setup is left untimed in the flow.
    # Both are static in functional operation and shift at 10 ns, where
    # sign-off times them, while the engines' scan_en pins alone need over
    # 800 ps of setup at SS. Their hold stays timed for the shift paths.
    if {$::cluster_mode eq "func" && $::cluster_scan_free} {
        set_false_path -setup -from [get_ports {scan_en test_mode}]
    }

    # The engine's view holds its clock tree and pin paths in its hold arcs
    # without derates, while flat timing derates them. At 5% of an engine
    # insertion of 195 ps and a pin path of about 50 ps at FF, hold at the
    # engine's inputs reads about 12 ps worse flat, so the hold checks at
    # the engine's clk pins carry that much more uncertainty in the flow.
    # At SS the same share is up to 18 ps, where hold has more to spare.
    if {$::clock_tree_built} {
        set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::engine_hold_extra}] [get_pins u_engine*/clk]
    }
}

if {![info exists cluster_scan_free]} {
    set cluster_scan_free 1
}
if {![info exists cluster_mode]} {
    set cluster_mode func
}
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
read_cluster_sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance. They carry only the grid, and
# take the extraction rules' values.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
