# ============================================================================
# scan_replace.tcl : swap every flop of the cluster for its scan twin
# ============================================================================

source flow/cluster/settings.tcl

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# The tool's scan_replace does not work on this kit, so each DFFHQN flop is
# rebuilt as the SDFH of the same drive and flavour under its own name. SDFH
# has only QN, as DFFHQN does, so the functional logic is unchanged. SE goes
# to scan_en; SI stays open until the chains are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced    0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
        continue
    }
    set name   [$inst getName]
    set clock  [[$inst findITerm CLK] getNet]
    set data   [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm D]   connect $data
    [$scan_flop findITerm QN]  connect $output
    [$scan_flop findITerm SE]  connect $scan_enable
    incr replaced
}

puts "Scan replacement: $replaced flops"

# ----------------------------------------------------------------------------
# Leftover sequential cells
# ----------------------------------------------------------------------------
# The reset synchronizers keep their flops with asynchronous set and reset,
# which have no scan twin and stay out of the chains. Any other register
# must now be a scan flop.
set leftover {}
foreach inst [$block getInsts] {
    set name        [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[string match {u_*_reset_sync.u_*} $name] && [string match DFFASRHQNx1_* $master_name]} {
        continue
    }
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
        lappend leftover "$name ($master_name)"
    }
}
if {[llength $leftover]} {
    error "Scan replacement left [llength $leftover] flops without a scan twin: [lrange $leftover 0 9]"
}

write_db $build_dir/scan.odb
