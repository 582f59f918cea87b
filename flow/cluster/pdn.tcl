# ============================================================================
# pdn.tcl : power grid of the cluster on M7 to M9
# ============================================================================

source flow/cluster/settings.tcl

read_db $build_dir/scan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
# The M9 straps are the block's supply pins, where the chip's bumps land.
# The M7 straps reach down to the rails of the top's own rows in the spine
# and the bands, and cross every engine's M6 supply straps.
define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch $strap_pitch -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $upper_width -spacing $upper_spacing -pitch $upper_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $upper_width -spacing $upper_spacing -pitch $upper_pitch -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}

# pdngen's default V6 cuts in the stacks from the rails to M7 stand 34 nm
# apart against the deck's 45 nm, so the whole stack is cut at 78 nm.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}

# The default M8 to M9 via array breaks the kit's wire rules at these
# widths, so the cuts are spread to 114 nm.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Engine grid
# ----------------------------------------------------------------------------
# The engines' supply pins are their M6 straps. Only vias join them to the
# top's M7 straps, and their cuts are spread to 78 nm because pdngen's
# default 34 nm spacing between V6 cuts breaks the deck's 45 nm rule.
define_pdn_grid -name engines -voltage_domains CORE -macro -cells spgemm_engine \
    -halo {0 0 0 0}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# pdngen also puts pin shapes where the rails and the M8 straps meet the
# die's sides. Only the M9 straps are the block's supply pins, so the other
# shapes are taken off the pins and stay as grid wires.
set block [ord::get_db_block]
foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                odb::dbBox_destroy $box
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb
