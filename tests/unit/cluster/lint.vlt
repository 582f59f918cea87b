// ============================================================================
// lint.vlt : Verilator waivers for the cluster top
// ============================================================================

`verilator_config

// Chains 0 to 3 are stitched after placement, so their inputs stay open.
lint_off -rule UNUSEDSIGNAL -file "*rtl/spgemm_cluster.sv" -match "*scan_in*"

// AXI protection bits and the byte offset within a word are ignored.
lint_off -rule UNUSEDSIGNAL -file "*rtl/spgemm_cluster.sv" -match "*_axi_*prot*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/spgemm_axi_regs.sv" -match "*_axi_*addr*"
