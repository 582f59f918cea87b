# ============================================================================
# check_view.tcl : cluster timing view read back for one mode
# ============================================================================

set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set view    $::env(HANDOFF_VIEW)
set lef     $::env(HANDOFF_LEF)
set library spgemm_cluster[expr {$mode eq "shift" ? "_shift" : ""}]_$corner

# Inputs that the mode holds, which must have no arc
set held [dict get {
    func  {test_mode}
    shift {scan_en test_mode rst_n axi_rst_n}
} $mode]

# Ports without an arc in either mode: the AXI bits that the design never
# reads and the two response bits tied low (SpGEMM Cluster Interface
# Specification, sections 2 and 10).
set unread {
    s_axi_awprot[0] s_axi_awprot[1] s_axi_awprot[2] s_axi_arprot[0] s_axi_arprot[1] s_axi_arprot[2]
    s_axi_awaddr[0] s_axi_awaddr[1] s_axi_araddr[0] s_axi_araddr[1]
}
set tied {s_axi_bresp[0] s_axi_rresp[0]}

proc read_text {file} {
    if {![file readable $file]} {
        puts "Error: missing $file"
        exit 1
    }
    set channel [open $file r]
    set text [read $channel]
    close $channel
    return $text
}

# ----------------------------------------------------------------------------
# Liberty read
# ----------------------------------------------------------------------------
# Every message from here on is read by check_sdc.sh, and any warning or
# error fails the check.
puts "== hand-off files"
set view_text [read_text $view]
set lef_text  [read_text $lef]
read_liberty $view

set libraries [lmap item [get_libs *] {get_name $item}]
if {$libraries ne [list $library]} {
    puts "Error: the view holds the libraries {$libraries}, not $library"
}
set cells [lmap item [get_lib_cells -quiet $library/*] {get_name $item}]
if {$cells ne {spgemm_cluster}} {
    puts "Error: $library holds the cells {$cells}, not spgemm_cluster"
}

# ----------------------------------------------------------------------------
# Pins against the LEF
# ----------------------------------------------------------------------------
set lef_pins [dict create]
foreach {match name direction use} [regexp -all -inline \
        {\n\s*PIN (\S+)\s*\n\s*DIRECTION (\w+) ;\s*\n\s*USE (\w+) ;} $lef_text] {
    if {$use in {SIGNAL CLOCK}} {
        dict set lef_pins $name [string tolower $direction]
    }
}
set lef_count [regexp -all {\n\s*PIN \S+} $lef_text]
if {$lef_count != [regexp -all {\n\s*PIN (\S+)\s*\n\s*DIRECTION \w+ ;\s*\n\s*USE \w+ ;} $lef_text]} {
    puts "Error: $lef_count pins in $lef, not every one read"
}

# End of the group that opens at the first brace after index first
proc group_end {text first} {
    set depth 0
    set index [string first "\{" $text $first]
    while {[regexp -start $index -indices {[{}]} $text brace]} {
        set index [lindex $brace 0]
        if {[string index $text $index] eq "\{"} {
            incr depth
        } elseif {[incr depth -1] == 0} {
            return $index
        }
        incr index
    }
    puts "Error: unbalanced group at character $first of the view"
    exit 1
}

# Each pin's direction, arc types and related pins
set view_pins [dict create]
foreach range [regexp -all -indices -inline {pin\("[^"]+"\) \{} $view_text] {
    set first [lindex $range 0]
    set group [string range $view_text $first [group_end $view_text $first]]
    regexp {^pin\("([^"]+)"\)} $group -> name
    if {![regexp {\n\s*direction : (\w+);} $group -> direction]} {
        set direction none
    }
    set types   [lsort -unique [regexp -all -inline {timing_type : \w+} $group]]
    set related [lsort -unique [regexp -all -inline {related_pin : "[^"]*"} $group]]
    dict set view_pins $name [list $direction [lmap item $types {lindex $item 2}] \
        [lmap item $related {string trim [lindex $item 2] {"}}] [regexp {\n\s*clock : true;} $group]]
}

set missing [lsort -dictionary [lmap name [dict keys $lef_pins] {
    if {[dict exists $view_pins $name]} continue
    set name
}]]
set extra [lsort -dictionary [lmap name [dict keys $view_pins] {
    if {[dict exists $lef_pins $name]} continue
    set name
}]]
if {[llength $missing]} {
    puts "Error: [llength $missing] LEF pins not in the view, first: [lrange $missing 0 9]"
}
if {[llength $extra]} {
    puts "Error: [llength $extra] view pins not in the LEF, first: [lrange $extra 0 9]"
}
puts "view  pins        [dict size $view_pins] in the view, [dict size $lef_pins] signal pins in the LEF"

# ----------------------------------------------------------------------------
# Arcs by mode
# ----------------------------------------------------------------------------
# clk carries the insertion. Every other input that the mode leaves free
# needs a setup and a hold arc against clk, and every output a clock-to-
# output arc, except the ports listed above.
set checked [dict create input 0 output 0]
set without {}
dict for {name entry} $view_pins {
    lassign $entry direction types related is_clock
    if {[dict exists $lef_pins $name] && [dict get $lef_pins $name] ne $direction} {
        puts "Error: $name is $direction in the view and [dict get $lef_pins $name] in the LEF"
    }
    if {[llength $related] && $related ne {clk}} {
        puts "Error: $name has arcs related to {$related}"
    }
    if {$name eq "clk"} {
        if {!$is_clock || "max_clock_tree_path" ni $types} {
            puts "Error: clk is not a clock with its insertion in the view"
        }
        continue
    }
    if {$name in $held || $name in $unread || $name in $tied} {
        if {[llength $types]} {
            puts "Error: $name has arcs {$types}, and none was expected in $mode mode"
        }
        lappend without $name
        continue
    }
    if {$direction eq "input"} {
        set setup [llength [lsearch -all -regexp $types {^(setup|recovery)_}]]
        set hold  [llength [lsearch -all -regexp $types {^(hold|removal)_}]]
        if {!$setup || !$hold} {
            puts "Error: input $name lacks a setup or a hold arc in $mode mode, it has {$types}"
        }
    } elseif {"rising_edge" ni $types} {
        puts "Error: output $name lacks a clock-to-output arc in $mode mode, it has {$types}"
    }
    dict incr checked $direction
}
foreach name [concat $held $unread $tied] {
    if {![dict exists $view_pins $name]} {
        puts "Error: $name is not in the view"
    }
}
puts [format "view  arcs        %s %s: %d inputs with setup and hold, %d outputs with clock-to-output, %d without arcs" \
    $mode $corner [dict get $checked input] [dict get $checked output] [llength $without]]
puts "view  held        [lsort $held]"
puts "== end"
