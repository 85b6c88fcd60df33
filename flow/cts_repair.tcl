# ----------------------------------------------------------------------
# cts_repair.tcl  :  timing repair behind the clock trees
# ----------------------------------------------------------------------

source flow/settings.tcl
load_stage 9_cts 1

set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_setup -setup_margin $setup_margin
set hold_cells [repair_hold $hold_margin]
puts "cts_repair: $hold_cells hold cells in functional mode"

detailed_placement -max_displacement $detail_max_move
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
set report $build_dir/10_cts_repair.rpt
report_design_area > $report
set out [open $report a]
puts $out "cts_repair: $hold_cells hold cells in functional mode"
close $out
report_clock_skew -digits 3 >> $report
report_stage_timing $report

stage_checks 10_cts_repair

save_stage 10_cts_repair
