# ----------------------------------------------------------------------
# check_views.tcl  :  read one hand-off view back
# ----------------------------------------------------------------------
# CHECK_VIEW is lef, liberty (with VIEW_CORNER) or timing (with
# VIEW_MODE, VIEW_CORNER and the sign-off slacks REFERENCE_SETUP and
# REFERENCE_HOLD), on the views in VIEW_DIR. Exits 1 on any fault.

source flow/settings.tcl
source scripts/view_libs.tcl

# The model writer gives a generated clock on an output port no arc, so
# the model cannot time a forwarded clock against its source.
set forwarded_clocks {mpx_sck spi_sck}

# Outputs that the functional mode holds constant (release 1.2's scan
# outputs, gated by test_mode) get no arc either, and must have none.
set constant_outputs {}
if {[info exists ::env(VIEW_CONSTANT_OUTPUTS)]} {
    set constant_outputs $::env(VIEW_CONSTANT_OUTPUTS)
}

proc constant_output {name} {
    foreach pattern $::constant_outputs {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set check    $::env(CHECK_VIEW)
set view_dir $::env(VIEW_DIR)
set failures 0

proc fault {text} {
    puts "check_views: FAIL $text"
    incr ::failures
}

# ports of the netlist view, name and direction
proc netlist_ports {} {
    set in [open $::view_dir/$::design.v]
    set text [read $in]
    close $in
    if {![regexp "module $::design \\((\[^;\]*)\\);(.*?)\\n\\s*wire " $text -> names body]} {
        fault "no module $::design in $::view_dir/$::design.v"
        return {}
    }
    set ports {}
    foreach {-> direction range name} [regexp -all -inline {\n\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $body] {
        if {[regexp {\[([0-9]+):([0-9]+)\]} $range -> high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend ports "$name\[$bit\]" $direction
            }
        } else {
            lappend ports $name $direction
        }
    }
    if {[llength $ports] == 0} {
        fault "no port declared in $::view_dir/$::design.v"
    }
    return $ports
}

# ----------------------------------------------------------------------
# LEF by the placer: place the abstract as a block in a larger die
# ----------------------------------------------------------------------

proc check_lef {} {
    read_lef $::tech_lef
    read_lef [lindex $::cell_lefs 0]
    read_lef $::view_dir/$::design.lef
    set master [[ord::get_db] findMaster $::design]
    if {$master eq "NULL"} {
        fault "$::design.lef has no macro $::design"
        return
    }

    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign $::env(DIE_UM) die_width die_height
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
        fault "macro is $width x $height um, the die $die_width x $die_height um"
    }

    # every port of the netlist, and the four supplies, as a pin with a shape
    set expected [netlist_ports]
    foreach supply {VDD VSS IOVDD IOVSS} {
        lappend expected $supply inout
    }
    foreach {name direction} $expected {
        set pin [$master findMTerm $name]
        if {$pin eq "NULL"} {
            fault "LEF pin $name missing"
            continue
        }
        set io [string tolower [$pin getIoType]]
        if {$direction ne "inout" && $io ne $direction} {
            fault "LEF pin $name is $io, the netlist's port $direction"
        }
        if {[llength [$pin getMPins]] == 0} {
            fault "LEF pin $name has no shape"
        }
    }
    if {[llength [$master getMTerms]] != [llength $expected] / 2} {
        fault "LEF has [llength [$master getMTerms]] pins, expected [expr {[llength $expected] / 2}]"
    }

    # a board die 500 um larger on each side, with rows, and the chip placed
    # in its middle
    set chip [odb::dbChip_create [ord::get_db]]
    set block [odb::dbBlock_create $chip board]
    odb::dbInst_create $block $master u_chip
    set board_width  [expr {$width + 1000}]
    set board_height [expr {$height + 1000}]
    initialize_floorplan -die_area [list 0 0 $board_width $board_height] \
        -core_area [list 10 10 [expr {$board_width - 10}] [expr {$board_height - 10}]] -site $::core_site
    foreach {layer x_pitch y_pitch} $::tracks {
        make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch
    }
    place_macro -macro_name u_chip -location [list 500 500] -orientation R0
    set placed [$block findInst u_chip]
    if {[$placed getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fault "the placer left u_chip [$placed getPlacementStatus]"
    }
    set origin [$placed getOrigin]
    puts [format "check_views: lef %s %.2f x %.2f um, %d pins, placed at (%.3f, %.3f)" [$master getName] $width $height \
        [llength [$master getMTerms]] [expr {[lindex $origin 0] / double($dbu)}] [expr {[lindex $origin 1] / double($dbu)}]]
}

# ----------------------------------------------------------------------
# Liberty by the timer: the chip's ports on a board netlist
# ----------------------------------------------------------------------

proc check_liberty {corner} {
    set lib_path $::view_dir/${::design}_$corner.lib
    read_liberty $lib_path
    set cell [get_lib_cells -quiet ${::design}_$corner/$::design]
    if {$cell eq ""} {
        fault "$lib_path has no cell $::design"
        return
    }

    # a board with the chip and a net to each of its ports
    set ports [netlist_ports]
    set board $::view_dir/board_$corner.v
    set out [open $board w]
    set names [lmap {name direction} $ports {string map {[ _ ] {}} $name}]
    puts $out "module board ([join $names {, }]);"
    set connections {}
    foreach {name direction} $ports board_name $names {
        puts $out "  $direction $board_name;"
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit $board_name
        } else {
            lappend connections ".$name\($board_name\)"
        }
    }
    if {[info exists buses]} {
        dict for {base bits} $buses {
            set wires {}
            foreach {bit wire} [lsort -stride 2 -integer -index 0 -decreasing $bits] {
                lappend wires $wire
            }
            lappend connections ".$base\(\{[join $wires {, }]\}\)"
        }
    }
    puts $out "  $::design u_chip ([join $connections {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $board
    link_design board

    # every port of the netlist is a pin of the model, in the same direction
    foreach {name direction} $ports {
        set pin [get_lib_pins -quiet ${::design}_$corner/$::design/$name]
        if {$pin eq ""} {
            fault "$lib_path: no pin $name"
            continue
        }
        if {[get_property $pin direction] ne $direction} {
            fault "$lib_path: pin $name is [get_property $pin direction], the netlist's port $direction"
        }
    }

    # the board clocks of the functional mode, with every data port timed
    # against each; a port with no path through the model is a fault
    set clocks {clk_core tuna_clk tunb_clk ring_clk}
    foreach clock $clocks {
        create_clock -name $clock -period 40.0 [get_ports $clock]
    }
    set static {test_mode scan_en}
    set timed 0
    foreach {name direction} $ports board_name $names {
        if {$board_name in $clocks || $board_name in $static} {
            continue
        }
        foreach clock $clocks {
            if {$direction eq "input"} {
                set_input_delay 0.0 -clock $clock -add_delay [get_ports $board_name]
            } else {
                set_output_delay 0.0 -clock $clock -add_delay [get_ports $board_name]
            }
        }
    }
    foreach {name direction} $ports board_name $names {
        if {$board_name in $clocks || $board_name in $static} {
            continue
        }
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set paths [find_timing_paths $side [get_ports $board_name] -path_delay max]
        if {$name in $::forwarded_clocks} {
            if {[llength $paths] == 0 && [get_property [get_lib_pins ${::design}_$corner/$::design/$name] is_clock]} {
                puts "check_views: WAIVED $name is a forwarded clock, which the model marks as a clock output without an arc"
            } else {
                fault "$lib_path: forwarded clock $name is not a clock output without an arc, as expected"
            }
        } elseif {[constant_output $name]} {
            if {$direction eq "output" && [llength $paths] == 0} {
                puts "check_views: WAIVED $name is constant in the functional mode, and the model has no arc to it"
            } else {
                fault "$lib_path: $name should be a constant output without an arc, and has a timed path"
            }
        } elseif {[llength $paths] == 0} {
            fault "$lib_path: no timed path $side $name"
        } else {
            incr timed
        }
    }
    puts "check_views: liberty $corner [llength $names] ports, $timed data ports timed through the model"
}

# ----------------------------------------------------------------------
# Netlist, SPEF and SDC by the timer, against the sign-off slack
# ----------------------------------------------------------------------

proc check_timing {mode corner} {
    foreach lib [view_libs $corner] {
        read_liberty $lib
    }
    read_verilog $::view_dir/$::design.v
    link_design $::design
    read_constraints $::view_dir/${::design}_$mode.sdc
    set_propagated_clock [all_clocks]
    read_spef $::view_dir/${::design}_$corner.spef

    set clock [expr {$mode eq "func" ? "clk_core" : "scan_clk"}]
    set period [get_property [get_clocks $clock] period]
    set tolerance [expr {0.02 * $period}]
    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    foreach {kind slack reference} [list setup $setup $::env(REFERENCE_SETUP) hold $hold $::env(REFERENCE_HOLD)] {
        if {![string is double -strict $reference]} {
            fault [format "timing %-7s %-4s %-5s %8.3f ns, no sign-off figure to compare" $mode $corner $kind $slack]
            continue
        }
        set difference [expr {$slack - $reference}]
        set line [format "timing %-7s %-4s %-5s %8.3f ns, sign-off %8.3f ns, difference %+.3f ns (limit %.3f)" \
            $mode $corner $kind $slack $reference $difference $tolerance]
        if {abs($difference) > $tolerance} {
            fault $line
        } else {
            puts "check_views: $line"
        }
    }
}

switch $check {
    lef     { check_lef }
    liberty { check_liberty $::env(VIEW_CORNER) }
    timing  { check_timing $::env(VIEW_MODE) $::env(VIEW_CORNER) }
    default { fault "unknown check $check" }
}

if {[llength $stage_faults]} {
    foreach fault $stage_faults {
        fault [join $fault]
    }
}
exit [expr {$failures > 0}]
