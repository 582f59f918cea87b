# ============================================================================
# engine_map.tcl : flush flag mapped onto the engine's spare cells
# ============================================================================

source flow/eco/engine_settings.tcl

# ECO_ENGINE_BUILD names the flag's folder, so that the flag's route step
# and the late change's finish step run on it.
set flag_dir $eco_dir
read_db [eco_setting FLAG_ENGINE_START build/spare/engine/final.odb]
set block [ord::get_db_block]

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_inst {net} {
    set driver [$net getFirstOutput]
    return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

proc is_tie_net {net} {
    set driver [driver_inst $net]
    return [expr {$driver ne "NULL" && [string match TIELO* [[$driver getMaster] getName]]}]
}

# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------
# A spare is free while every input is on a tie net and no output is
# connected. Spares are kept in lists by cell, since a gate of the change
# takes the nearest free spare of its own cell.
set free [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set is_free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![is_tie_net $net])} {
            if {[[$iterm getMTerm] getName] ne "CLK"} {
                set is_free 0
            }
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set is_free 0
        }
    }
    if {$is_free} {
        dict lappend free [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}] $inst
    }
}
dict for {cell insts} $free {
    puts [format "Free spares %-10s %4d" $cell [llength $insts]]
}

proc take_spare {cell target} {
    global free
    if {![dict exists $free $cell] || ![llength [dict get $free $cell]]} {
        error "no free spare $cell left"
    }
    lassign $target x y
    set best ""
    foreach inst [dict get $free $cell] {
        lassign [location $inst] ix iy
        set gap [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    dict set free $cell [lsearch -all -inline -not -exact [dict get $free $cell] $best]

    # A used spare is logic of the design from now on, so it loses its
    # dont_touch, which would also bar the edits below.
    $best setDoNotTouch 0
    return $best
}

# ----------------------------------------------------------------------------
# Register outputs
# ----------------------------------------------------------------------------
# Every flop is an SDFH with only QN, so the change reads each register
# inverted: an AND of QN nets is true when the register bits are all zero.
proc register {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [plain_name [$inst getName]]] && [string match SDFH* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

proc inverted_output {pattern} {
    set net [[[register $pattern] findITerm QN] getNet]
    if {$net eq "NULL"} {
        error "register $pattern drives nothing"
    }
    return $net
}

# The registered core reset reset_n feeds every synchronous reset. Its QN
# net is the reset inverted, and the nearest net of the true value is found
# through the inverters and buffers after it.
set reset_inverted [inverted_output {reset_n$*}]

proc reset_true_nets {net inverted} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)} $master]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set flips [expr {[string match INV* $master] ? !$inverted : $inverted}]
        if {!$flips} {
            lappend found $output
        }
        lappend found {*}[reset_true_nets $output $flips]
    }
    return $found
}
set reset_true [reset_true_nets $reset_inverted 1]
if {![llength $reset_true]} {
    error "no net carries reset_n uninverted"
}

