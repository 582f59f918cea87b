# ============================================================================
# floorplan_start.tcl : cluster floorplan from a released start DEF
# ============================================================================

source flow/cluster/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $engine_view/spgemm_engine.lef

read_verilog $build_dir/synth/1_2_yosys.v
link_design spgemm_cluster

# ----------------------------------------------------------------------------
# Die, rows, pins and engines
# ----------------------------------------------------------------------------
# The die, the rows cut back to the spine, the tracks, the frozen pins and
# the four engines' places are release 1.1's, read from the start file that
# the frozen check compares against.
read_def -floorplan_initialize $::env(CLUSTER_START_DEF)

set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "spgemm_engine"} {
        if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
            error "engine [$inst getName] is not placed by $::env(CLUSTER_START_DEF)"
        }
        incr placed
    }
}
if {$placed != 4} {
    error "the start places $placed engines, expected 4"
}
puts "Engines placed from the start: $placed"

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell \
    -distance       $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   $engine_halo \
    -halo_width_y   $engine_halo

report_design_area
write_db $build_dir/floorplan.odb
