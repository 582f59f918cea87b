# ============================================================================
# scan_stitch.tcl : stitch the cluster's own flops into four chains
# ============================================================================

# Chains 0 to 2 hold the flops on clk and its gated branches, split into
# three slices of equal count from west to east. Chain 3 holds the flops on
# axi_clk, so that no chain passes between the two branches and none needs
# a lockup latch. Every chain runs from its scan_in pin on the north edge
# to its scan_out pin on the south edge, through strips 5 um tall read
# alternately eastward and westward. SDFH has only QN, so every stage of a
# chain inverts.
set strip_height [expr {round(5.0 * $dbu)}]
set axi_clock    [[[$block findInst u_clock_divider.u_axi_clock_gate.u_icg] findITerm GCLK] getNet]

proc net_of {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc strip_order {flops} {
    global strip_height
    set strips [dict create]
    foreach entry $flops {
        lassign $entry flop x y
        dict lappend strips [expr {$y / $strip_height}] $entry
    }
    set order    {}
    set eastward 1
    foreach key [lsort -integer -decreasing [dict keys $strips]] {
        set strip [lsort -integer -index 1 [dict get $strips $key]]
        if {!$eastward} {
            set strip [lreverse $strip]
        }
        lappend order {*}$strip
        set eastward [expr {!$eastward}]
    }
    return $order
}

set core_flops {}
set axi_flops  {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {[[$inst findITerm CLK] getNet] eq $axi_clock} {
        lappend axi_flops [list $inst $x $y]
    } else {
        lappend core_flops [list $inst $x $y]
    }
}

set core_flops  [lsort -integer -index 1 $core_flops]
set slice_count [expr {int(ceil([llength $core_flops] / 3.0))}]
set chains [list \
    [lrange $core_flops 0 [expr {$slice_count - 1}]] \
    [lrange $core_flops $slice_count [expr {2 * $slice_count - 1}]] \
    [lrange $core_flops [expr {2 * $slice_count}] end] \
    $axi_flops]

for {set chain 0} {$chain < 4} {incr chain} {
    set order [strip_order [lindex $chains $chain]]

    set scan_input [$block findBTerm "scan_in\[$chain\]"]
    set previous   [$scan_input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_input connect $previous
    }
    foreach entry $order {
        set flop [lindex $entry 0]
        [$flop findITerm SI] connect $previous
        set previous [net_of $block [$flop findITerm QN]]
    }

    # The scan output is driven by a buffer of the RTL's tie-off, whose input
    # now takes the chain's last stage.
    set scan_output [$block findBTerm "scan_out\[$chain\]"]
    set driver      [[$scan_output getNet] getFirstOutput]
    set buffer      [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [$buffer getName], not by a buffer"
    }
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $previous
        }
    }
    puts "Scan chain $chain: [llength $order] flops"
}
