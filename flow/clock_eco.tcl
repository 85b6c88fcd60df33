# ----------------------------------------------------------------------
# clock_eco.tcl  :  core clock branches balanced again on extracted wires
# ----------------------------------------------------------------------

# The gates' branches are balanced on global routes (gate_branches.tcl),
# where the top-metal tree nets are priced 15 to 21% below what extraction
# gives them. After detailed routing the core clock's span is then set by
# a few gate branches at either end: in R10, 0.170 ns at the slow corner,
# of which the registers on the tree itself took about 0.127 ns. This
# stage extracts the routed layout, moves or resizes what drives those
# branches on the extracted parasitics, and routes the changes as an ECO:
# only resized cells move, into free row space, and only the nets whose
# pins changed or moved are routed again. It repeats on the new
# extraction up to eco_passes times.

source flow/settings.tcl
source flow/gate_branches.tcl
load_stage 13_detail_route 1

set_dont_use $dont_use_cells
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

set block [ord::get_db_block]

# extracted parasitics at both corners, as the final stage gives them
proc read_extraction {spef} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef
    read_spef $spef
}

# every instance's master and origin, and every net's iterm pins, to find
# what the balance changed
proc layout_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
    }
    return $cells
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
}

read_extraction $build_dir/13_clock_eco_0.spef

# ----------------------------------------------------------------------
# Balance on the extracted wires
# ----------------------------------------------------------------------

