# ----------------------------------------------------------------------
# detail_place.tcl  :  legal placement and placed timing
# ----------------------------------------------------------------------

source flow/settings.tcl
load_stage 7_scan_stitch

set_dont_use $dont_use_cells

detailed_placement -max_displacement $detail_max_move
optimize_mirroring

# setup repair on the legal placement, then legal again
estimate_parasitics -placement
repair_design
repair_setup -setup_margin $setup_margin
detailed_placement -max_displacement $detail_max_move
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
set report $build_dir/8_detail_place.rpt
report_design_area > $report
report_worst_slack -max -digits 3 >> $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# the netlist that the equivalence check proves against the RTL
write_verilog -remove_cells {bondpad_70x70 sg13g2_Filler* sg13g2_Corner} $build_dir/8_detail_place.v

stage_checks 8_detail_place

save_stage 8_detail_place
