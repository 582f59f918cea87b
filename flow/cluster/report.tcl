# ============================================================================
# report.tcl : placed timing of the cluster by interface
# ============================================================================

source flow/cluster/settings.tcl

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "placed"}]
read_db $build_dir/$stage.odb

# Functional mode as signed off, with the test inputs held at 0.
set cluster_scan_free 0
source flow/cluster/timing.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
puts "Stage: $stage, corner SS, ideal clocks, placement parasitics"

# Own cells, without taps, end caps and the engines
set own_cells 0
set own_area  0.0
set slvt      0
set block     [ord::get_db_block]
set dbu       [$block getDefUnits]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    incr own_cells
    set own_area [expr {$own_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "Own cells: %d, %.1f um2, SLVT %.1f %%" $own_cells $own_area [expr {100.0 * $slvt / $own_cells}]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Worst paths by interface
# ----------------------------------------------------------------------------
proc report_interface {title args} {
    puts "\n==== $title"
    report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 {*}$args
}

set registers      [get_cells -filter "ref_name =~ SDFH*"]
set engine_inputs  [get_pins {u_engine*/wr_* u_engine*/res_credit u_engine*/rst_n}]
set engine_outputs [get_pins {u_engine*/res_valid u_engine*/res_last u_engine*/res_data* u_engine*/status*}]

report_interface "Ingress inputs"        -from [get_ports {in_valid in_data* in_last}]
report_interface "Ingress ready"         -to   [get_ports in_ready]
report_interface "Egress outputs"        -to   [get_ports {out_valid out_data* out_last}]
report_interface "Egress ready"          -from [get_ports out_ready]
report_interface "AXI clock phase"       -from [get_ports axi_phase]
report_interface "AXI inputs"            -from [get_ports {s_axi_aw* s_axi_w* s_axi_bready s_axi_ar* s_axi_rready}]
report_interface "AXI outputs"           -to   [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
report_interface "Spine to engines"      -to   $engine_inputs
report_interface "Engines to collector"  -from $engine_outputs
report_interface "Register to register"  -from $registers -to $registers
report_interface "Core to AXI"           -from [get_clocks clk]     -to [get_clocks axi_clk]
report_interface "AXI to core"           -from [get_clocks axi_clk] -to [get_clocks clk]
report_interface "Scan inputs"           -from [get_ports scan_in*]
report_interface "Scan outputs"          -to   [get_ports scan_out*]
report_interface "Resets"                -from [get_ports {rst_n axi_rst_n}]

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# save_image needs the GUI's renderer, which runs without a display under
# QT_QPA_PLATFORM=offscreen.
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/$stage.png
