# ----------------------------------------------------------------------
# shift_repair.tcl  :  timing repair in the scan shift mode
# ----------------------------------------------------------------------

source flow/settings.tcl
load_stage 10_cts_repair 1 $shift_sdc

set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The functional stages repair that mode alone. Here the tester's inputs
# get their hold against the late scan clock, and the outputs launched on
# its falling edge their setup; the functional stage after this one
# checks that mode again.
set_input_delay -clock scan_clk -min -$tester_input_margin [get_ports $tester_inputs]
estimate_parasitics -placement
set hold_cells [repair_hold $hold_margin]
puts "shift_repair: $hold_cells hold cells in shift mode"
repair_setup -setup_margin $setup_margin

detailed_placement -max_displacement $detail_max_move
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
set report $build_dir/10_shift_repair.rpt
report_design_area > $report
set out [open $report a]
puts $out "shift_repair: $hold_cells hold cells in shift mode"
close $out
report_stage_timing $report

stage_checks 10_shift_repair

save_stage 10_shift_repair
