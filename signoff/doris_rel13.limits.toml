# ----------------------------------------------------------------------
# doris_rel13.limits.toml  :  sign-off limits of the doris chip, release 1.3
# ----------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "TopMetal2"

[decks]
density = true

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# scan shift at 25 MHz on pad clk_core
[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# scan capture: the same 25 MHz test clock reaches every domain
[[timing.clock]]
name           = "scan_clk"
modes          = ["capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]
optional       = true

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 8.503
uncertainty_ns = [0.05, 0.2551]

[[timing.clock]]
name           = ["tuna_clk", "tunb_clk"]
modes          = ["func"]
period_ns      = 34.265
uncertainty_ns = [0.05, 1.028]

# tuner A clock divided by 4
[[timing.clock]]
name           = "mpx_*"
modes          = ["func"]
period_ns      = 137.06
uncertainty_ns = [0.05, 4.112]

# core clock divided by 8
[[timing.clock]]
name           = "spi_*"
modes          = ["func"]
period_ns      = 68.024
uncertainty_ns = [0.05, 2.041]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ----------------------------------------------------------------------
# Board timing
# ----------------------------------------------------------------------

[[timing.port]]
name     = ["tuna_fs", "tuna_sd", "tunb_fs", "tunb_sd"]
modes    = ["func"]
input_ns = [2.0, 15.0]
against  = "pin"

[[timing.port]]
name     = ["ring_sdi", "ring_cs_n"]
modes    = ["func"]
input_ns = [0.0, 18.0]
against  = "pin"

[[timing.port]]
name      = "ring_sdo"
modes     = ["func"]
output_ns = [0.0, 20.0]
against   = "pin"

[[timing.port]]
name     = "spi_miso"
modes    = ["func"]
input_ns = [0.0, 30.0]
against  = "pin"

[[timing.port]]
name      = ["spi_mosi", "spi_cs_n"]
modes     = ["func"]
output_ns = [0.0, 30.0]
against   = "pin"

[[timing.port]]
name      = "mpx_*"
modes     = ["func"]
output_ns = [0.0, 60.0]
against   = "pin"

# every board load
[[timing.port]]
name    = "*"
load_ff = 10000.0

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# one delay estimate at 2 lanes: 512 lags of 512 products, two lags a
# cycle, 131,072 cycles and the correlator's start and peak search
[[goal]]
figure = "bench_estimate_cycles"
max    = 132000

# the square die of release 1.1: the core at 56% utilization of the
# synthesized cells and macros, with the margins that the kit's rules
# give for the power ring, routing gap, pads, bond pads and seal ring
# (2,109.24 um a side)
[[goal]]
figure = "die_area_um2"
max    = 4448900
