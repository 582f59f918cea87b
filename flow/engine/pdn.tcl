# ============================================================================
# pdn.tcl : power grid of the engine up to M6
# ============================================================================

source flow/engine/settings.tcl

read_db $build_dir/scan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The M6 straps are the block's supply pins, where the cluster's M7 grid
# lands. M5 and M6 cross the macros, whose M1 to M4 are obstructed.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# The macros' supply pins are M4 bars across their width, so M5 straps
# above them drop vias straight onto the bars. The core straps, 5.4 um
# apart, cross a mask SRAM or an accumulator register file only once or
# twice, which left 9.4 mV of drop at their pins (run E6). Those macros
# get M5 straps of their own, 1.08 um apart, tied to the M6 straps above.
set macro_strap_pitch 1.08
define_pdn_grid -name small_macros -voltage_domains CORE -macro \
    -cells {fakeram7_64x21 fakeregfile_64x64} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid small_macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch \
    -offset 0.300
add_pdn_connect -grid small_macros -layers {M4 M5}
add_pdn_connect -grid small_macros -layers {M5 M6}

define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb
