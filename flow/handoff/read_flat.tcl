# ============================================================================
# read_flat.tcl : parasitics of the flat cluster at one corner
# ============================================================================

# Sourced after the corner's Liberty is read and spgemm_cluster_flat.v is
# linked, with flat_corner set to SS, TT or FF. The engine's SPEF names its
# nets from its own top, so each copy reads it under its instance path.
set flat_dir [file dirname [file normalize [info script]]]
read_spef $flat_dir/../cluster/spgemm_cluster_$flat_corner.spef
foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
    read_spef -path $engine $flat_dir/../engine/spgemm_engine_$flat_corner.spef
}