proc nearest_net {nets target} {
    lassign $target x y
    set best ""
    foreach net $nets {
        lassign [location [driver_inst $net]] nx ny
        set gap [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
# A gate of the change is {cell output inputs}. An input is a net or the
# output name of an earlier gate. Each gate takes the free spare nearest to
# the mean of its inputs' drivers, so the trees grow from the registers.
set changed_nets {}
set used_spares  {}
set gate_output  [dict create]

proc input_net {input} {
    global gate_output
    return [expr {[dict exists $gate_output $input] ? [dict get $gate_output $input] : $input}]
}

proc place_gate {cell output inputs} {
    global block changed_nets used_spares gate_output
    set xs {}
    set ys {}
    foreach input $inputs {
        set driver [driver_inst [input_net $input]]
        if {$driver ne "NULL"} {
            lassign [location $driver] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set target [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set spare [take_spare $cell $target]

    set pins {}
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
            lappend pins $iterm
        }
    }
    if {[llength $pins] != [llength $inputs]} {
        error "$cell has [llength $pins] inputs, the gate $output [llength $inputs]"
    }
    foreach iterm $pins input $inputs {
        lappend changed_nets [[$iterm getNet] getName]
        $iterm disconnect
        set net [input_net $input]
        $iterm connect $net
        lappend changed_nets [$net getName]
    }

    set output_iterm ""
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} {
            set output_iterm $iterm
        }
    }
    set net [odb::dbNet_create $block $output]
    $output_iterm connect $net
    lappend changed_nets $output
    dict set gate_output $output $net
    lappend used_spares [list [$spare getName] [[$spare getMaster] getName] $output]
    return $spare
}

# Each lane: flush_stored <= reset_n && stage_valid[5] && exponent == 0
# && fraction != 0, on the stage 5 word before the flush select.
set flag_flops {}
for {set lane 0} {$lane < 4} {incr lane} {
    set prefix "g_lane\\\[$lane\\\].u_merge"
    set word {}
    for {set bit 0} {$bit < 31} {incr bit} {
        lappend word [inverted_output "$prefix.write_word\\\[$bit\\\]$*"]
    }
    set valid_inverted [inverted_output "$prefix.stage_valid*\\\[5\\\]$*"]
    set name flush_stored_$lane

    place_gate AND5x1 ${name}_fraction_0 [lrange $word 0 4]
    place_gate AND5x1 ${name}_fraction_1 [lrange $word 5 9]
    place_gate AND5x1 ${name}_fraction_2 [lrange $word 10 14]
    place_gate AND4x1 ${name}_fraction_3 [lrange $word 15 18]
    place_gate AND4x1 ${name}_fraction_4 [lrange $word 19 22]
    place_gate AND5x1 ${name}_fraction_zero [list ${name}_fraction_0 ${name}_fraction_1 ${name}_fraction_2 \
                                                  ${name}_fraction_3 ${name}_fraction_4]
    place_gate AND4x1 ${name}_exponent_0 [lrange $word 23 26]
    place_gate AND4x1 ${name}_exponent_1 [lrange $word 27 30]
    place_gate NOR2x1 ${name}_valid_nonzero [list ${name}_fraction_zero $valid_inverted]
    set gate [place_gate AND4x1 ${name}_next [list ${name}_valid_nonzero ${name}_exponent_0 ${name}_exponent_1 \
                                                  [nearest_net $reset_true [location [driver_inst $valid_inverted]]]]]

    set flop [take_spare SDFHx1 [location $gate]]
    set d [$flop findITerm D]
    lappend changed_nets [[$d getNet] getName]
    $d disconnect
    $d connect [dict get $gate_output ${name}_next]
    set q [odb::dbNet_create $block ${name}_inverted]
    [$flop findITerm QN] connect $q
    dict set gate_output ${name}_inverted $q
    lappend changed_nets ${name}_inverted
    lappend used_spares [list [$flop getName] [[$flop getMaster] getName] ${name}_inverted]
    lappend flag_flops $flop
}

# Engine: status[7] <= reset_n && (status[7] || any lane's flag). The port
# buffer of status[7] stays and takes the register through an inverter.
set port_buffer [driver_inst [[$block findBTerm "status\[7\]"] getNet]]
set status_flop [take_spare SDFHx1 [location $port_buffer]]
set status_inverted [odb::dbNet_create $block status_7_inverted]
[$status_flop findITerm QN] connect $status_inverted
dict set gate_output status_7_inverted $status_inverted
lappend changed_nets status_7_inverted
lappend used_spares [list [$status_flop getName] [[$status_flop getMaster] getName] status_7_inverted]

place_gate AND5x1 status_7_idle [list flush_stored_0_inverted flush_stored_1_inverted flush_stored_2_inverted \
                                     flush_stored_3_inverted status_7_inverted]
place_gate NOR2x1 status_7_next [list status_7_idle $reset_inverted]
set d [$status_flop findITerm D]
lappend changed_nets [[$d getNet] getName]
$d disconnect
$d connect [dict get $gate_output status_7_next]

set buffer_input [$port_buffer findITerm A]
lappend changed_nets [[$buffer_input getNet] getName]
$buffer_input disconnect
place_gate INVx1 status_7_value [list status_7_inverted]
$buffer_input connect [dict get $gate_output status_7_value]
lappend flag_flops $status_flop

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Each new register joins the shortest chain after that chain's register
# nearest to it, in metal: its SI takes the link that led to the next
# stage, the next stage's SI takes the new register's QN, and SE leaves
# the tie for scan_en.
proc chain_next {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set next [chain_next [[$inst findITerm Y] getNet]]
            if {$next ne ""} {
                return $next
            }
        }
    }
    return ""
}

