# ----------------------------------------------------------------------
# mode_timing.tcl  :  one mode's timing at the slow and fast corners
# ----------------------------------------------------------------------
# TIMING_MODE (func, shift or capture) names constraints/doris_MODE.sdc,
# TIMING_STAGE a checkpoint of flow/. Exits 1 on negative slack, or on a
# fault of the stage checks.

source flow/settings.tcl

set mode  $::env(TIMING_MODE)
set stage $::env(TIMING_STAGE)
set tree_built [expr {[scan $stage %d] >= 9}]

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $build_dir/$stage.odb

set ::clock_tree_built $tree_built
read_constraints constraints/doris_$mode.sdc
if {$tree_built} {
    set_propagated_clock [all_clocks]
} elseif {$mode eq "func"} {
    set_propagated_clock [get_clocks $propagated_before_tree]
}
set_layer_parasitics

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# the final stage's extraction, global routes from their stage on, else
# the placement
set step [scan $stage %d]
if {$step >= 14} {
    read_spef $build_dir/final/$design.spef
    set parasitics extracted
} elseif {$step >= 11} {
    estimate_parasitics -global_routing
    set parasitics "global route"
} else {
    estimate_parasitics -placement
    set parasitics placement
}
puts "mode_timing: $mode at $stage, clocks [expr {$tree_built ? "propagated" : "ideal"}], $parasitics parasitics"

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set report $build_dir/timing_${mode}_$stage.rpt
file delete $report
report_stage_timing $report

set failures 0
foreach corner {slow fast} {
    if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < 0} {
        incr failures
    }
}
check_timing_setup
if {[llength $stage_faults]} {
    foreach fault $stage_faults {
        puts "mode_timing: FAIL [join $fault]"
    }
    incr failures
}
exit [expr {$failures > 0}]
