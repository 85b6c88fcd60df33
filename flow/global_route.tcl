# ----------------------------------------------------------------------
# global_route.tcl  :  global routes, antenna diodes, repair on routes
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/gate_branches.tcl
load_stage 10_capture_repair 1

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

# The branches are timed from the extraction rules here: with the plain
# wire values they read up to 0.05 ns away from what extraction gives
# them after routing, with the rules within 0.01 ns. The tree buffers are
# sized first, so that the registers on the tree span less, and the gates
# are balanced into that span in three passes, each on the routes that
# the one before had changed: a moved gate loads its new net and shifts
# the branches beside it, by up to 0.05 ns. Sized again in a later pass,
# the tree buffers swung back and forth.
estimates_from_extraction_rules $extraction_rules
foreach pass {1 2 3} {
    global_route -start_incremental
    estimate_parasitics -global_routing
    if {$pass == 1} {
        size_tree_buffers global_route
    }
    balance_gate_branches global_route
    global_route -end_incremental
}

# diodes where a route breaks the antenna rule, then the routes again
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement -max_displacement $detail_max_move
global_route -start_incremental
global_route -end_incremental

# Setup and hold on the routed wires, twice: the incremental routes after
# one repair once took a net of the filter datapath round an SRAM and
# 0.9 ns back. Setup repair keeps the delay cells that the shift mode's
# hold needs at the tester inputs, which this mode does not see. The
# estimates stay on the extraction rules: on the plain wire values the
# hold margin at the SRAM inputs was set against clock arrivals that
# extraction moved by up to 0.06 ns, and 0.1 ns shrank to -0.007.
foreach round {1 2} {
    estimate_parasitics -global_routing
    repair_design
    repair_setup -setup_margin $setup_margin -skip_buffer_removal
    puts "global_route: round $round, [repair_hold $hold_margin] hold cells in functional mode"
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