set chains {}
for {set chain 0} {$chain < 4} {incr chain} {
    set stages {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {[set next [chain_next $net]] ne ""} {
        lappend stages $next
        set net [[[$next getInst] findITerm QN] getNet]
    }
    lappend chains $stages
}
# SE takes the nearest net of scan_en's buffer tree. On the port's own net,
# whose loads are the tree's first buffers and a few registers, the five new
# stubs raised the slew at SS to 380 ps against 320 ps (run F1).
proc buffered_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[buffered_nets $output]
            }
        }
    }
    return $found
}
set scan_en_root [[$block findBTerm scan_en] getNet]
set scan_en_nets [lrange [buffered_nets $scan_en_root] 1 end]
if {![llength $scan_en_nets]} {
    error "scan_en has no buffer tree"
}

foreach flop $flag_flops {
    set shortest 0
    for {set chain 1} {$chain < 4} {incr chain} {
        if {[llength [lindex $chains $chain]] < [llength [lindex $chains $shortest]]} {
            set shortest $chain
        }
    }
    lassign [location $flop] x y
    set stages [lindex $chains $shortest]
    set best ""
    for {set index 0} {$index < [llength $stages] - 1} {incr index} {
        lassign [location [[lindex $stages $index] getInst]] sx sy
        set gap [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $index
            set best_gap $gap
        }
    }
    set next_si [lindex $stages [expr {$best + 1}]]
    set link [$next_si getNet]
    set si [$flop findITerm SI]
    set se [$flop findITerm SE]
    set scan_en [nearest_net $scan_en_nets [location $flop]]
    lappend changed_nets [$link getName] [[$si getNet] getName] [[$se getNet] getName] [$scan_en getName]
    $si disconnect
    $next_si disconnect
    $si connect $link
    $next_si connect [[$flop findITerm QN] getNet]
    $se disconnect
    $se connect $scan_en
    lset chains $shortest [linsert $stages [expr {$best + 1}] [$flop findITerm SI]]
    puts "[$flop getName]: chain $shortest after [[[lindex $stages $best] getInst] getName], scan enable [$scan_en getName]"
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The changed nets lose their wires, the tie nets that lost a load among
# them, and every net is routed globally again so that the detailed router
# has guides. The route step holds the wires of the nets not touched.
set changed_nets [lsort -unique $changed_nets]

# A tie net whose only load the change took (the one before the status[7]
# port buffer) would be left with its driver alone, which the router
# refuses (DRT-0222), and the tie cell would then count as removed. It
# takes one input of the nearest free spare gate instead, which stays free
# since that input is still on a tie; the island's tie net that gave up the
# input is changed too.
proc keep_tie {net} {
    global block free
    set tie [driver_inst $net]
    if {$tie eq "NULL" || ![string match TIELO* [[$tie getMaster] getName]]} {
        error "[$net getName] is left with one pin and no tie cell drives it"
    }
    lassign [location $tie] x y
    set best ""
    dict for {cell insts} $free {
        if {[string match SDF* $cell]} {
            continue
        }
        foreach inst $insts {
            lassign [location $inst] ix iy
            set gap [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$best eq "" || $gap < $best_gap} {
                set best $inst
                set best_gap $gap
            }
        }
    }
    if {$best eq ""} {
        error "no free spare gate left for the tie [$tie getName]"
    }
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal]} {
            set island_tie [$iterm getNet]
            $best setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $best setDoNotTouch 1
            puts [format "Tie %s keeps a load: %s/%s, %.1f um away" [$tie getName] [$best getName] \
                      [[$iterm getMTerm] getName] [expr {$best_gap / double([$block getDbUnitsPerMicron])}]]
            return [$island_tie getName]
        }
    }
    error "spare [$best getName] has no input"
}

foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        lappend changed_nets [keep_tie $net]
    }
}
set changed_nets [lsort -unique $changed_nets]

foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $report_dir/global_route_congestion.rpt

# ----------------------------------------------------------------------------
# Lists and database
# ----------------------------------------------------------------------------
# The flag's route step and the late change's finish step read these lists.
# The change adds no cell, so the lists of new and repair cells are empty.
write_list $flag_dir/changed_nets.txt $changed_nets
write_list $flag_dir/scan_nets.txt {}
write_list $flag_dir/repair_nets.txt {}
write_list $flag_dir/new_cells.txt {}
write_list $flag_dir/repair_cells.txt {}
write_list $flag_dir/removed_cells.txt {}
write_list $flag_dir/used_spares.txt $used_spares
write_db $flag_dir/global_route.odb

write_eco_status map [format "spares used %d  nets changed %d" [llength $used_spares] [llength $changed_nets]]
