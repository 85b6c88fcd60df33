# ----------------------------------------------------------------------
# eco1_route.tcl  :  ECO routing of the changed nets, fill and checks
# ----------------------------------------------------------------------

source flow/settings.tcl
load_stage 5_repair 1

set_dont_use $dont_use_cells
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------

# new nets, nets whose pins changed and the nets of every new or moved
# cell, against release 1.1's routed DEF (eco_touched.py)
set touched_file [open $build_dir/6_touched.txt]
set touched [split [string trim [read $touched_file]] \n]
close $touched_file
if {![llength $touched]} {
    error "eco1_route: no nets to route in $build_dir/6_touched.txt"
}

# The edits were made in earlier sessions, which the incremental router
# did not see, so each net's driver is joined again to mark it changed.
global_route -start_incremental
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco1_route: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "eco1_route: net $name has no driving cell pin"
    }
    set cell [$driver getInst]
    set held [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    $driver disconnect
    $driver connect $net
    $cell setDoNotTouch $held
}
global_route -end_incremental -guide_file $build_dir/6_route.guide
puts "eco1_route: [llength $touched] nets routed again"

# ----------------------------------------------------------------------
# Fill and detailed routing
# ----------------------------------------------------------------------

filler_placement $fill_cells
connect_supplies
check_placement -verbose

detailed_route -output_drc $build_dir/6_route_drc.rpt -verbose 1

# Long rerouted nets can break the antenna rule again: diodes where they
# do, the diodes' cells placed with every other cell held, and those nets
# routed again, up to three times.
proc antenna_count {report} {
    check_antennas -report_file $report
}

set round 0
while {[set antennas [antenna_count $build_dir/6_antennas.rpt]] && $round < 3} {
    incr round
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    global_route -start_incremental
    remove_fillers
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $detail_max_move
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -guide_file $build_dir/6_route.guide
    filler_placement $fill_cells
    connect_supplies
    detailed_route -output_drc $build_dir/6_route_drc.rpt -verbose 1
    puts "eco1_route: antenna round $round, $antennas violations before it"
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

detailed_route -check_only -output_drc $build_dir/6_drc.rpt -verbose 0
set violations 0
set drc [open $build_dir/6_drc.rpt]
while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $drc
set antennas [antenna_count $build_dir/6_antennas.rpt]
puts "eco1_route: $violations rule violations, $antennas antenna violations"
if {$violations || $antennas} {
    stage_fault routing "$violations rule and $antennas antenna violations"
}

set report $build_dir/6_route.rpt
report_design_area > $report
report_stage_timing $report

stage_checks 6_route

save_stage 6_route
