# ----------------------------------------------------------------------
# global_route.tcl  :  global routes, antenna diodes, repair on routes
# ----------------------------------------------------------------------

source flow/settings.tcl
load_stage 10_shift_repair 1

set_dont_use $dont_use_cells

foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# ----------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------

# an overflow stops the stage
global_route -congestion_report_file $build_dir/11_congestion.rpt

# ----------------------------------------------------------------------
# Gated branches of the core clock
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# tree nets below NET through buffers, and the other pins that they feed
proc clock_tree_below {net} {
    set nets [list $net]
    set ends {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend ends $iterm
            }
        }
    }
    return [list $nets $ends]
}

# mean arrival at the register and SRAM clock pins that NETS feed; tree
# nets have plain names, where register names hold brackets
proc mean_arrival {nets} {
    set total 0.0
    set count 0
    foreach net $nets {
        foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
            set master [get_property [$pin instance] ref_name]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_mux2_* $master] ||
                $master eq $::gate_master} continue
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    return [list $count [expr {$count ? $total / $count : 0.0}]]
}

proc driver_arrival {net} {
    set pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==output"]
    if {![llength $pin]} {
        return {}
    }
    return [list [[ord::get_db_block] findInst [get_full_name [$pin instance]]] [get_property $pin arrival_max_rise]]
}

# Each gate moves to the tree net whose arrival is nearest its own less
# its branch's lateness. The arrivals are estimated from the extraction
# rules here: with the plain wire values the branches read up to 0.05 ns
# away from what extraction gives them after routing, with the rules
# within 0.01 ns.
proc balance_gated_branches {pass} {
    global block dbu gate_master gate_tolerance gate_reach

    set root [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
    lassign [clock_tree_below $root] tree_nets tree_ends
    set gates {}
    foreach iterm $tree_ends {
        if {[[[$iterm getInst] getMaster] getName] eq $gate_master} {
            lappend gates [$iterm getInst]
        }
    }
    lassign [mean_arrival $tree_nets] count ungated
    puts [format "global_route: pass %d, %d ungated clock pins of the core clock at %.3f ns on average, %d gates" \
        $pass $count $ungated [llength $gates]]

    set reach [expr {$gate_reach * $dbu}]
    set moved 0
    foreach gate $gates {
        set input [$gate findITerm CLK]
        set branch [lindex [clock_tree_below [[$gate findITerm GCLK] getNet]] 0]
        set late [expr {[lindex [mean_arrival $branch] 1] - $ungated}]
        set now [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
        if {abs($late) <= $gate_tolerance} {
            puts [format "global_route: %-40s branch %+.3f ns, stays" [$gate getName] $late]
            continue
        }

        set target [expr {$now - $late}]
        set best {}
        set box [$gate getBBox]
        foreach net $tree_nets {
            if {$net eq [$input getNet] || [llength [$net getITerms]] > 8} continue
            set driver [driver_arrival $net]
            if {![llength $driver]} continue
            lassign $driver inst arrival
            set other [$inst getBBox]
            set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
            if {$distance > $reach} continue
            set error [expr {abs($arrival - $target)}]
            if {![llength $best] || $error < [lindex $best 1]} {
                set best [list $net $error $arrival $distance]
            }
        }
        if {![llength $best] || [lindex $best 1] >= abs($late)} {
            puts [format "global_route: %-40s branch %+.3f ns, no better tree net in reach" [$gate getName] $late]
            continue
        }
        lassign $best net error arrival distance
        $input disconnect
        $input connect $net
        incr moved
        puts [format "global_route: %-40s branch %+.3f ns, CLK from %.3f to %s at %.3f ns, %.0f um" \
            [$gate getName] $late $now [$net getName] $arrival [expr {double($distance) / $dbu}]]
    }
    return $moved
}

foreach pass {1 2} {
    global_route -start_incremental
    estimates_from_extraction_rules $extraction_rules
    estimate_parasitics -global_routing
    set moved [balance_gated_branches $pass]
    estimates_from_wire_values
    global_route -end_incremental
    if {!$moved} break
}

# diodes where a route breaks the antenna rule, then the routes again
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement -max_displacement $detail_max_move
global_route -start_incremental
global_route -end_incremental

# Setup and hold on the routed wires, twice: the incremental routes after
# one repair once took a net of the filter datapath round an SRAM and
# 0.9 ns back. Setup repair keeps the delay cells that the shift mode's
# hold needs at the tester inputs, which this mode does not see.
foreach round {1 2} {
    estimate_parasitics -global_routing
    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement -max_displacement $detail_max_move
    check_placement -verbose
    global_route -start_incremental
    global_route -end_incremental -guide_file $build_dir/11_global_route.guide
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
set report $build_dir/11_global_route.rpt
report_design_area > $report
puts "antennas: [check_antennas -report_file $build_dir/11_antennas.rpt] nets on global routes"
report_stage_timing $report

stage_checks 11_global_route

save_stage 11_global_route
