# ----------------------------------------------------------------------
# synth.tcl  :  gatesyn script for the doris chip
# ----------------------------------------------------------------------
# Run as: gatesyn tools/synth.tcl (inputs and outputs come from the
# environment that tools.mk exports).

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT)
set threads  $::env(THREADS)
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# standard cells first, since the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# corner and filler cells of the pad ring appear only in the kit's dummy view
read_liberty $kit/sg13g2_io/lib/sg13g2_io_dummy.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# pad cells only where the RTL places them, or inputs pads turn into buffers
set_dont_use sg13g2_IOPad*

set_thread_count $threads

# ----------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------

# registers keep their names and polarity, so that equivalence and the
# sign-off comparison with the RTL pair them one to one. Registers that
# are constant or equal to another from reset on go (no
# set_keep_registers): 107 bits, with the RTL comparison still passing.
set_design_rules -same_polarity
set_register_policy keep

# enables become clock gates with a scan enable pin
set_clock_gating -cells sg13g2_slgcp_1

read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# every pad stays, also the scan inputs that nothing reads before the
# chains are stitched
set_dont_touch [get_cells u_pad_*]

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_netlist -flat $out_dir/$top.v
