# ============================================================================
# balance.tcl : clock arrival trims of the AXI branch and engines
# ============================================================================

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------
proc clock_mean {clock} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $means] != 1} {
        error "Expected one corner for the mean arrival of $clock, found [dict keys $means]"
    }
    return [sta::time_sta_ui [lindex [dict values $means] 0]]
}

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------
# The clock gate, if any, that a register's clock passes through
proc clock_branch {iterm} {
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
}

# Mean arrival of each gated branch, axi_clk's included
proc branch_means {} {
    estimate_parasitics -placement
    set times [dict create]
    foreach clock {clk axi_clk} {
        lassign [::clock_arrival::measure $clock] name pins means
        dict for {pin corners} $pins {
            set inst [sta::sta_to_db_inst [$pin instance]]
            set port [lindex [split [get_full_name $pin] /] end]
            set gate [clock_branch [$inst findITerm $port]]
            if {$gate ne ""} {
                dict lappend times $gate [sta::time_sta_ui [lindex [dict values $corners] 0]]
            }
        }
    }
    return [dict map {gate values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# Delay buffers that the tree builder put ahead of a gate, nearest first
proc gate_delay_chain {gate} {
    set iterm [[[ord::get_db_block] findInst $gate] findITerm CLK]
    set names {}
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
            break
        }
        lappend names [[$driver getInst] getName]
        set iterm [[$driver getInst] findITerm A]
    }
    return $names
}

# The tree builder balances gated branches coarsely, and it sees the AXI
# gate as a sink with no tree below it, so it pads that gate to meet the
# other gates and the AXI tree then comes on top. Each branch is brought to
# the mean of clk: a late one loses buffers of its delay chain, nearest the
# gate first, and an early one gets buffers ahead of its gate. The delay of
# a chain buffer is measured on the chain.
proc balance_gated_branches {cell step} {
    set block  [ord::get_db_block]
    set dbu    [$block getDefUnits]
    set target [clock_mean clk]
    set added  0
    dict for {gate mean} [branch_means] {
        set offset [expr {$mean - $target}]
        set chain  [gate_delay_chain $gate]
        set change 0
        if {$offset > $step / 2.0 && [llength $chain] > 0} {
            lassign [clock_pin_arrival [lindex $chain end]/A SS] early late first
            lassign [clock_pin_arrival $gate/CLK SS] early late last
            set each   [expr {($last - $first) / [llength $chain]}]
            set change [expr {-min(int($offset / $each + 0.5), [llength $chain])}]
            if {$change < 0} {
                remove_buffers {*}[lrange $chain 0 [expr {-$change - 1}]]
            }
        } elseif {$offset < -$step / 2.0} {
            set change [expr {int(-$offset / $step + 0.5)}]
            lassign [[[$block findInst $gate] findITerm CLK] getAvgXY] found x y
            for {set index 0} {$index < $change} {incr index} {
                insert_buffer -buffer_cell $cell -load_pins [list [sta::find_pin $gate/CLK]] \
                    -buffer_name branch_delay$added -net_name branch_delay$added \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
                incr added
            }
        }
        puts [format "Branch %-50s %+6.1f ps, %d delay buffers, %+d" $gate $offset [llength $chain] $change]
    }
    set target [clock_mean clk]
    dict for {gate mean} [branch_means] {
        puts [format "Branch %-50s %+6.1f ps after the trim" $gate [expr {$mean - $target}]]
    }
}

# ----------------------------------------------------------------------------
# Engines
# ----------------------------------------------------------------------------
# The tree builder reaches each engine early by the engine's longest clock
# tree path, while the registers at the engine's pins sit later than the
# middle of its insertion range. Their place shows in the view's hold
# arcs, so the trim centres the hold slack of the engine's inputs and
# outputs: buffers go ahead of the clk pin while the inputs have more
# slack than the outputs by more than one buffer's worth.
proc engine_hold_slack {engine} {
    estimate_parasitics -placement
    set inputs  [get_pins -quiet [list $engine/wr_* $engine/res_credit]]
    set outputs [get_pins -quiet [list $engine/res_valid $engine/res_last $engine/res_data* $engine/status*]]
    set slacks {}
    foreach {way pins} [list -to $inputs -through $outputs] {
        set paths [find_timing_paths -path_delay min $way $pins -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            error "No hold path $way the pins of $engine"
        }
        lappend slacks [sta::time_sta_ui [[lindex $paths 0] slack]]
    }
    return $slacks
}

proc delay_engine_clock {engine cell step} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    lassign [[[$block findInst $engine] findITerm clk] getAvgXY] found x y
    lassign [engine_hold_slack $engine] inputs outputs
    puts [format "%s: hold slack %.1f ps at the inputs, %.1f ps at the outputs" $engine $inputs $outputs]
    set added 0
    while {$inputs - $outputs > 2 * $step && $added < 8} {
        # Without a buffer name the command crashes.
        insert_buffer -buffer_cell $cell -load_pins [list $engine/clk] \
            -buffer_name ${engine}_clock_delay$added -net_name ${engine}_clock_delay$added \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr added
        lassign [engine_hold_slack $engine] inputs outputs
    }
    puts [format "%s: %d delay buffers, hold slack %.1f ps at the inputs, %.1f ps at the outputs" \
        $engine $added $inputs $outputs]
}

# ----------------------------------------------------------------------------
# Registers on trunk nets
# ----------------------------------------------------------------------------
# The tree builder can leave a register on a net that also drives the next
# level of clock buffers. Such a net runs up to 160 um, and a register in
# its middle broke the clock slew limit at TT (63.3 ps). Each gets a buffer
# of its own beside it.
proc isolate_trunk_registers {cell} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set moved 0
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[string match "*_engine" [[$inst getMaster] getName]]} {
            continue
        }
        set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
        set net   [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set trunk 0
        foreach other [$net getITerms] {
            if {[$other isInputSignal] && [string match clkbuf_* [[$other getInst] getName]]} {
                set trunk 1
                break
            }
        }
        if {!$trunk} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell $cell -load_pins [list $pin] \
            -buffer_name trunk_sink$moved -net_name trunk_sink$moved \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        puts "Register [get_full_name $pin] on trunk net [$net getName] gets its own buffer"
        incr moved
    }
    puts "Registers moved off trunk nets: $moved"
}
