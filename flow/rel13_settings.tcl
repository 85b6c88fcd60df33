# ----------------------------------------------------------------------
# rel13_settings.tcl  :  release 1.3 layout settings
# ----------------------------------------------------------------------

# release 1.1's core of 382 rows, 1,444.32 x 1,443.96 um in a die of
# 2,109.24 um, so that pads, bond pads and package drawing stay as they
# were
set kept_core_rows 382

# Each chain ends on a datapath register without reset, so an AND gate
# with test_mode in front of each scan output pad holds the pad low
# outside test mode.
set scan_out_gate sg13g2_and2_1

# The clock ECO also balances the tuner clocks' gate branches, and a late
# branch may strengthen up to three tree buffers above it or take a tree
# buffer up to two levels above it a level higher. In the first layout of
# release 1.3 the core clock's latest branches hung two buffer levels
# below the others and the tuner A clock's word gate drove a tree level of
# its own, 0.172 and 0.166 ns of skew, which the ECO's other changes did
# not reduce.
set eco_clocks        {clk_core tuna_clk tunb_clk}
set eco_tree_levels   3
set eco_bypass_levels 2
set eco_minimax       1
