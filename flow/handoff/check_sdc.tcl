# ============================================================================
# check_sdc.tcl : hand-off SDC read on the hand-off netlist and SPEF
# ============================================================================

source flow/handoff/session.tcl
suppress_message STA 1212

set level  $::env(HANDOFF_LEVEL)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc    $::env(HANDOFF_SDC)

read_corner_libraries $corner

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------
# Every message from here on is read by check_sdc.sh, and any warning or
# error fails the check.
puts "== hand-off files"
set engine_lef ""
if {$level eq "cluster"} {
    set engine_lef $::env(HANDOFF_ENGINE_LEF)
    read_liberty $::env(HANDOFF_ENGINE_LIB)
}
read_netlist $level $::env(HANDOFF_NETLIST) $engine_lef
read_spef $::env(HANDOFF_SPEF)

set missing [unannotated_loaded_drivers]
puts "parasitics  [llength $missing] loaded drivers without parasitics"
if {[llength $missing]} {
    puts "Error: loaded drivers without parasitics, first: [lrange $missing 0 9]"
}

set gates {}
if {$mode eq "shift"} {
    set gates [open_clock_gates]
    puts "clock gates [llength $gates] opened for shift timing"
}
if {![file readable $sdc]} {
    puts "Error: missing $sdc"
    exit 1
}
read_sdc $sdc

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------
# check_setup lists unclocked registers, unconstrained endpoints, ports
# without a delay, loops and generated clocks without a source. An item
# fails the check unless it is one of these.
#  - An asynchronous input bounded by set_max_delay from its port, which
#    needs no input delay, as in sign-off.
#  - In shift mode, a clock gate's SE or ENA pin, which the gate settings
#    above hold against the design's own value, and a freed ENA pin, which
#    is no longer timed.
#  - An item that the project's own SDC leaves on the same netlist, which is
#    carried into the hand-off and listed.
set channel [open $sdc r]
set sdc_text [read $channel]
close $channel
set bounded {}
foreach {match port} [regexp -all -inline {set_max_delay[^\n]*\\\n\s*-from \[get_ports \{(\S+)\}\]} $sdc_text] {
    lappend bounded $port
}
set gate_pins {}
foreach gate $gates {
    lappend gate_pins $gate/SE $gate/ENA
}
set project_file $::env(HANDOFF_PROJECT_SETUP)
if {![file readable $project_file]} {
    puts "Error: missing $project_file"
    exit 1
}
set channel [open $project_file r]
set project_items [setup_items [read $channel]]
close $channel

with_output_to_variable setup_report { check_setup -verbose }
foreach entry [setup_items $setup_report] {
    lassign $entry kind object
    if {[string match "*input ports missing set_input_delay*" $kind] && $object in $bounded} {
        puts "bounded     $object by set_max_delay, no input delay"
    } elseif {[string match "*unconstrained endpoint*" $kind] && $object in $gate_pins} {
        puts "clock gates $object freed, not timed"
    } elseif {[regexp {STA-1521\] propagated logic value \S+ differs from constraint value of \S+ on pin (\S+)\.$} $kind -> pin]
              && $pin in $gate_pins} {
        continue
    } elseif {$entry in $project_items} {
        puts "carried     [string trim "$kind $object"]"
    } else {
        puts "Error: check_setup finds [string trim "$kind $object"]"
    }
}

foreach check {max min} {
    set worst [sta::worst_slack_cmd $check]
    if {![string is double -strict $worst] || abs($worst) > 1e-3} {
        puts "Error: no constrained $check path"
        continue
    }
    puts [format "slack %-3s %-5s %-2s WNS %8.1f ps  TNS %10.1f ps" $check $mode $corner \
        [sta::time_sta_ui $worst] [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]]
}
# Offset of each reference pin from the mean arrival of its clock at this
# corner, by the helper that the project's SDC uses.
source /opt/signoff/sdc.tcl
set channel [open $sdc r]
set text    [read $channel]
close $channel
set references [dict create]
foreach {match clock pin_name} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] [^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $pin_name 1
}
dict for {clock pin_names} $references {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [lindex [dict values $means] 0]
    foreach pin_name [dict keys $pin_names] {
        set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
        set own     [lindex [dict values [dict get $arrival $clock]] 0]
        puts [format "reference %-7s %-2s %s at %+.1f ps from the mean of %.1f ps" $clock $corner $pin_name \
            [sta::time_sta_ui [expr {$own - $mean}]] [sta::time_sta_ui $mean]]
    }
}
puts "== end"
