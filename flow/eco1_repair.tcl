# ----------------------------------------------------------------------
# eco1_repair.tcl  :  setup and slew of the ECO's logic
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/eco1_common.tcl
load_stage 4_scan 1

set_dont_use $dont_use_cells
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Start cells held
# ----------------------------------------------------------------------

# Repair may size only the ECO's own cells and buffer the nets they read
# or drive, so that no start cell takes another size or moves.
set start [start_cells $::env(ECO_START_DEF)]
set start_insts {}
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
        lappend start_insts $inst
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
}
puts "eco1_repair: [llength $start_insts] start cells held"

# ----------------------------------------------------------------------
# Repair on estimated wires
# ----------------------------------------------------------------------

# The wires of the new nets are estimated from placement, priced by the
# extraction rules as on global routes. The worst new path in trial P1
# read -0.40 ns at sign-off: a start inverter that the import reuses
# drives 22 new cells of the read path at their synthesized sizes.
estimates_from_extraction_rules $extraction_rules
estimate_parasitics -placement

set masters {}
set origins {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set origins [$inst getName] [$inst getOrigin]
}

repair_design
repair_setup -setup_margin $setup_margin -skip_buffer_removal

set added {}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend added $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "eco1_repair: [llength $added] cells added, $resized of the ECO's cells resized"

# ----------------------------------------------------------------------
# Placement of the changed cells
# ----------------------------------------------------------------------

# Repair once shifted a held start buffer by one site beside a buffer
# that it inserted, so every start cell goes back to where it stood; then
# start cells are locked, so that only the ECO's own cells move into the
# free row space beside them.
set returned 0
foreach inst $start_insts {
    if {[$inst getOrigin] ne [dict get $origins [$inst getName]]} {
        $inst setOrigin {*}[dict get $origins [$inst getName]]
        incr returned
    }
}
puts "eco1_repair: $returned start cells put back where they stood"
set locked {}
foreach inst $start_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $detail_max_move
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $held {
    $inst setDoNotTouch 0
}
connect_supplies
check_placement -verbose

set report $build_dir/5_repair.rpt
report_design_area > $report
report_stage_timing $report

stage_checks 5_repair

save_stage 5_repair
