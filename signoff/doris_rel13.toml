# ----------------------------------------------------------------------
# doris_rel13.toml  :  sign-off of release 1.3, laid out again
# ----------------------------------------------------------------------

# release 1.1's locked limits, which release 1.3 keeps unchanged
include = "signoff/doris.limits.toml"
design  = "eco/rel13/design.json"
patience = 10

# the level's build folder and release 1.1's, whose routed layout holds
# the outline that this level keeps; another run's folders are judged
# with -D flow_dir=FOLDER -D start_dir=FOLDER
[vars]
flow_dir  = "build/doris_rel13"
start_dir = "build/doris"

# the patched RTL's synthesized netlist, the final DEF and the GDS with
# seal ring and fill
[files]
synth = "$flow_dir/synth/doris_chip.v"
def   = "$flow_dir/final/doris_chip.def"
gds   = "$flow_dir/final/doris_chip_filled.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/doris_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/doris_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/doris_capture.sdc"]

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------

# The layout's views of the platform: its standard cells, the kit's pad
# cells, corners and pad fillers, and the bond pad outside each pad cell,
# whose own views stand in signoff/views/.
[platform]
lef     = [
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds     = [
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]
netlist = [
    "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
    "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl",
    "signoff/views/bondpad_70x70.spice",
]

# pad and bond pad timing views at each corner
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
    "signoff/views/bondpad_70x70_slow_1p08V_125C.lib",
]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
    "signoff/views/bondpad_70x70_typ_1p20V_25C.lib",
]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib",
    "signoff/views/bondpad_70x70_fast_1p32V_m40C.lib",
]

# ----------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into four chains after global placement"

# a chain passes from one domain's clock tree to another's through a
# lockup latch (sg13g2_dllrq_1, reset tied high), which the stitching
# stage adds
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, where a chain changes clock domain"

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

# The board reset is asserted at once and released through a two-stage
# synchronizer in each domain. In capture the bypass (test_mode ORed into
# each synchronizer's reset input) holds every reset pin at a constant, so
# rst_n reaches no register there and that mode needs no entry; one with
# modes = ["capture"] fails as matching no crossing.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous board reset into each domain's reset synchronizer"

# the control register's soft-reset bits clear a tuner or MPX domain
# through that domain's own reset synchronizer
[[crossing]]
scheme = "reset"
from   = ["u_core.u_regs.ctrl"]
modes  = ["func"]
reason = "soft resets of the tuner and MPX domains, released by their own synchronizers"

# toggles, Gray pointers and reset levels, each into a two-stage
# synchronizer of the receiving domain
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_tuna_rx.word_toggle", "u_core.u_tunb_rx.word_toggle",
          "u_core.u_ring.cmd_toggle", "u_core.u_regs.resp_toggle",
          "u_core.u_mpx.frame_toggle", "u_core.u_mpx.underrun_toggle",
          "u_core.u_out_fifo.wr_gray", "u_core.u_out_fifo.rd_gray",
          "u_core.u_clk_rst.u_tuna_reset.sync", "u_core.u_clk_rst.u_tunb_reset.sync"]
reason = "one toggle per transfer, Gray-coded FIFO pointers and tuner reset levels, each bit into its own two-stage synchronizer"

# each tuner's frame sync error toggle, one flip per error,
# into a two-stage synchronizer of its word handoff
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_tuna_rx.err_toggle", "u_core.u_tunb_rx.err_toggle"]
reason = "frame sync error toggles, one flip per error, each into its own two-stage synchronizer"

# The top bit of each FIFO pointer is the same in binary and in Gray code,
# and synthesis keeps one register for both, so that bit's synchronizer is
# fed from the binary count's register.
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_out_fifo.wr_bin[3]", "u_core.u_out_fifo.rd_bin[3]"]
reason = "top bit of each Gray-coded FIFO pointer, equal to the binary count's top bit and kept in that register, into its own two-stage synchronizer"

# held words, taken only after the toggle or pointer that follows them
# has passed its synchronizer
[[crossing]]
scheme = "qualified"
from   = ["u_core.u_tuna_rx.word", "u_core.u_tunb_rx.word"]
reason = "tuner words held until the next frame, loaded in the core on the synchronized word toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring.cmd_frame", "u_core.u_regs.resp_frame"]
reason = "ring command and response frames held until the next frame, loaded on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_out_fifo.entries"]
reason = "output FIFO words, read only when the synchronized write pointer shows them written"

