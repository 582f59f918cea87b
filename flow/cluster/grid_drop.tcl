# ============================================================================
# grid_drop.tcl : static drop estimate of the cluster grid
# ============================================================================
#
# DROP_DB=build/cluster/pdn.odb openroad -exit -no_init flow/cluster/grid_drop.tcl

source flow/cluster/settings.tcl
source flow/cluster/bumps.tcl

set database   $::env(DROP_DB)
set engine_mw  [expr {[info exists ::env(DROP_ENGINE_MW)] ? $::env(DROP_ENGINE_MW) : 60.7}]
set output     [expr {[info exists ::env(DROP_OUTPUT)] ? $::env(DROP_OUTPUT) : "$build_dir/grid_drop"}]
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Resistance and load
# ----------------------------------------------------------------------------
# Sheet and cut resistances are those that sign-off's drop analysis takes
# for the kit. The engines draw the power of their own sign-off run at their
# M6 pins, and the top's own cells (under 3 mW in run C5) are left out.
foreach {layer ohms} {
    M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2
    M4 0.487  V4 11.8  M5 0.463  V5 11.8  M6 0.380  V6 8.2
    M7 0.401  V7 8.2   M8 0.401  V8 6.3   M9 0.401  V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}

source $platform_dir/liberty_suppressions.tcl
read_liberty $engine_view/spgemm_engine_TT.lib
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "spgemm_engine"} {
        psm::set_inst_power $inst [sta::cmd_scene] [expr {$engine_mw * 1e-3}]
    }
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# The M9 pins become plain straps, and each bump's feed points, 1.6 um
# squares on its M9 straps, become the net's only pin.
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    set wire   [odb::dbSWire_create $supply ROUTED]
    foreach bterm [$supply getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $bpin
        }
    }
    set bpin [odb::dbBPin_create [lindex [$supply getBTerms] 0]]
    lassign [bump_feed_points $block $net] bumps points
    foreach point $points {
        lassign $point x y
        odb::dbBox_create $bpin [$tech findLayer M9] \
            [expr {round(($x - 0.8) * $dbu)}] [expr {round(($y - 0.8) * $dbu)}] \
            [expr {round(($x + 0.8) * $dbu)}] [expr {round(($y + 0.8) * $dbu)}]
    }
    $bpin setPlacementStatus FIRM
    puts "$net: $bumps bumps, [llength $points] feed points"
    analyze_power_grid -net $net -voltage_file $output.$net.csv
}
