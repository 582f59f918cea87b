# ============================================================================
# scan_stitch.tcl : stitch the engine's scan flops into four chains
# ============================================================================

# Four chains, each in its own quarter of the height, chain 0 at the top. A
# chain runs west through the upper half of its quarter and back east
# through the lower half, so that it starts and ends at the pin edge. Within
# a half the flops are read in columns 4 um wide, alternately up and down.
# SDFH has only QN, so every stage of a chain inverts.
set chain_count  4
set column_width [expr {round(4.0 * $dbu)}]

proc net_of {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc column_order {flops westward} {
    global column_width
    set columns [dict create]
    foreach entry $flops {
        lassign $entry flop x y
        dict lappend columns [expr {$x / $column_width}] $entry
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$westward} {
        set keys [lreverse $keys]
    }
    set order {}
    set upward 1
    foreach key $keys {
        set column [lsort -integer -index 2 [dict get $columns $key]]
        if {!$upward} {
            set column [lreverse $column]
        }
        lappend order {*}$column
        set upward [expr {!$upward}]
    }
    return $order
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend scan_flops [list $inst $x $y]
    }
}
set scan_flops [lsort -integer -decreasing -index 2 $scan_flops]
# The first chains take one flop more where the count does not divide, so
# that the chains differ by one flop at most (specification, section 12).
# Slices of the rounded-up length left release 1.2's last chain two short
# (2,318, 2,318, 2,318 and 2,316 of 9,270, run G2); where the count
# divides, as in release 1.0, both give the same chains.
set chain_base  [expr {[llength $scan_flops] / $chain_count}]
set chain_extra [expr {[llength $scan_flops] % $chain_count}]

set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set chain_length [expr {$chain_base + ($chain < $chain_extra ? 1 : 0)}]
    set quarter [lrange $scan_flops $first [expr {$first + $chain_length - 1}]]
    incr first $chain_length
    set half    [expr {[llength $quarter] / 2}]
    set order   [concat [column_order [lrange $quarter 0 [expr {$half - 1}]] 1] \
                        [column_order [lrange $quarter $half end] 0]]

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
