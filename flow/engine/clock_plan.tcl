# ============================================================================
# clock_plan.tcl : engine clock tree by plan, release 1.2
# ============================================================================

# Sourced by cts.tcl in place of the stock tree, once the macros' clock pins
# are off the clock net. The knobs come from the environment so that trials
# can compare them on one placed database.
proc plan_setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set plan_root_buffer [plan_setting ENGINE_CLOCK_ROOT   BUFx12f_ASAP7_75t_L]
set plan_buffers     [plan_setting ENGINE_CLOCK_BUFFERS {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}]
set plan_leaf_buffer [plan_setting ENGINE_CLOCK_LEAF   BUFx6f_ASAP7_75t_L]
set plan_port_tree   [plan_setting ENGINE_CLOCK_PORT_TREE 1]
set plan_cluster     [plan_setting ENGINE_CLOCK_CLUSTER $clock_cluster_size]
set plan_options     [plan_setting ENGINE_CLOCK_OPTIONS {}]

# ----------------------------------------------------------------------------
# Port registers on a branch of their own
# ----------------------------------------------------------------------------
# The registers at the pins are clocked through one buffer on the root net,
# so that the tree builder gives them a tree of their own and balances it
# against the rest, as it balances a clock gate's branch. Spread over the
# leaves of the whole tree they sat up to 36 ps from the mean arrival (run
# S3), and the late ones took four hold buffers an input.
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
