# ============================================================================
# engine_scan.tcl : clock and scan chain of the new registers
# ============================================================================

source flow/eco/engine_settings.tcl

read_db $eco_dir/placed.odb
set block [ord::get_db_block]

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# A new register joins the leaf net of the nearest register under the same
# clock root (the clk port or a clock gate), so that it is clocked like its
# neighbours. The walk down from the root passes buffers and inverters only.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[clock_sinks [$output getNet]]
                }
            }
        } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

set clock_joins 0
set scan_nets   {}
foreach entry [read_list $clocks_file] {
    lassign $entry register root pin
    set inst [find_inst $block $register]
    if {$root eq "clk"} {
        set root_net [[$block findBTerm clk] getNet]
    } else {
        set root_net [[[find_inst $block $root] findITerm $pin] getNet]
    }
    set nearest ""
    foreach sink [clock_sinks $root_net] {
        if {[$sink getInst] eq $inst} {
            continue
        }
        set gap [distance $inst [$sink getInst]]
        if {$nearest eq "" || $gap < $best} {
            set nearest $sink
            set best $gap
        }
    }
    if {$nearest eq ""} {
        error "no register found under the clock root of $register"
    }
    [$inst findITerm CLK] connect [$nearest getNet]
    lappend scan_nets [[$nearest getNet] getName]
    puts "[$inst getName]: clock [[$nearest getNet] getName] from [[$nearest getInst] getName]"
    incr clock_joins
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# The chains are read from scan_in through their buffers. A new register
# goes into the shortest chain, after the chain's register nearest to it,
# which keeps the four chains within one flop of each other.
proc next_stages {net} {
    set stages {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend stages $iterm
        } elseif {[is_buffer $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                if {[llength [$output getBTerms]]} {
                    lappend stages $iterm
                } else {
                    lappend stages {*}[next_stages $output]
                }
            }
        }
    }
    return $stages
}

proc trace_chain {chain} {
    global block
    set flops {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while 1 {
        set stages [next_stages $net]
        if {[llength $stages] != 1} {
            error "chain $chain branches or ends after [llength $flops] flops ([llength $stages] next stages)"
        }
        set stage [lindex $stages 0]
        if {[[$stage getMTerm] getName] ne "SI"} {
            return $flops
        }
        lappend flops [list [$stage getInst] $stage]
        set net [[[$stage getInst] findITerm QN] getNet]
    }
}

set chains {}
for {set chain 0} {$chain < 4} {incr chain} {
    lappend chains [trace_chain $chain]
}

set new_registers {}
foreach entry [read_list $clocks_file] {
    lappend new_registers [find_inst $block [lindex $entry 0]]
}

foreach inst $new_registers {
    set shortest 0
    for {set chain 1} {$chain < 4} {incr chain} {
        if {[llength [lindex $chains $chain]] < [llength [lindex $chains $shortest]]} {
            set shortest $chain
        }
    }
    set flops [lindex $chains $shortest]
    set position -1
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set gap [distance $inst [lindex $flops $index 0]]
        if {$position < 0 || $gap < $best} {
            set position $index
            set best $gap
        }
    }

    # The register takes the net that fed the next stage, hold buffers
    # included, and drives that stage itself.
    set after [lindex $flops $position 0]
    if {$position + 1 < [llength $flops]} {
        set next_input [lindex $flops [expr {$position + 1}] 1]
    } else {
        set next_input [lindex [next_stages [[$after findITerm QN] getNet]] 0]
    }
    set feed [$next_input getNet]
    set output [[$inst findITerm QN] getNet]
    $next_input disconnect
    $next_input connect $output
    [$inst findITerm SI] connect $feed
    lappend scan_nets [$feed getName] [$output getName]
    puts "[$inst getName]: chain $shortest after [$after getName]"
    lset chains $shortest [linsert $flops [expr {$position + 1}] [list $inst [$inst findITerm SI]]]
}

set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
    lappend lengths [llength [trace_chain $chain]]
}
puts "Chain lengths: $lengths"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "chains differ by more than one flop: $lengths"
}

write_list $scan_nets_file [lsort -unique $scan_nets]
write_db $eco_dir/scan.odb
write_eco_status scan "clock joins $clock_joins  chain lengths $lengths"
