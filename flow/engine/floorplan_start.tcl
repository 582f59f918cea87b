# ============================================================================
# floorplan_start.tcl : engine floorplan from a released start DEF
# ============================================================================

source flow/engine/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
}

read_verilog $build_dir/orfs/results/asap7/spgemm_engine/base/1_2_yosys.v
link_design spgemm_engine

# ----------------------------------------------------------------------------
# Die, rows, pins and SRAMs
# ----------------------------------------------------------------------------
# The die, rows, tracks, pins and SRAM places are release 1.1's, read from
# the start file that the frozen check compares against. A netlist cell
# that the start does not place stays unplaced.
read_def -floorplan_initialize $::env(ENGINE_START_DEF)

set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {[$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM"} {
            error "SRAM [$inst getName] is not placed by $::env(ENGINE_START_DEF)"
        }
        incr placed
    }
}
puts "SRAMs placed from the start: $placed"

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell \
    -distance           $tap_distance \
    -tapcell_master     TAPCELL_ASAP7_75t_L \
    -endcap_master      TAPCELL_ASAP7_75t_L \
    -halo_width_x       $macro_halo \
    -halo_width_y       $macro_halo

report_design_area
write_db $build_dir/floorplan.odb
