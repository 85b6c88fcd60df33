# ----------------------------------------------------------------------
# capture_repair.tcl  :  hold repair in the scan capture mode
# ----------------------------------------------------------------------

source flow/settings.tcl
load_stage 10_shift_repair 1 $capture_sdc

set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# In capture scan_clk clocks every domain, so paths that the functional
# mode leaves false between domains, such as from the ring interface to
# the register file, are timed for hold here alone. The tester inputs
# keep the margin of the shift mode.
set_input_delay -clock scan_clk -min -$tester_input_margin [get_ports $tester_inputs]
estimate_parasitics -placement
set hold_cells [repair_hold $hold_margin]
puts "capture_repair: $hold_cells hold cells in capture mode"

detailed_placement -max_displacement $detail_max_move
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
set report $build_dir/10_capture_repair.rpt
report_design_area > $report
set out [open $report a]
puts $out "capture_repair: $hold_cells hold cells in capture mode"
close $out
report_stage_timing $report

stage_checks 10_capture_repair

save_stage 10_capture_repair
