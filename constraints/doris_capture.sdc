# ----------------------------------------------------------------------
# doris_capture.sdc  :  scan capture mode constraints
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# test clock muxes give scan_clk to every domain and its divider, and the
# reset bypass holds every synchronized reset inactive
set_case_analysis 1 [get_ports test_mode]

# scan flops take their functional data, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# scan_clk, 25 MHz on pad clk_core
# ----------------------------------------------------------------------

create_clock -name scan_clk -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2  [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# ----------------------------------------------------------------------
# Variation and board
# ----------------------------------------------------------------------

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_load 10.0 [all_outputs]

# board clocks come from strong drivers; the pad's pin and bond pad
# load a clock port with about 1.9 pF once extracted
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core tuna_clk tunb_clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {tuna_fs tuna_sd tunb_fs tunb_sd spi_miso ring_sdi ring_cs_n rst_n test_mode scan_en scan_in[*]}]

# ----------------------------------------------------------------------
# Tester ports
# ----------------------------------------------------------------------
# Budgets in this mode, all to scan_clk at the pin:
#   scan_in and functional inputs    input 10.0 ns max, 0.0 ns min
#   scan_out and functional outputs  output 10.0 ns max, 0.0 ns min
#   mpx_sck, spi_sck                 output 10.0 ns max, 0.0 ns min, as data
#   rst_n                            asynchronous, 8.0 ns, held high by the tester
#   test_mode                        static, held at 1
#   scan_en                          static, held at 0
#   tuna_clk, tunb_clk, ring_clk     input 0.0 ns, static, not selected by the test clock muxes

set tester_inputs [get_ports {scan_in[*] tuna_sd tuna_fs tunb_sd tunb_fs spi_miso ring_sdi ring_cs_n}]
set tester_outputs [get_ports {scan_out[*] spi_sck spi_mosi spi_cs_n ring_sdo mpx_sck mpx_fs mpx_sd mpx_qd mpx_mute sts_irq sts_scan sts_switch sts_sync sts_ready}]

set_input_delay  -clock scan_clk -max 10.0 $tester_inputs
set_input_delay  -clock scan_clk -min 0.0  $tester_inputs
set_output_delay -clock scan_clk -max 10.0 $tester_outputs
set_output_delay -clock scan_clk -min 0.0  $tester_outputs
set_input_delay  -clock scan_clk 0.0 [get_ports {tuna_clk tunb_clk ring_clk}]

# test_mode gates rst_n off at every reset synchronizer, so in this mode
# these bounds match no path; they keep the pin's budget of the other modes
set_input_delay -clock scan_clk 0.0 [get_ports rst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
