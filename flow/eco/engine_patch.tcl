# ============================================================================
# engine_patch.tcl : new register cones into the frozen engine database
# ============================================================================

source flow/eco/engine_settings.tcl

read_db $start_db
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Connectivity of the frozen database
# ----------------------------------------------------------------------------
# The cone comparison takes the database's drivers, so that a net of the
# frozen netlist is reused only where the layout still drives it from the
# same gate.
set dump [open $eco_dir/database.txt w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} {
        puts $dump "I [plain_name [$inst getName]] [$master getName]"
    }
}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        puts $dump "N [plain_name [$net getName]] I [plain_name [$inst getName]] [[$driver getMTerm] getName] [[$inst getMaster] getName]"
    }
}
close $dump

set lefs [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
              $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64} {
    lappend lefs $platform_dir/lef/$macro.lef
}

# The comparison reads the cells' functions from the typical Liberty.
set liberty_files {}
foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_${date}.lib.gz
    }
}
file mkdir $eco_dir/compare
exec python3 flow/eco/engine_cones.py --old $frozen_synth --new $eco_synth \
    --database $eco_dir/database.txt --lef {*}$lefs --liberty {*}$liberty_files --work $eco_dir/compare \
    --patch $eco_dir/patch.txt --report $report_dir/cones.rpt >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Cells that drive nothing before the change
# ----------------------------------------------------------------------------
# Only gates that the change leaves without loads are removed.
proc output_iterms {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    return $outputs
}

proc drives_nothing {inst} {
    set outputs [output_iterms $inst]
    if {![llength $outputs]} {
        return 0
    }
    foreach iterm $outputs {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                return 0
            }
        }
    }
    return 1
}

proc removable {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && \
                  ![regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
}

set idle_before [dict create]
foreach inst [$block getInsts] {
    if {[removable $inst] && [drives_nothing $inst]} {
        dict set idle_before [$inst getName] 1
    }
}
puts "Gates driving nothing before the change: [dict size $idle_before]"

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
set new_cells    {}
set new_clocks   {}
set changed_nets [dict create]

proc touch {net} {
    global changed_nets
    if {$net ne "NULL"} {
        dict set changed_nets [$net getName] 1
    }
}

proc patch_net {kind args} {
    global block
    switch $kind {
        net {
            set name [lindex $args 0]
            set net  [find_net $block $name]
            if {$net eq "NULL"} {
                if {![string match eco_* $name]} {
                    error "net $name is not in the database"
                }
                set net [odb::dbNet_create $block $name]
            }
        }
        pin {
            lassign $args inst_name pin
            set inst [find_inst $block $inst_name]
            if {$inst eq "NULL"} {
                error "instance $inst_name is not in the database"
            }
            set iterm [$inst findITerm $pin]
            set net   [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_net_[plain_name [$inst getName]]_$pin"]
                $iterm connect $net
            }
        }
        port {
            set bterm [$block findBTerm [lindex $args 0]]
            set net   [$bterm getNet]
        }
    }
    touch $net
    return $net
}

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "master $name is not in the libraries"
    }
    return $master
}

set channel [open $eco_dir/patch.txt]
foreach line [split [read $channel] \n] {
    if {$line eq ""} {
        continue
    }
    set fields [lrange $line 1 end]
    switch [lindex $line 0] {
        cell {
            lassign $fields name master
            odb::dbInst_create $block [master_of $master] $name
            lappend new_cells $name
        }
        register {
            lassign $fields name master
            set inst [odb::dbInst_create $block [master_of $master] [database_name $name]]
            set scan_enable [[$block findBTerm scan_en] getNet]
            [$inst findITerm SE] connect $scan_enable
            touch $scan_enable
            lappend new_cells $name
        }
        clock {
            lappend new_clocks $fields
        }
        connect {
            lassign $fields cell pin
            set iterm [[find_inst $block $cell] findITerm $pin]
            $iterm connect [patch_net {*}[lrange $fields 2 end]]
        }
        sink {
            lassign $fields inst_name pin
            set inst [find_inst $block $inst_name]
            if {$inst eq "NULL"} {
                error "sink $inst_name is not in the database"
            }
            set iterm [$inst findITerm $pin]
            touch [$iterm getNet]
            $iterm disconnect
            $iterm connect [patch_net {*}[lrange $fields 2 end]]
        }
        output {
            set net [[$block findBTerm [lindex $fields 0]] getNet]
            touch $net
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm disconnect
                }
            }
        }
        default {
            error "unknown patch line: $line"
        }
    }
}
close $channel

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------
set removed_cells {}
set candidates    [dict keys $changed_nets]
while {[llength $candidates]} {
    set next {}
    foreach name [lsort -unique $candidates] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {![removable $inst] || [dict exists $idle_before [$inst getName]] || ![drives_nothing $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal]} {
                touch $input
                lappend next [$input getName]
            }
        }
        lappend removed_cells [list [plain_name [$inst getName]] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
    }
    set candidates $next
}

# Nets left without a pin are deleted with their wires.
set deleted_nets 0
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        dict unset changed_nets $name
        incr deleted_nets
    }
}

# ----------------------------------------------------------------------------
# Lists and database
# ----------------------------------------------------------------------------
set cell_lines {}
foreach name $new_cells {
    lappend cell_lines [list $name [[[find_inst $block $name] getMaster] getName]]
}
write_list $new_cells_file     $cell_lines
write_list $removed_cells_file $removed_cells
write_list $changed_nets_file  [lsort [dict keys $changed_nets]]
write_list $clocks_file        $new_clocks

write_db $eco_dir/patched.odb
write_eco_status patch "cells added [llength $new_cells] removed [llength $removed_cells] nets changed [dict size $changed_nets] deleted $deleted_nets"
