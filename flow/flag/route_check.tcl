# ============================================================================
# route_check.tcl : router's check of a routed engine, every net regular
# ============================================================================
# Run in a session of its own: in the route's session the router's check
# reuses the route's view of the block, where the held nets are special
# wiring, and there it found none of the corner spacings that this session
# finds (run F2). The block is checked in strips 20 um wide that overlap by
# 1 um, since one check of the whole engine took 39 GB and was stopped by
# the kernel beside the route's session; a strip of 30 um took 8 GB.

read_db $::env(ROUTE_CHECK_DB)
set block  [ord::get_db_block]
set report $::env(ROUTE_CHECK_REPORT)

# The access points that the route stored are dropped, as in the route step.
foreach point [$block getAccessPoints] { odb::dbAccessPoint_destroy $point }

set units   [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set width   [expr {20 * $units}]
set overlap [expr {1 * $units}]
set text    ""
set strips  0
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $width} {
    set strip_file $report.strip
    file delete $strip_file
    drt::check_drc -box [list [expr {max([$die xMin], $x - $overlap)}] [$die yMin] \
                              [expr {min([$die xMax], $x + $width + $overlap)}] [$die yMax]] \
        -output_file $strip_file -marker_name check
    if {[file exists $strip_file]} {
        set channel [open $strip_file]
        append text [read $channel]
        close $channel
        file delete $strip_file
    }
    incr strips
}

# The end line tells a finished check from a stopped one, and gives the
# database units of the marker coordinates' block.
set channel [open $report w]
puts -nonewline $channel $text
puts $channel "END CHECK strips $strips units $units"
close $channel
puts "Checked $strips strips: [regexp -all -line {^violation type} $text] markers"
