# ============================================================================
# abstract.tcl : engine LEF and timing view for the cluster
# ============================================================================

set build_dir    build/cluster
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set engine_db    $::env(ENGINE_DATABASE)
set corner       $::env(ABSTRACT_CORNER)

file mkdir $build_dir/engine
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

# A routed engine is read with its extracted wires. An engine database from
# before its clock tree has one clk net to every register, whose delay
# would go into the view as insertion. A trial tree is then built in this
# session, and never saved, so that the view carries a plausible insertion
# delay and clk pin load until the engine is routed.
set engine_block [ord::get_db_block]
set clock_net    [[$engine_block findBTerm clk] getNet]
set clock_sinks  [llength [$clock_net getITerms]]
set routed       [expr {[$clock_net getWire] ne "NULL"}]
if {$routed} {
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

set view_file $build_dir/engine/spgemm_engine_$corner.lib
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
    set lef_file $build_dir/engine/spgemm_engine.lef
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
