# ============================================================================
# abstract.tcl : engine LEF and timing view for the cluster
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set engine_db    $::env(ENGINE_DATABASE)
set corner       $::env(ABSTRACT_CORNER)
set view_dir     [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "build/cluster/engine"}]
set engine_spef  [expr {[info exists ::env(ENGINE_SPEF)] ? [string map [list % $corner] $::env(ENGINE_SPEF)] : ""}]

file mkdir $view_dir
read_db $engine_db

# ----------------------------------------------------------------------------
# Liberty of one corner
# ----------------------------------------------------------------------------
# Each view is written in a session with its corner alone, because with
# several corners loaded the fast view gets the slow clock-to-output.
# The release dates are the platform's, since FF has two SIMPLE_RVT views.
set library_release [dict create \
    AO     211120.lib.gz \
    INVBUF 220122.lib.gz \
    OA     211120.lib.gz \
    SEQ    220123.lib \
    SIMPLE 211120.lib.gz]

source $platform_dir/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
    dict for {group release} $library_release {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
    }
}

# The SRAM views are typical only and serve every corner.
foreach macro {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
read_sdc flow/cluster/engine_view.sdc
source $platform_dir/setRC.tcl

# A routed engine is read with the SPEF of its own sign-off run at this
# corner, which flat timing reads too. The platform's extraction rules give
# the engine's clock tree 35 to 50 ps less insertion at FF than that SPEF,
# and a view written from them hid as much hold at the engine's inputs.
# An engine database from before its clock tree has one clk net to every
# register, whose delay would go into the view as insertion. A trial tree is
# then built in this session, and never saved, so that the view carries a
# plausible insertion delay and clk pin load until the engine is routed.
set engine_block [ord::get_db_block]
set clock_net    [[$engine_block findBTerm clk] getNet]
set clock_sinks  [llength [$clock_net getITerms]]
set routed       [expr {[$clock_net getWire] ne "NULL"}]
if {$engine_spef ne ""} {
    if {![file readable $engine_spef]} {
        error "Missing engine SPEF $engine_spef"
    }
    puts "Engine view rests on $engine_spef"
    read_spef $engine_spef
} elseif {$routed} {
    puts "Engine is routed: the view rests on extracted parasitics"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    if {$clock_sinks > 64} {
        puts "Engine clk drives $clock_sinks pins directly: the view rests on a trial clock tree"
        set_wire_rc -clock -layer M5
        clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
            -sink_clustering_enable
    }
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
report_clock_latency -clock clk

set view_file $view_dir/spgemm_engine_$corner.lib
write_timing_model -library_name spgemm_engine_$corner -cell_name spgemm_engine $view_file

# The writer lists the supply ports VDD and VSS as signal inputs. They are
# removed, because the LEF has them as supply pins and the top joins them
# by global connection, not in the netlist.
set channel [open $view_file r]
set text    [read $channel]
close $channel
set removed [regsub -all {\n\s*pin\("(VDD|VSS)"\) \{[^\}]*\}} $text "" text]
if {$removed != 2} {
    error "Expected the supply pins VDD and VSS in $view_file, found $removed"
}

# Tied outputs
# The writer gives an output driven by a tie cell no arc at all, and the top
# then reads that pin as an asynchronous source. Each such pin is traced
# through its buffers to the tie cell and given the clock-to-output arc of
# the nearest registered bit of its bus. A tied pin never switches, so the
# arc only places it in the clk domain, where a register will drive it once
# the late change uses the bit. Any other output without an arc stops the
# view.
proc tie_value {bterm} {
    set net [$bterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        switch -glob -- [$master getName] {
            TIELO* { return 0 }
            TIEHI* { return 1 }
            BUF*   { set net [[[$driver getInst] findITerm A] getNet] }
            default { return "" }
        }
    }
}

# Start and end of the group that opens at index first
proc group_end {text first} {
    set depth 0
    set length [string length $text]
    for {set index [string first "\{" $text $first]} {$index < $length} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return $index
                }
            }
        }
    }
    error "Unbalanced group at $first"
}

proc pin_group {text name} {
    set first [string first "pin(\"$name\") \{" $text]
    if {$first < 0} {
        return {}
    }
    return [list $first [group_end $text $first]]
}

set tied 0
foreach bterm [$engine_block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    lassign [pin_group $text $name] first last
    if {[string first "timing()" [string range $text $first $last]] >= 0} {
        continue
    }
    set value [tie_value $bterm]
    if {$value eq "" || ![regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
        error "Output $name has no timing arc in the $corner view and no tie cell behind it"
    }
    set arc ""
    for {set other [expr {$bit - 1}]} {$other >= 0 && $arc eq ""} {incr other -1} {
        lassign [pin_group $text "$bus\[$other\]"] other_first other_last
        if {$other_first eq ""} {
            continue
        }
        set arc_first [string first "timing() \{" $text $other_first]
        if {$arc_first >= 0 && $arc_first < $other_last} {
            set arc [string range $text $arc_first [group_end $text $arc_first]]
        }
    }
    if {$arc eq ""} {
        error "Output $name is tied to $value, and no lower bit of $bus has an arc to lend it"
    }
    set text [string replace $text $last $last "  $arc\n    \}"]
    puts "Output $name is tied to $value and takes the arc of $bus\[[expr {$other + 1}]\]"
    incr tied
}
puts "Tied outputs: $tied"

set channel [open $view_file w]
puts -nonewline $channel $text
close $channel

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The outline, the pins and the supply straps are the same at every corner,
# so the slow session writes the LEF.
# The file is replaced only when its text changes, so that a new engine
# database with the same pins and outline does not start the floorplan
# again.
if {$corner eq "SS"} {
    set lef_file $view_dir/spgemm_engine.lef
    write_abstract_lef -bloat_occupied_layers $lef_file.new
    set same 0
    if {[file exists $lef_file]} {
        set old_channel [open $lef_file r]
        set new_channel [open $lef_file.new r]
        set same [expr {[read $old_channel] eq [read $new_channel]}]
        close $old_channel
        close $new_channel
    }
    if {$same} {
        file delete $lef_file.new
        puts "LEF unchanged"
    } else {
        file rename -force $lef_file.new $lef_file
    }
}
