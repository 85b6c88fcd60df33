# ----------------------------------------------------------------------
# settings.tcl  :  layout settings of doris, by stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Design and files
# ----------------------------------------------------------------------

set design       doris_chip
set build_dir    $::env(BUILD_DIR)
set kit          $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

set sram_masters {
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
}

# the views that sign-off reads: the platform's LEFs where it has them, else the kit's
set tech_lef  $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef]
foreach master $sram_masters {
    if {[file exists $platform_dir/lef/$master.lef]} {
        lappend cell_lefs $platform_dir/lef/$master.lef
    } else {
        lappend cell_lefs $kit/sg13g2_sram/lef/$master.lef
    }
}

set slow_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $sram_masters {
    lappend slow_libs $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

set fast_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
    lappend fast_libs $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

set netlist   $build_dir/synth/$design.v
set func_sdc    constraints/doris_func.sdc
set shift_sdc   constraints/doris_shift.sdc
set capture_sdc constraints/doris_capture.sdc

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# starting utilization of cells and macros over the core
set core_utilization 0.56

# From the core edge outwards: core ring, routing gap, pad cell, bond pad
# and seal allowance, each derived in the specification's floorplan
# section. The core ring is two rings beside the core, one on TopMetal1
# and one on TopMetal2.
set ring_core_offset  2.0
set ring_width        3.0
set ring_spacing      2.0
set pad_gap          10.0
set pad_height      180.0
set bond_pad_size    70.0
set seal_ring_offset 62.0

set core_site  CoreSite
set row_height 3.78
set site_width 0.48

# Metal1 to Metal5 on the cells' own grid, top metals as the platform
set tracks {
    Metal1    0.48 0.42
    Metal2    0.48 0.42
    Metal3    0.48 0.42
    Metal4    0.48 0.42
    Metal5    0.48 0.42
    TopMetal1 2.28 2.28
    TopMetal2 4.00 4.00
}
set track_offsets {
    TopMetal1 1.46
    TopMetal2 2.00
}

set signal_layers Metal2-TopMetal2

# ----------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------

set pad_width     80.0
set corner_master sg13g2_Corner
set bond_master   bondpad_70x70
set io_fillers {
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# pad order from the south-west corner (west, east) or the north-west
# corner (north, south); VDD, VSS, IOVDD and IOVSS name supply pads
set pad_sides {
    west {
        tuna_sd tuna_fs tuna_clk VDD IOVDD spi_sck spi_mosi
        spi_cs_n spi_miso IOVSS VSS tunb_clk tunb_fs tunb_sd
    }
    north {
        ring_clk ring_cs_n ring_sdi ring_sdo IOVDD VDD rst_n
        VSS IOVSS sts_irq sts_scan sts_switch sts_sync sts_ready
    }
    east {
        VDD VSS mpx_sck mpx_fs IOVDD mpx_sd mpx_qd
        IOVSS mpx_mute VDD VSS clk_core VDD VSS
    }
    south {
        test_mode scan_en scan_in_0 scan_in_1 scan_in_2 scan_in_3 VDD
        IOVDD IOVSS VSS scan_out_0 scan_out_1 scan_out_2 scan_out_3
    }
}

set supply_masters {
    VDD   sg13g2_IOPadVdd
    VSS   sg13g2_IOPadVss
    IOVDD sg13g2_IOPadIOVdd
    IOVSS sg13g2_IOPadIOVss
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# keep-outs round each SRAM: pinless sides, and the core edge end of a
# pin channel, where the channel's wires enter
set halo_pinless      20.0
set halo_channel_end  40.0

# Rows end this far from an SRAM, so that no Metal1 rail meets it. Above
# and below, the cells' well reaches 0.39 um past the row and the SRAM's
# well 0.225 um past its pin edge, so the wells stand the kit's 1.8 um
# apart (NW.b1) only from 2.415 um on; R07 had rows 2.18 um away.
set row_cut_x  2.0
set row_cut_y  2.5

# pin channels between the mirrored pairs
set filter_channel   130.0
set rank_channel      80.0
set history_channel  180.0
set history_bottom   280.0

# instance, region and orientation; R0 has the pins on the south edge
set macro_plan {
    u_filt_a_ram  south  MX
    u_filt_b_ram  south  R0
    u_table_ram   north  R0
    u_rank0_ram   north  R0
    u_rank1_ram   north  MX
    u_hist_a_ram  east   R0
    u_hist_b_ram  east   MX
}

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set followpin_width   0.44
set strap_width       2.2
set strap_pitch      75.6
set strap_offset     13.6

# Metal5 straps over the SRAMs, across their Metal4 supply pins
set sram_strap_width  2.2
set sram_strap_pitch 10.0

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chains       4
set scan_enable_port  scan_en
set lockup_master     sg13g2_dllrq_1
set tie_high_master   sg13g2_tiehi
set tie_low_master    sg13g2_tielo

# tied SRAM pins that share one tie cell, at the kit's fanout limit
set tie_share         8

# height of the strips that a chain sweeps through a domain
set scan_strip_height 40.0

# plain flop and its scan twin
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density    0.62
set dont_use_cells   {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set detail_max_move  100

# setup is repaired to this slack, which extraction after detailed routing
# takes back on the longest datapaths
set setup_margin     0.3

# Registers that drive their pads within one core period (status) or
# half a scan clock period (control SPI and MPX, launched on the falling
# edge) stand in a strip of the core edge beside their pads.
set pad_register_ports {
    sts_irq sts_scan sts_switch sts_sync sts_ready
    spi_mosi spi_cs_n
    mpx_fs mpx_sd mpx_qd mpx_mute
}
set pad_strip_depth    40.0
set pad_strip_reach    60.0

# The divided clocks and their forwarded copies share a root at their test
# clock mux, and each copy reaches its pin through an output pad. Until the
# tree is built they are timed as propagated from that root, so that the pad
# counts in the forwarded clock as it does in the data beside it.
set propagated_before_tree {mpx_clk mpx_sck spi_clk spi_sck}

# ----------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------

# A gate of drive 1 takes about 4.4 ps/fF at the slow corner, so its
# delay follows its bank unless it drives one buffer alone. A gate whose
# registers span more than the half perimeter below is copied for each
# part, down to the least share of registers a copy.
set gate_master       sg13g2_slgcp_1
set gate_buffer       sg13g2_buf_8
set gate_span         250.0
set gate_least_share  4

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# the kit's fanout limit binds the tree; skew is bounded, so that the
# tree spends none of it on timing
set cts_cluster_size  8
set cts_max_skew      0.15

# no weak buffers in the tree: with buf_4 in it the core clock's skew rose
# from 0.18 to 0.22 ns once extracted
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}

# the test inputs of the clock muxes hang on the highest buffer of the
# core clock tree within reach, down to this level counted from its pad
set test_clock_muxes  *.u_*_mux.u_mux
set test_clock_levels 6
set test_clock_reach  800.0

# On global routes, a tree buffer whose registers' mean lies further than
# the tree tolerance from that of all registers on the tree takes another
# size. Then a gate whose registers reach more than the gate tolerance
# outside the span of the ungated ones, at the slow or the fast corner,
# moves its clock pin to a tree net in reach that brings them nearer, or
# else takes another size of its buffer. An SRAM's clock is kept in the
# early half of that span.
set tree_tolerance    0.03
set gate_tolerance    0.01
set gate_reach        200.0
set gate_buffer_sizes {sg13g2_buf_8 sg13g2_buf_16}

# After detailed routing the clock ECO balances the gate branches of these
# clocks again on extracted wires. A late branch may give the next
# stronger cell to up to eco_tree_levels tree buffers above it, and hang
# one of up to eco_bypass_levels tree buffers above it a level higher.
# With eco_minimax, a change is also kept where it lowers the clock's
# worst excursion from the window, though other pins move out.
set eco_clocks        {clk_core}
set eco_tree_levels   1
set eco_bypass_levels 0
set eco_minimax       0

# SRAM inputs need hold at the slow corner too
set hold_margin       0.1

# The test modes' repairs take the tester inputs' data 0.15 ns earlier
# than the tester gives it, a margin for what extraction adds at the pads.
# A hold margin of 0.2 ns at every end instead padded 6,535 scan links
# with 5,108 cells.
set tester_inputs {scan_in[*] tuna_sd tuna_fs tunb_sd tunb_fs spi_miso ring_sdi ring_cs_n}
set tester_input_margin 0.15

# per clock and the port of its pad: skew between its sinks at every
# corner, and insertion delay from the pad pin to the latest sink at the
# slow corner, both in ns and without derates
set clock_targets {
    clk_core  clk_core  0.15  2.5
    spi_clk   clk_core  0.15  4.0
    tuna_clk  tuna_clk  0.15  1.9
    tunb_clk  tunb_clk  0.15  1.9
    mpx_clk   tuna_clk  0.15  4.0
    ring_clk  ring_clk  0.15  2.5
}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# capacity kept back from the global router on each layer, most on the
# crowded lower layers that the SRAM channels use
set route_adjustments {
    Metal2    0.65
    Metal3    0.5
    Metal4    0.15
    Metal5    0.15
    TopMetal1 0.15
    TopMetal2 0.15
}

set antenna_diode    sg13g2_antennanp
set antenna_margin   10

# fill cells alone: the kit's decap cells break a Metal1 rule
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set extraction_rules $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------

# cell layouts for the GDS merge, from where their LEF views come
set technology_file $platform_dir/sg13g2.lyt
set cell_layouts [list \
    $platform_dir/gds/sg13g2_stdcell.gds \
    $platform_dir/gds/sg13g2_io.gds \
    $platform_dir/gds/bondpad_70x70.gds]
foreach master $sram_masters {
    if {[file exists $platform_dir/gds/$master.gds]} {
        lappend cell_layouts $platform_dir/gds/$master.gds
    } else {
        lappend cell_layouts $kit/sg13g2_sram/gds/$master.gds
    }
}

# ----------------------------------------------------------------------
# Common steps
# ----------------------------------------------------------------------

proc read_timing_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

# a stage starts from the checkpoint of the stage before it; once the tree
# is built it is timed at both corners, with every clock propagated, and
# the constraints read again after the flag that they test; the functional
# mode's constraints unless another mode's are named
proc load_stage {name {tree_built 0} {sdc ""}} {
    if {$tree_built} {
        define_corners slow fast
        foreach lib $::slow_libs {
            read_liberty -corner slow $lib
        }
        foreach lib $::fast_libs {
            read_liberty -corner fast $lib
        }
    } else {
        read_timing_libraries
    }
    read_db $::build_dir/$name.odb
    set ::clock_tree_built $tree_built
    if {$sdc eq ""} {
        set sdc $::func_sdc
    }
    read_constraints $sdc
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    } else {
        set_propagated_clock [get_clocks $::propagated_before_tree]
    }
    set_layer_parasitics
}

proc set_layer_parasitics {} {
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal $::signal_layers
}

# setup and hold at each corner, one line each for the log, and the worst
# paths of each corner in the stage's report
proc report_stage_timing {report} {
    set out [open $report a]
    foreach corner [sta::corners] {
        set name [$corner name]
        set line [format "timing: %-7s setup wns %8.3f tns %10.3f   hold wns %8.3f tns %10.3f" $name \
            [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] \
            [worst_slack -min -corner $name] [total_negative_slack -min -corner $name]]
        puts $line
        puts $out $line
    }
    close $out
    foreach corner [sta::corners] {
        set name [$corner name]
        report_checks -corner $name -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
        report_checks -corner $name -path_delay min -group_path_count 5 -digits 3 >> $report
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# setup repair with the enable nets of split clock gates held as they
# are: the equivalence check joins a gate's copies by their shared
# enable, which a restructured driver would split
proc repair_setup {args} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::gate_master && [regexp {_part[0-9]+$} [$inst getName]]} {
            set net [[$inst findITerm GATE] getNet]
            if {![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                lappend held $net
            }
        }
    }
    repair_timing -setup {*}$args
    foreach net $held {
        $net setDoNotTouch 0
    }
}

# hold repair, with the count of cells that it adds
proc repair_hold {margin} {
    set block [ord::get_db_block]
    set before [llength [$block getInsts]]
    repair_timing -hold -hold_margin $margin
    expr {[llength [$block getInsts]] - $before}
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

proc connect_supplies {} {
    add_global_connection -net VDD   -pin_pattern {^VDD$}   -power
    add_global_connection -net VSS   -pin_pattern {^VSS$}   -ground
    add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
    add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
    add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
    add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
    add_global_connection -net VDD   -pin_pattern {^VDD!$}  -power
    add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS   -pin_pattern {^VSS!$}  -ground
    global_connect
}

source flow/checks.tcl
source tools/router_estimates.tcl

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------
# Level settings
# ----------------------------------------------------------------------

# A later release laid out with this flow sets where it differs from
# release 1.1 in a file of its own, which LEVEL_SETTINGS names.
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
    source $::env(LEVEL_SETTINGS)
}
