# ============================================================================
# cluster_views.tcl : hand-off LEF and Liberty of the cluster at one corner
# ============================================================================

source flow/handoff/session.tcl
source $platform_dir/liberty_suppressions.tcl

set corner    $::env(HANDOFF_CORNER)
set spef_file $::env(HANDOFF_SPEF)
set lib_file  $::env(HANDOFF_LIB)
set mode      [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]

# The functional files keep the names of release 1.0.
switch -- $mode {
    func    { set view_sdc flow/handoff/cluster_view.sdc;       set library spgemm_cluster_$corner }
    shift   { set view_sdc flow/handoff/cluster_view_shift.sdc; set library spgemm_cluster_shift_$corner }
    default { error "HANDOFF_MODE must be func or shift, not $mode" }
}
if {[info exists ::env(HANDOFF_VIEW_SDC)]} {
    set view_sdc $::env(HANDOFF_VIEW_SDC)
}

# The engines are read through the hand-off view of the same corner.
read_corner_libraries $corner [list $::env(HANDOFF_ENGINE_LIB)]
read_db $::env(HANDOFF_DB)

set block [ord::get_db_block]
if {[$block getName] ne "spgemm_cluster"} {
    error "$::env(HANDOFF_DB) holds [$block getName], not spgemm_cluster"
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
# The sign-off parasitics are read, so that the view rests on the wires that
# sign-off judged. In shift mode the clock gates are opened first, as in
# the hand-off check, because the timer passes no clock edge through a gate
# whose enable is held at 1, and the registers behind it would lose their
# arcs.
if {$mode eq "shift"} {
    puts "clock gates [llength [open_clock_gates]] opened for shift timing"
}
read_sdc $view_sdc
read_spef $spef_file
set_propagated_clock [all_clocks]

set missing [unannotated_loaded_drivers]
if {[llength $missing]} {
    error "$spef_file leaves [llength $missing] loaded drivers unannotated, first: [lrange $missing 0 9]"
}

file mkdir [file dirname $lib_file]
write_timing_model -library_name $library -cell_name spgemm_cluster $lib_file

# The writer lists the supply ports as signal inputs. They are removed,
# because the LEF has them as supply pins.
set channel [open $lib_file r]
set text    [read $channel]
close $channel
set removed [regsub -all {\n\s*pin\("(VDD|VSS)"\) \{[^\}]*\}} $text "" text]
if {$removed != 2} {
    error "Expected the supply pins VDD and VSS in $lib_file, found $removed"
}
set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Outline, pins and supply straps are the same at every corner, so one
# session writes the LEF.
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