# Only the gate branches that lie outside a window of eco_window around
# the mean of all the core clock's sinks, at either corner, are changed;
# the window leaves the rest of the skew target to the branches on the
# tree itself, which this stage does not move. A change may not take a
# sink's clock-pin slew above eco_slew at the slow corner (sign-off's
# limit is 0.150 ns at the typical corner).
set eco_window    0.12
set eco_tolerance 0.005
set eco_slew      0.13
set eco_passes    3
set eco_buffers   {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# clock sinks below NET, through buffers and clock gates
proc sinks_below {net} {
    set nets [list $net]
    set sinks {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [input_loads [lindex $nets $index]] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {$master eq $::gate_master} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[is_clock_sink $iterm]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc worst_slew {iterms} {
    set worst 0.0
    foreach iterm $iterms {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
    return $worst
}

# WINDOW is {slow_low slow_high fast_low fast_high}. Each gate whose
# branch reaches outside it, worst first, tries in turn:
#   1. its clock pin on another tree net in reach with room for a load,
#      one whose own sinks stay inside the window with 0.01 ns to spare,
#      since the new load delays them;
#   2. another size of the buffer behind it;
#   3. for a late branch, the next stronger cell for the tree buffer that
#      drives its clock pin, if no sink below that buffer then lies
#      further outside the window than the branch itself.
# Each is kept only if the branch then reaches out at least
# eco_tolerance less. A net takes one gate a pass. Returns the count of
# changes.
proc eco_balance {window} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set root  [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
    lassign [clock_tree_below $root] tree_nets tree_ends
    lassign $window slow_low slow_high fast_low fast_high

    # gates by how far their branches reach out
    set out {}
    foreach iterm $tree_ends {
        set gate [$iterm getInst]
        if {[[$gate getMaster] getName] ne $::gate_master} continue
        set sinks [sinks_below [[$gate findITerm GCLK] getNet]]
        if {![llength $sinks]} continue
        set error [branch_error [arrival_range $sinks] {0 0} $window]
        if {$error > $::eco_tolerance} {
            lappend out [list $error $gate]
        }
    }

    set used {}
    set changes 0
    foreach item [lsort -real -decreasing -index 0 $out] {
        lassign $item error gate
        set name   [$gate getName]
        set input  [$gate findITerm CLK]
        set sinks  [sinks_below [[$gate findITerm GCLK] getNet]]
        set range  [arrival_range $sinks]
        set error  [branch_error $range {0 0} $window]
        if {$error <= $::eco_tolerance} continue
        set late   [expr {[lindex $range 1] > $slow_high || [lindex $range 3] > $fast_high}]
        lassign [corner_arrivals $input] now_slow now_fast
        set box [$gate getBBox]

        # 1. another tree net
        set best {}
        foreach net [lrange $tree_nets 1 end] {
            if {$net eq [$input getNet] || [dict exists $used [$net getName]]} continue
            set loads [input_loads $net]
            set driver [net_driver $net]
            if {![llength $loads] || [llength $loads] >= $::cts_cluster_size || $driver eq "NULL"} continue
            set place [$driver getBBox]
            if {abs([$place xMin] - [$box xMin]) + abs([$place yMin] - [$box yMin]) > $::gate_reach * $dbu} continue
            lassign [mean_arrivals $loads] slow fast
            set moved [branch_error $range [list [expr {$slow - $now_slow}] [expr {$fast - $now_fast}]] $window]
            if {[llength $best] && $moved >= [lindex $best 0]} continue
            lassign [arrival_range [sinks_below $net]] -> below_slow -> below_fast
            if {$below_slow + 0.01 > $slow_high || $below_fast + 0.01 > $fast_high} continue
            set best [list $moved $net]
        }
        if {[llength $best] && [lindex $best 0] <= $error - $::eco_tolerance} {
            lassign $best moved net
            $input disconnect
            $input connect $net
            dict set used [$net getName] 1
            incr changes
            puts [format "clock_eco: %-44s %.3f ns out, clock pin to %s, %.3f ns out" $name $error [$net getName] $moved]
            continue
        }

        # 2. the gate's buffer
        set buffer NULL
        foreach iterm [input_loads [[$gate findITerm GCLK] getNet]] {
            if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer ne "NULL"} {
            set master [[$buffer getMaster] getName]
            set best [list $error $master]
            $buffer setDoNotTouch 0
            foreach size $::eco_buffers {
                $buffer swapMaster [$db findMaster $size]
                set sized [branch_error [arrival_range $sinks] {0 0} $window]
                if {$sized < [lindex $best 0] && [worst_slew $sinks] <= $::eco_slew * 1e-9} {
                    set best [list $sized $size]
                }
            }
            lassign $best sized size
            if {$sized > $error - $::eco_tolerance} {
                set size $master
            }
            $buffer swapMaster [$db findMaster $size]
            $buffer setDoNotTouch 1
            if {$size ne $master} {
                incr changes
                puts [format "clock_eco: %-44s %.3f ns out, buffer %s to %s, %.3f ns out" $name $error $master $size $sized]
                continue
            }
        }

        # 3. the tree buffer above a late branch
        set driver [net_driver [$input getNet]]
        if {$late && $driver ne "NULL"} {
            set master [[$driver getMaster] getName]
            set index [lsearch -exact $::cts_buffers $master]
            set stronger [lindex $::cts_buffers [expr {$index + 1}]]
            if {$index >= 0 && $stronger ne ""} {
                set below [sinks_below [[$driver findITerm X] getNet]]
                set held [$driver isDoNotTouch]
                $driver setDoNotTouch 0
                $driver swapMaster [$db findMaster $stronger]
                set sized [branch_error [arrival_range $sinks] {0 0} $window]
                set spread [branch_error [arrival_range $below] {0 0} $window]
                if {$sized <= $error - $::eco_tolerance && $spread <= $sized} {
                    $driver setDoNotTouch $held
                    incr changes
                    puts [format "clock_eco: %-44s %.3f ns out, tree buffer %s %s to %s, %.3f ns out" \
                        $name $error [$driver getName] $master $stronger $sized]
                    continue
                }
                $driver swapMaster [$db findMaster $master]
                $driver setDoNotTouch $held
            }
        }
        puts [format "clock_eco: %-44s %.3f ns out, no change brings it nearer" $name $error]
    }
    return $changes
}

# ----------------------------------------------------------------------
# Passes: balance, then place and route what changed
# ----------------------------------------------------------------------

# the window, from the sinks as routed before any change
set slow_sum 0.0
set fast_sum 0.0
set sinks [all_registers -clock [get_clocks clk_core] -clock_pins -edge_triggered]
foreach pin $sinks {
    set slow_sum [expr {$slow_sum + [get_property $pin arrival_max_rise]}]
    set fast_sum [expr {$fast_sum + [get_property $pin arrival_min_rise]}]
}
set half [expr {$eco_window / 2.0}]
set slow_mean [expr {$slow_sum / [llength $sinks]}]
set fast_mean [expr {$fast_sum / [llength $sinks]}]
set window [list [expr {$slow_mean - $half}] [expr {$slow_mean + $half}] \
    [expr {$fast_mean - $half}] [expr {$fast_mean + $half}]]
puts [format "clock_eco: window %.3f to %.3f ns slow, %.3f to %.3f ns fast" {*}$window]

for {set pass 1} {$pass <= $eco_passes} {incr pass} {
    set clock_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            dict set clock_nets [$net getName] [net_pins $net]
        }
    }
    set before [layout_snapshot]

    set changes [eco_balance $window]
    puts "clock_eco: pass $pass, $changes changes"
    if {!$changes} break

    # the nets whose pins changed, and the cells that took another size
    set touched {}
    dict for {name pins} $clock_nets {
        if {[net_pins [$block findNet $name]] ne $pins} {
            dict set touched $name 1
        }
    }
    set resized {}
    dict for {name entry} $before {
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] ne [lindex $entry 0]} {
            lappend resized $inst
        }
    }

    # every other cell is held, so that a resized cell moves only into
    # the free row space beside it
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    detailed_placement -max_displacement $detail_max_move
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # the nets of every cell that moved or took another size are routed
    # again too
    dict for {name entry} $before {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        if {[lrange $entry 1 2] ne [$inst getOrigin] || [lsearch -exact $resized $inst] >= 0} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] 1
                }
            }
        }
    }
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "clock_eco: pass $pass, [llength $resized] cells resized, [dict size $touched] nets routed again"
    global_route -end_incremental -guide_file $build_dir/13_clock_eco.guide

    filler_placement $fill_cells
    connect_supplies
    check_placement -verbose

    detailed_route -output_drc $build_dir/13_clock_eco_drc.rpt -verbose 1
    read_extraction $build_dir/13_clock_eco_$pass.spef
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

detailed_route -check_only -output_drc $build_dir/13_clock_eco_check.rpt -verbose 0
set violations 0
set drc [open $build_dir/13_clock_eco_check.rpt]
while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $drc
set antennas [check_antennas -report_file $build_dir/13_clock_eco_antennas.rpt]
puts "clock_eco: $violations rule violations, $antennas antenna violations"
if {$violations || $antennas} {
    stage_fault routing "$violations rule and $antennas antenna violations"
}

set report $build_dir/13_clock_eco.rpt
report_design_area > $report
report_stage_timing $report

stage_checks 13_clock_eco

save_stage 13_clock_eco