# ----------------------------------------------------------------------
# Port budgets set by the specification
# ----------------------------------------------------------------------

# board clocks are taken as driven by a strong cell, other inputs by a
# mid-strength one
[[timing.port]]
name   = ["clk_core", "tuna_clk", "tunb_clk", "ring_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name   = ["tuna_fs", "tuna_sd", "tunb_fs", "tunb_sd", "spi_miso", "ring_sdi", "ring_cs_n",
          "rst_n", "scan_in*"]
driver = "sg13g2_buf_4"

# status pins are core registers that the host reads as levels, so they
# only need to settle within one core period at the pin
[[timing.port]]
name      = ["sts_irq", "sts_scan", "sts_switch", "sts_sync", "sts_ready"]
modes     = ["func"]
output_ns = [0.0, 0.0]

# in the functional mode each chain ends on a core register, which drives
# its scan output as a status pin
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.0]

# The functional constraints give the scan inputs a delay of 0, since they
# stand still in that mode. In the synthesized netlist, which the early run
# of this level judges, nothing reads them before the chains are stitched.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.0]

# the tester changes an input no earlier than the scan clock's edge at the
# pin and has it settled 10 ns after it
[[timing.port]]
name     = ["scan_in*", "tuna_fs", "tuna_sd", "tunb_fs", "tunb_sd", "spi_miso",
            "ring_sdi", "ring_cs_n"]
modes    = ["shift", "capture"]
input_ns = [0.0, 10.0]

# the board clocks are not selected in the scan modes and stand still
[[timing.port]]
name     = ["tuna_clk", "tunb_clk", "ring_clk"]
modes    = ["shift", "capture"]
input_ns = [0.0, 0.0]

# the tester strobes every output, forwarded clocks included, 10 ns before
# the next edge of the scan clock
[[timing.port]]
name      = ["scan_out*", "spi_sck", "spi_mosi", "spi_cs_n", "ring_sdo", "mpx_*", "sts_*"]
modes     = ["shift", "capture"]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------
# Pad limits
# ----------------------------------------------------------------------

# the 30 mA output pad's Liberty limits (2.6 pF, 1.2 ns at the slow
# corner) lie below the 10 pF board load, which its tables cover up to
# 30 pF, so its outside pin is held to the tables' range
[[timing.macro_pin]]
name   = ["u_pad_spi_sck/pad", "u_pad_spi_mosi/pad", "u_pad_spi_cs_n/pad", "u_pad_ring_sdo/pad",
          "u_pad_sts_irq/pad", "u_pad_sts_scan/pad", "u_pad_sts_switch/pad", "u_pad_sts_sync/pad",
          "u_pad_sts_ready/pad", "u_pad_mpx_sck/pad", "u_pad_mpx_fs/pad", "u_pad_mpx_sd/pad",
          "u_pad_mpx_qd/pad", "u_pad_mpx_mute/pad", "u_pad_scan_out_0/pad", "u_pad_scan_out_1/pad",
          "u_pad_scan_out_2/pad", "u_pad_scan_out_3/pad"]
reason = "board load of 10 pF on a pad whose own limit is 2.6 pF and whose tables reach 30 pF"

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# release 1.3's LEF abstract, Liberty models and constraints, committed
# under views/rel13/ and rebuilt by make rel13-views
[[rebuilt]]
committed = "views/rel13/*.lef"
built     = "$flow_dir/views/*.lef"

[[rebuilt]]
committed = "views/rel13/*.lib"
built     = "$flow_dir/views/*.lib"

[[rebuilt]]
committed = "views/rel13/*.sdc"
built     = "$flow_dir/views/*.sdc"

# ----------------------------------------------------------------------
# Outline kept from release 1.1
# ----------------------------------------------------------------------

# The floorplan takes release 1.1's core (eco/rel13/outline.tcl), and the
# pad stage places the same pads in the same order, so that the package
# drawing and the pad map stay valid. Every cell is placed anew.
[frozen]
start = "$start_dir/final/doris_chip.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------
# Release goals
# ----------------------------------------------------------------------

# release 1.1's die, which the kept outline must not exceed
[[goal]]
figure = "die_area_um2"
max    = 4448900
