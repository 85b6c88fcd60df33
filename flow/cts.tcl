# ----------------------------------------------------------------------
# cts.tcl  :  clock trees from the clock pads
# ----------------------------------------------------------------------

source flow/settings.tcl
load_stage 8_detail_place

set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# each tree starts at the core side of its clock pad, or at its test
# clock mux; the SRAM clock pins are sinks of the register tree
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
    -buf_list $cts_buffers
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Test clock
# ----------------------------------------------------------------------

# The tree builder hangs the test inputs of the clock muxes on leaves of
# the core clock tree, so that in the scan modes every other domain's tree
# starts where the core tree ends, and outputs launched on the falling edge
# miss the tester's strobe. Each test input moves up to a buffer near it
# on a high level of the core tree.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# buffers of the core tree by level below the clock pad
set level_nets [list [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]]
set levels {}
for {set level 1} {$level <= $test_clock_levels} {incr level} {
    set buffers {}
    set next {}
    foreach net $level_nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            lappend buffers $inst
            lappend next [[$inst findITerm X] getNet]
        }
    }
    lappend levels $buffers
    set level_nets $next
}

# The highest level with a buffer in reach, else the nearest buffer of
# the highest level. A test input beyond reach on a low level once
# loaded one branch of 1,800 registers with 817 um of wire and made it
# 0.1 ns later than the others; on a high level the wire delays every
# register alike.
proc nearest_buffer {box buffers} {
    set nearest ""
    foreach buffer $buffers {
        set other [$buffer getBBox]
        set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $buffer $distance]
        }
    }
    return $nearest
}

set reach [expr {$test_clock_reach * $dbu}]
set moved 0
set left_nets {}
foreach inst [$block getInsts] {
    if {![string match $test_clock_muxes [$inst getName]]} continue
    set box [$inst getBBox]
    set nearest ""
    foreach buffers $levels {
        set candidate [nearest_buffer $box $buffers]
        if {$candidate ne "" && [lindex $candidate 1] <= $reach} {
            set nearest $candidate
            break
        }
    }
    if {$nearest eq ""} {
        set nearest [nearest_buffer $box [lindex $levels 0]]
    }
    if {$nearest eq ""} {
        stage_fault clock_tree "no buffer of the core tree for [$inst getName]"
        continue
    }
    lassign $nearest buffer distance

    set input [$inst findITerm A1]
    set old_net [$input getNet]
    $input disconnect
    $input connect [[$buffer findITerm X] getNet]
    incr moved
    puts [format "cts: %s test input on %s, %.0f um away" [$inst getName] [$buffer getName] \
        [expr {double($distance) / $dbu}]]

    lappend left_nets $old_net
}
if {$moved != 5} {
    stage_fault clock_tree "$moved test inputs of clock muxes found, not 5"
}

# a tree buffer left without loads goes
foreach net [lsort -unique $left_nets] {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {!$loads && $driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

detailed_placement -max_displacement $detail_max_move
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
set report $build_dir/9_cts.rpt
report_cts -out_file $build_dir/9_cts_tree.rpt
report_clock_latency -digits 3 > $report
report_clock_skew -digits 3 >> $report

# every SRAM clock pin hangs on a branch of the register tree: going up
# from its pin through buffers and its clock gate, a net within a few
# levels also clocks registers
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# registers within four cells below NET, through buffers and gates
proc leaf_registers {net} {
    set registers 0
    set nets [list $net]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[[$iterm getMTerm] getName] eq "CLK" && [$master isCore] && [$master getName] ne $::gate_master} {
                    incr registers
                    continue
                }
                foreach pin {X GCLK} {
                    set output [[$iterm getInst] findITerm $pin]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $registers
}

set out [open $report a]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm A_CLK] getNet]
    set registers 0
    set branch NULL
    for {set level 0} {$level < 5 && !$registers} {incr level} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
        set branch $net
        set registers [leaf_registers $net]
    }
    set arrival [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
    set line [format "cts: %-28s A_CLK at %.3f ns, branch %s with %d registers" \
        [$inst getName] $arrival [expr {$branch eq "NULL" ? "none" : [$branch getName]}] $registers]
    puts $line
    puts $out $line
    if {!$registers} {
        stage_fault clock_tree "[$inst getName] is not on a branch of the register tree"
    }
}
close $out
report_stage_timing $report

stage_checks 9_cts

save_stage 9_cts
