# ============================================================================
# session.tcl : shared setup of the hand-off timing sessions
# ============================================================================

# The release dates are named, because the fast corner ships two
# SIMPLE_RVT views and a glob would load both.
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set library_release [dict create \
    AO     211120.lib.gz \
    INVBUF 220122.lib.gz \
    OA     211120.lib.gz \
    SEQ    220123.lib \
    SIMPLE 211120.lib.gz]
set sram_cells      {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64}

proc corner_libraries {corner} {
    global platform_dir library_release sram_cells
    set files {}
    foreach flavour {LVT RVT SLVT} {
        dict for {group release} $library_release {
            lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
        }
    }
    # The SRAM views are typical only and serve every corner.
    foreach macro $sram_cells {
        lappend files $platform_dir/lib/NLDM/$macro.lib
    }
    return $files
}

# A missing file stops the session rather than leaving a cell unlinked.
proc read_corner_libraries {corner {extra {}}} {
    foreach file [concat [corner_libraries $corner] $extra] {
        if {![file readable $file]} {
            error "missing Liberty $file"
        }
        read_liberty $file
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A driver with no load (an unread SRAM output, an unread port) has no net
# to extract, so only loaded drivers must be annotated. Returns the loaded
# drivers that are not.
proc has_load {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net eq "" || $net eq "NULL"} {
        return 0
    }
    set pins   [$net connected_pin_iterator]
    set loaded 0
    while {[$pins has_next]} {
        if {[[$pins next] is_load]} {
            set loaded 1
        }
    }
    $pins finish
    return $loaded
}

proc unannotated_loaded_drivers {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "annotation report not understood: [string range $text 0 300]"
    }
    # Drivers stand one space in, and a partly annotated driver's bare loads two.
    set listed [regexp -all -inline {\n (\S+)} $text]
    if {[llength $listed] / 2 != $unannotated + $partial} {
        error "annotation report lists [expr {[llength $listed] / 2}] drivers for [expr {$unannotated + $partial}]"
    }
    set missing {}
    foreach {match name} $listed {
        if {[has_load $name]} {
            lappend missing $name
        }
    }
    return $missing
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# The netlist is linked on LEF masters, as sign-off links its layout, so
# that the SDC's helper finds the macros (SRAMs and engines) and leaves them
# out of the mean clock arrival.
proc read_netlist {level netlist {engine_lef {}}} {
    global platform_dir sram_cells
    set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
    foreach flavour {L R SL} {
        lappend lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $sram_cells {
        lappend lefs $platform_dir/lef/$macro.lef
    }
    if {$engine_lef ne ""} {
        lappend lefs $engine_lef
    }
    foreach file [concat $lefs [list $netlist]] {
        if {![file readable $file]} {
            error "missing $file"
        }
    }
    foreach lef $lefs {
        read_lef $lef
    }
    read_verilog $netlist
    link_design spgemm_$level
}

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------
# OpenSTA passes no rising edge through an ICG whose SE or ENA is held at 1,
# which in shift mode leaves every register behind a gate unclocked. The
# gates' SE pins are held at 0 and their ENA pins left free instead, so the
# clock passes as through the open gate, and ENA's gating check is
# disabled. This is a setting of the timer, not a constraint, and it is
# made before the SDC so that the mean clock arrival counts those registers.
proc open_clock_gates {} {
    set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    set_logic_dc [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
    set_disable_timing [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
    return [lmap gate $gates { get_full_name $gate }]
}

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------
# check_setup -verbose prints a count line for each kind of problem with the
# objects below it, two spaces in. Returns {kind object} pairs, with the
# count taken out of the kind, and {line {}} for any other line.
proc setup_items {report} {
    set items {}
    set kind  ""
    foreach line [split $report \n] {
        if {$kind ne "" && [regexp {^  (\S+)$} $line -> object]} {
            lappend items [list $kind $object]
            continue
        }
        set kind ""
        if {[regexp {^Warning: There (?:are|is) \d+ (.*?)\.?$} $line -> kind]} {
            continue
        }
        if {[string trim $line] ne ""} {
            lappend items [list $line {}]
        }
    }
    return $items
}
