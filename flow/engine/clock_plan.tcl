# ============================================================================
# clock_plan.tcl : engine clock tree by plan, release 1.2
# ============================================================================

# Sourced by cts.tcl in place of the stock tree, once the macros' clock pins
# are off the clock net. The knobs come from the environment so that trials
# can compare them on one placed database. The defaults are the plan that
# trial T12 of run G1 chose: clock gates split to at most 27 registers, and
# LVT buffers throughout, BUFx6f at the leaves.
proc plan_setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set plan_root_buffer [plan_setting ENGINE_CLOCK_ROOT   BUFx12f_ASAP7_75t_L]
set plan_buffers     [plan_setting ENGINE_CLOCK_BUFFERS {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}]
set plan_leaf_buffer [plan_setting ENGINE_CLOCK_LEAF   BUFx6f_ASAP7_75t_L]
set plan_port_tree   [plan_setting ENGINE_CLOCK_PORT_TREE 0]
set plan_cluster     [plan_setting ENGINE_CLOCK_CLUSTER $clock_cluster_size]
set plan_options     [plan_setting ENGINE_CLOCK_OPTIONS {}]
set plan_gate_sinks  [plan_setting ENGINE_CLOCK_GATE_SINKS 27]

# ----------------------------------------------------------------------------
# Port registers on a branch of their own
# ----------------------------------------------------------------------------
# The registers at the pins are clocked through one buffer on the root net,
# so that the tree builder gives them a tree of their own and balances it
# against the rest, as it balances a clock gate's branch. Spread over the
# leaves of the whole tree they sat up to 36 ps from the mean arrival (run
# S3), and the late ones took four hold buffers an input. The tool balanced
# the branch no closer than 50 ps (run G1, trial T1), so it is off by
# default.
if {$plan_port_tree} {
    set port_set [dict create]
    foreach name [port_registers] {
        dict set port_set $name 1
    }
    set port_net    [odb::dbNet_create $block clk_ports]
    $port_net setSigType CLOCK
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $plan_root_buffer] clkbuf_ports]
    set moved 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![dict exists $port_set [string map {\\ {}} [$inst getName]]]} {
            continue
        }
        $iterm disconnect
        $iterm connect $port_net
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        incr moved
    }
    [$port_buffer findITerm A] connect $clock_net
    [$port_buffer findITerm Y] connect $port_net
    $port_buffer setLocation [expr {$sum_x / $moved}] [expr {$sum_y / $moved}]
    $port_buffer setPlacementStatus PLACED
    detailed_placement
    puts "Port registers: $moved clock pins moved to [$port_net getName]"
}

# ----------------------------------------------------------------------------
# Clock gates split by place
# ----------------------------------------------------------------------------
# A gate with more registers than one leaf takes is copied, each copy with
# the same enable and its own share of the registers, split at the median
# of the longer side until every share fits a leaf. The tool then builds
# each gate's net as one leaf instead of a tree of its own, which cost two
# levels below every gate (run G1).
proc split_sinks {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_sinks [lrange $sorted $half end] $limit]]
}

if {$plan_gate_sinks > 0} {
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set copies 0
    foreach gate $gates {
        set gated_net [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gated_net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list $iterm $x $y]
            }
        }
        set shares [split_sinks $sinks $plan_gate_sinks]
        set index 0
        foreach share [lrange $shares 1 end] {
            incr index
            set name  "[$gate getName]_$index"
            set copy  [odb::dbInst_create $block [$gate getMaster] $name]
            set net   [odb::dbNet_create $block "[$gated_net getName]_$index"]
            $net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $net
            set sum_x 0
            set sum_y 0
            foreach sink $share {
                lassign $sink iterm x y
                $iterm disconnect
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            $copy setLocation [expr {$sum_x / [llength $share]}] [expr {$sum_y / [llength $share]}]
            $copy setPlacementStatus PLACED
            incr copies
        }
    }
    # The copies load the enable and scan enable nets of their gates, which
    # placement repaired for one gate each (eight scan enable pins missed
    # the slew limit at global route in run G1).
    estimate_parasitics -placement
    repair_design -slew_margin $repair_margin -cap_margin $repair_margin
    detailed_placement
    puts "Clock gates: [llength $gates], copies added: $copies, at most $plan_gate_sinks registers a gate"
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# LVT buffers sized by the builder from the list, with smaller buffers at
# the leaves than the BUFx12 SLVT of every level in release 1.1.
repair_clock_inverters
clock_tree_synthesis \
    -root_buf                     $plan_root_buffer \
    -buf_list                     $plan_buffers \
    -sink_clustering_buffer       $plan_leaf_buffer \
    -sink_clustering_enable \
    -sink_clustering_size         $plan_cluster \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -dont_use_dummy_load \
    -repair_clock_nets \
    {*}$plan_options
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Tree report
# ----------------------------------------------------------------------------
# Buffers and clock gates by depth from the clock port, with their masters.
proc report_clock_tree {file} {
    set levels [dict create]
    set frontier [list [list [[[ord::get_db_block] findBTerm clk] getNet] 0]]
    while {[llength $frontier]} {
        set next {}
        foreach entry $frontier {
            lassign $entry net level
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![regexp {^(BUF|INV|CKINV|ICG)} $master]} {
                    continue
                }
                dict lappend levels [expr {$level + 1}] $master
                set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend next [list [$output getNet] [expr {$level + 1}]]
                }
            }
        }
        set frontier $next
    }
    set report [open $file w]
    dict for {level masters} $levels {
        set counts [dict create]
        foreach master $masters {
            dict incr counts [string map {_ASAP7_75t {}} $master]
        }
        set line [format "level %2d  %4d cells  %s" $level [llength $masters] $counts]
        puts $line
        puts $report $line
    }
    close $report
}

report_clock_tree $build_dir/reports/cts_tree.rpt
