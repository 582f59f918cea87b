# ============================================================================
# engine_settings.tcl : paths and settings of the engine ECO
# ============================================================================

source flow/engine/settings.tcl

proc eco_setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# ----------------------------------------------------------------------------
# Databases and netlists
# ----------------------------------------------------------------------------
set eco_dir       [eco_setting ECO_ENGINE_BUILD build/eco/engine]
set start_db      [eco_setting ECO_ENGINE_START build/engine/final.odb]
set frozen_synth  [eco_setting ECO_ENGINE_FROZEN_SYNTH \
                       build/engine/orfs/results/asap7/spgemm_engine/base/1_2_yosys.v]
set eco_synth     [eco_setting ECO_ENGINE_SYNTH \
                       $eco_dir/synth/results/asap7/spgemm_engine/base/1_2_yosys.v]
set report_dir    $eco_dir/reports

file mkdir $eco_dir $report_dir

# ----------------------------------------------------------------------------
# Lists passed between the steps
# ----------------------------------------------------------------------------
# Each step writes its own lists, so that a step can run again.
set new_cells_file     $eco_dir/new_cells.txt
set removed_cells_file $eco_dir/removed_cells.txt
set changed_nets_file  $eco_dir/changed_nets.txt
set clocks_file        $eco_dir/new_register_clocks.txt
set scan_nets_file     $eco_dir/scan_nets.txt
set repair_cells_file  $eco_dir/repair_cells.txt
set repair_nets_file   $eco_dir/repair_nets.txt

proc read_list {file} {
    set channel [open $file]
    set items [split [string trim [read $channel]] \n]
    close $channel
    return [lsearch -all -inline -not -exact $items ""]
}

proc read_lists {args} {
    set items {}
    foreach file $args {
        if {[file exists $file]} {
            lappend items {*}[read_list $file]
        }
    }
    return $items
}

proc write_list {file items} {
    set channel [open $file w]
    foreach item $items {
        puts $channel $item
    }
    close $channel
}

# Database names escape the brackets of the RTL's hierarchy; the lists and
# the netlists do not.
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_net {block name} {
    set net [$block findNet [database_name $name]]
    if {$net eq "NULL"} {
        set net [$block findNet $name]
    }
    return $net
}

proc find_inst {block name} {
    set inst [$block findInst [database_name $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    return $inst
}

# ----------------------------------------------------------------------------
# ECO status line
# ----------------------------------------------------------------------------
proc write_eco_status {stage extra} {
    global eco_dir
    set status [open $eco_dir/STATUS a]
    set line [format "%-13s %s  %s" $stage [clock format [clock seconds] -format "%Y-%m-%d %H:%M"] $extra]
    puts $status $line
    close $status
    puts $line
}
