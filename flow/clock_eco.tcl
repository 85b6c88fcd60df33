# ----------------------------------------------------------------------
# clock_eco.tcl  :  core clock branches balanced again on extracted wires
# ----------------------------------------------------------------------

# The gates' branches are balanced on global routes (gate_branches.tcl),
# where the top-metal tree nets are priced 15 to 21% below what extraction
# gives them. After detailed routing the core clock's span is then set by
# a few gate branches at either end: in R10, 0.170 ns at the slow corner,
# of which the registers on the tree itself took about 0.127 ns. This
# stage extracts the routed layout, moves or resizes what drives those
# branches on the extracted parasitics, and routes the changes as an ECO:
# only resized cells move, into free row space, and only the nets whose
# pins changed or moved are routed again. It repeats on the new
# extraction up to eco_passes times.
#
# A gate of more than eight registers has a tree level of its own below
# its buffer, and in R18 such branches were the latest at the slow corner
# (0.166 ns of skew). For a late one the stage can also give the gate a
# copy beside each tree buffer below its buffer and take that buffer out
# (step 2 of eco_balance), so that the branch has one buffer level like
# the others. Every change is measured on all the core clock's pins, and
# kept only if none moves further outside the window.

source flow/settings.tcl
source flow/gate_branches.tcl
load_stage 13_detail_route 1

set_dont_use $dont_use_cells
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

set block [ord::get_db_block]

# extracted parasitics at both corners, as the final stage gives them
proc read_extraction {spef} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef
    read_spef $spef
}

# every instance's master and origin, and every net's iterm pins, to find
# what the balance changed
proc layout_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
    }
    return $cells
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
}

read_extraction $build_dir/13_clock_eco_0.spef

# ----------------------------------------------------------------------
# Balance on the extracted wires
# ----------------------------------------------------------------------

# Only the gate branches that lie outside a window of eco_window around
# the mean of all the core clock's sinks, at either corner, are changed;
# the window leaves the rest of the skew target to the branches on the
# tree itself, which this stage does not move. A change may not take a
# sink's clock-pin slew above eco_slew at the slow corner (sign-off's
# limit is 0.150 ns at the typical corner).
set eco_window    0.12
set eco_tolerance 0.005
set eco_slew      0.13
set eco_passes    3
set eco_buffers   {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# clock sinks below NET, through buffers and clock gates
proc sinks_below {net} {
    set nets [list $net]
    set sinks {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [input_loads [lindex $nets $index]] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {$master eq $::gate_master} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[is_clock_sink $iterm]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc worst_slew {iterms} {
    set worst 0.0
    foreach iterm $iterms {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
    return $worst
}

# how far each of PINS lies outside WINDOW, at the worse corner
proc excursions {pins window} {
    lassign $window slow_low slow_high fast_low fast_high
    lmap pin $pins {
        set slow [get_property $pin arrival_max_rise]
        set fast [get_property $pin arrival_min_rise]
        expr {max(0.0, $slow_low - $slow, $slow - $slow_high, $fast_low - $fast, $fast - $fast_high)}
    }
}

# A change is kept only if no clock pin of the core clock then lies
# further outside the window than before by more than eco_tolerance: a
# gate's clock pin or a resized buffer also moves the other loads of the
# nets that it joins or leaves. Returns the growth, and on a kept change
# the caller takes the new excursions as ::eco_excursions.
proc excursion_growth {} {
    set ::eco_trial [excursions $::eco_sinks $::eco_window]
    set growth 0.0
    foreach before $::eco_excursions after $::eco_trial {
        set growth [expr {max($growth, $after - $before)}]
    }
    return $growth
}

proc growth_held {} {
    expr {[excursion_growth] <= $::eco_tolerance}
}

# With eco_minimax set, a change whose pins move further out is kept too
# if the clock's worst excursion then falls by at least eco_tolerance:
# that excursion, not each pin's, bounds the clock's skew.
proc growth_accepted {growth} {
    if {$growth <= $::eco_tolerance} {
        return 1
    }
    if {!$::eco_minimax} {
        return 0
    }
    expr {[tcl::mathfunc::max {*}$::eco_trial] <= [tcl::mathfunc::max {*}$::eco_excursions] - $::eco_tolerance}
}

# The tree net in reach of BOX, with room for a load and not yet USED,
# that brings a branch of RANGE, whose clock pin now arrives at NOW, least
# far outside WINDOW, judged by the mean arrival at the net's loads; the
# sinks below the net must stay inside the window with 0.01 ns to spare,
# since the new load delays them. Returns {error net}, or {} if none.
proc best_tree_net {box range now tree_nets used window skip} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign $window slow_low slow_high fast_low fast_high
    lassign $now now_slow now_fast
    set best {}
    foreach net [lrange $tree_nets 1 end] {
        if {$net eq $skip || [dict exists $used [$net getName]]} continue
        set loads [input_loads $net]
        set driver [net_driver $net]
        if {![llength $loads] || [llength $loads] >= $::cts_cluster_size || $driver eq "NULL"} continue
        set place [$driver getBBox]
        if {abs([$place xMin] - [$box xMin]) + abs([$place yMin] - [$box yMin]) > $::gate_reach * $dbu} continue
        lassign [mean_arrivals $loads] slow fast
        set moved [branch_error $range [list [expr {$slow - $now_slow}] [expr {$fast - $now_fast}]] $window]
        if {[llength $best] && $moved >= [lindex $best 0]} continue
        lassign [arrival_range [sinks_below $net]] -> below_slow -> below_fast
        if {$below_slow + 0.01 > $slow_high || $below_fast + 0.01 > $fast_high} continue
        set best [list $moved $net]
    }
    return $best
}

# WINDOW is {slow_low slow_high fast_low fast_high}. Each gate whose
# branch reaches outside it, worst first, tries in turn:
#   1. its clock pin on another tree net in reach (best_tree_net);
#   2. for a late branch whose buffer drives only the tree buffers built
#      below it (a gate of more than cts_cluster_size registers), a gate
#      for each of those tree buffers, placed beside it, on the same
#      enables and each on the tree net in reach that suits it best, and
#      the gate's buffer taken out: the branch then has one buffer level,
#      as a gate of at most cts_cluster_size registers has. The original
#      gate moves beside the tree buffer nearest to it, and each copy is
#      named as the gate split names its copies (NAME_partN), which the
#      equivalence check joins to their original by their shared enable;
#   3. another size of the buffer behind it;
#   4. for a late branch, the next stronger cell for the tree buffer that
#      drives its clock pin, or for up to eco_tree_levels buffers above;
#   5. for a late branch, a tree buffer above it, up to eco_bypass_levels
#      levels up, on the net above its own, so that the branch passes one
#      buffer less; the net must have room for a load, and its driver may
#      take the next stronger cell with the new load.
# Each is measured after the change and kept only if the branch then
# reaches out at least eco_tolerance less, no sink's clock-pin slew rises
# above eco_slew (steps 2 and 3) and no clock pin of the core clock moves
# further out (growth_held). A net takes one gate a pass. Returns the
# count of changes.
proc eco_balance {root window} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    lassign [clock_tree_below $root] tree_nets tree_ends
    lassign $window slow_low slow_high fast_low fast_high
    set ::eco_window $window
    set ::eco_excursions [excursions $::eco_sinks $window]

    # gates by how far their branches reach out
    set out {}
    foreach iterm $tree_ends {
        set gate [$iterm getInst]
        if {[[$gate getMaster] getName] ne $::gate_master} continue
        set sinks [sinks_below [[$gate findITerm GCLK] getNet]]
        if {![llength $sinks]} continue
        set error [branch_error [arrival_range $sinks] {0 0} $window]
        if {$error > $::eco_tolerance} {
            lappend out [list $error $gate]
        }
    }

    set used {}
    set changes 0
    foreach item [lsort -real -decreasing -index 0 $out] {
        lassign $item error gate
        set name   [$gate getName]
        set input  [$gate findITerm CLK]
        set sinks  [sinks_below [[$gate findITerm GCLK] getNet]]
        set range  [arrival_range $sinks]
        set error  [branch_error $range {0 0} $window]
        if {$error <= $::eco_tolerance} continue
        set late   [expr {[lindex $range 1] > $slow_high || [lindex $range 3] > $fast_high}]

        # 1. another tree net
        set old [$input getNet]
        set best [best_tree_net [$gate getBBox] $range [corner_arrivals $input] $tree_nets $used $window $old]
        if {[llength $best] && [lindex $best 0] <= $error - $::eco_tolerance} {
            set net [lindex $best 1]
            $input disconnect
            $input connect $net
            set moved [branch_error [arrival_range $sinks] {0 0} $window]
            set growth [excursion_growth]
            if {$moved <= $error - $::eco_tolerance && [growth_accepted $growth]} {
                set ::eco_excursions $::eco_trial
                dict set used [$net getName] 1
                incr changes
                puts [format "clock_eco: %-44s %.3f ns out, clock pin to %s, %.3f ns out" $name $error [$net getName] $moved]
                continue
            }
            puts [format "clock_eco: %-44s %.3f ns out, clock pin to %s %.3f ns out, others %.3f ns further, not kept" \
                $name $error [$net getName] $moved $growth]
            $input disconnect
            $input connect $old
        }

        set buffer NULL
        foreach iterm [input_loads [[$gate findITerm GCLK] getNet]] {
            if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set buffer [$iterm getInst]
            }
        }

        # 2. a gate for each tree buffer below the gate's buffer
        if {$late && $buffer ne "NULL" && [gate_copies $gate $buffer $sinks $window $error $tree_nets used]} {
            set ::eco_excursions [excursions $::eco_sinks $window]
            incr changes
            continue
        }

        # 3. the gate's buffer
        if {$buffer ne "NULL"} {
            set master [[$buffer getMaster] getName]
            set best [list $error $master]
            $buffer setDoNotTouch 0
            foreach size $::eco_buffers {
                if {$size eq $master} continue
                $buffer swapMaster [$db findMaster $size]
                set sized [branch_error [arrival_range $sinks] {0 0} $window]
                if {$sized < [lindex $best 0] && [worst_slew $sinks] <= $::eco_slew && [growth_held]} {
                    set best [list $sized $size]
                }
            }
            lassign $best sized size
            if {$sized > $error - $::eco_tolerance} {
                set size $master
            }
            $buffer swapMaster [$db findMaster $size]
            $buffer setDoNotTouch 1
            if {$size ne $master} {
                set ::eco_excursions [excursions $::eco_sinks $window]
                incr changes
                puts [format "clock_eco: %-44s %.3f ns out, buffer %s to %s, %.3f ns out" $name $error $master $size $sized]
                continue
            }
        }

        # 4. the tree buffers above a late branch, nearest first
        set driver [net_driver [$input getNet]]
        set kept 0
        for {set level 1} {$late && $level <= $::eco_tree_levels && $driver ne "NULL"} {incr level} {
            set master [[$driver getMaster] getName]
            set index [lsearch -exact $::cts_buffers $master]
            if {$index < 0} break
            set stronger [lindex $::cts_buffers [expr {$index + 1}]]
            if {$stronger ne ""} {
                set held [$driver isDoNotTouch]
                $driver setDoNotTouch 0
                $driver swapMaster [$db findMaster $stronger]
                set sized [branch_error [arrival_range $sinks] {0 0} $window]
                set growth [excursion_growth]
                if {$sized <= $error - $::eco_tolerance && [growth_accepted $growth]} {
                    set ::eco_excursions $::eco_trial
                    $driver setDoNotTouch $held
                    incr changes
                    puts [format "clock_eco: %-44s %.3f ns out, tree buffer %s %s to %s, %.3f ns out" \
                        $name $error [$driver getName] $master $stronger $sized]
                    set kept 1
                    break
                }
                $driver swapMaster [$db findMaster $master]
                $driver setDoNotTouch $held
            }
            set driver [net_driver [[$driver findITerm A] getNet]]
        }
        if {$kept} continue

        # 5. a tree buffer above a late branch takes its input from the net
        # above its own, with one buffer level less, nearest first
        set buffer [net_driver [$input getNet]]
        for {set level 1} {$late && $level <= $::eco_bypass_levels && $buffer ne "NULL"} {incr level} {
            if {[lsearch -exact $::cts_buffers [[$buffer getMaster] getName]] < 0} break
            set buffer_input [$buffer findITerm A]
            set old [$buffer_input getNet]
            set upper [net_driver $old]
            if {$upper eq "NULL" || [lsearch -exact $::cts_buffers [[$upper getMaster] getName]] < 0} break
            set net [[$upper findITerm A] getNet]
            if {[llength [input_loads $net]] < $::cts_cluster_size} {
                $buffer_input disconnect
                $buffer_input connect $net
                set moved [branch_error [arrival_range $sinks] {0 0} $window]
                set growth [excursion_growth]
                if {$moved <= $error - $::eco_tolerance && [growth_accepted $growth]} {
                    set ::eco_excursions $::eco_trial
                    incr changes
                    puts [format "clock_eco: %-44s %.3f ns out, tree buffer %s from %s to %s, %.3f ns out" \
                        $name $error [$buffer getName] [$old getName] [$net getName] $moved]
                    set kept 1
                    break
                }
                puts [format "clock_eco: %-44s %.3f ns out, tree buffer %s to %s %.3f ns out, others %.3f ns further, not kept" \
                    $name $error [$buffer getName] [$net getName] $moved $growth]

                # the new load may delay the net's other loads: the net's
                # driver then tries the next stronger cell with it
                set driver [net_driver $net]
                set master [[$driver getMaster] getName]
                set stronger [lindex $::cts_buffers [expr {[lsearch -exact $::cts_buffers $master] + 1}]]
                if {[lsearch -exact $::cts_buffers $master] >= 0 && $stronger ne ""} {
                    set held [$driver isDoNotTouch]
                    $driver setDoNotTouch 0
                    $driver swapMaster [$db findMaster $stronger]
                    set moved [branch_error [arrival_range $sinks] {0 0} $window]
                    set growth [excursion_growth]
                    if {$moved <= $error - $::eco_tolerance && [growth_accepted $growth]} {
                        set ::eco_excursions $::eco_trial
                        $driver setDoNotTouch $held
                        incr changes
                        puts [format "clock_eco: %-44s %.3f ns out, tree buffer %s from %s to %s, %s %s to %s, %.3f ns out" \
                            $name $error [$buffer getName] [$old getName] [$net getName] [$driver getName] $master $stronger $moved]
                        set kept 1
                        break
                    }
                    puts [format "clock_eco: %-44s %.3f ns out, and %s to %s %.3f ns out, others %.3f ns further, not kept" \
                        $name $error [$driver getName] $stronger $moved $growth]
                    $driver swapMaster [$db findMaster $master]
                    $driver setDoNotTouch $held
                }
                $buffer_input disconnect
                $buffer_input connect $old
            }
            set buffer $upper
        }
        if {$kept} continue
        puts [format "clock_eco: %-44s %.3f ns out, no change brings it nearer" $name $error]
    }
    return $changes
}

# Step 2 of eco_balance: GATE's BUFFER drives only tree buffers. Each of
# them gets a gate beside it, and BUFFER goes, if SINKS then reach out of
# WINDOW at least eco_tolerance less than ERROR, no clock pin below takes
# a slew above eco_slew and growth_held. The trial places new gates
# beside every tree buffer, since the wires of a moved cell are estimated
# from where it stood; once kept, the original takes the place of the
# trial gate nearest to it, on its own clock net, and the others stay as
# its copies, each moved to the tree net that best_tree_net picks for its
# own registers. The wires stay estimated until the pass is routed and
# extracted again. Returns 1 if kept; the cells placed are listed in
# ::eco_placed for legalisation, and the nets that copies joined in USED.
proc gate_copies {gate buffer sinks window error tree_nets used_name} {
    upvar $used_name used
    set block  [ord::get_db_block]
    set name   [$gate getName]
    set master [$gate getMaster]
    set output [[$gate findITerm GCLK] getNet]
    set inner  [[$buffer findITerm X] getNet]
    set below  [input_loads $inner]
    set clock  [[$gate findITerm CLK] getNet]
    foreach iterm $below {
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    if {[llength $below] < 2 || [llength [input_loads $clock]] - 1 + [llength $below] > $::cts_cluster_size} {
        return 0
    }

    # tree buffers by distance from the gate, nearest first
    set box [$gate getBBox]
    set order {}
    foreach iterm $below {
        set place [[$iterm getInst] getBBox]
        lappend order [list [expr {abs([$place xMin] - [$box xMin]) + abs([$place yMin] - [$box yMin])}] $iterm]
    }
    set below [lmap item [lsort -integer -index 0 $order] {lindex $item 1}]

    # the trial: a new gate beside each tree buffer, on the gate's clock
    # net and enables
    regsub {_part[0-9]+$} $name "" base
    set index 1
    set trial {}
    foreach iterm $below {
        set leaf [$iterm getInst]
        set place [$leaf getBBox]
        if {![llength $trial]} {
            set copy_name ${name}_trial
        } else {
            while {[$block findInst ${base}_part$index] ne "NULL"} {
                incr index
            }
            set copy_name ${base}_part$index
        }
        set copy [odb::dbInst_create $block $master $copy_name]
        $copy setOrient [$leaf getOrient]
        $copy setLocation [expr {max([[$block getCoreArea] xMin], [$place xMin] - [$master getWidth])}] [$place yMin]
        $copy setPlacementStatus PLACED
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${copy_name}_gclk]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        set leaf_held [$leaf isDoNotTouch]
        $leaf setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $leaf setDoNotTouch $leaf_held
        lappend trial $copy
    }
    $buffer setDoNotTouch 0
    [$buffer findITerm A] disconnect
    connect_supplies

    # each copy's clock pin on the tree net that suits its registers
    set joined {}
    foreach copy [lrange $trial 1 end] {
        set input [$copy findITerm CLK]
        set range [arrival_range [sinks_below [[$copy findITerm GCLK] getNet]]]
        set best [best_tree_net [$copy getBBox] $range [corner_arrivals $input] $tree_nets $used $window $clock]
        if {[llength $best] && [lindex $best 0] < [branch_error $range {0 0} $window]} {
            set net [lindex $best 1]
            $input disconnect
            $input connect $net
            lappend joined [$net getName]
        }
    }

    set copied [branch_error [arrival_range $sinks] {0 0} $window]
    set slew [worst_slew [concat $sinks $below]]
    set growth [excursion_growth]
    set kept [expr {$copied <= $error - $::eco_tolerance && $slew <= $::eco_slew && [growth_accepted $growth]}]

    # the trial gate beside the nearest tree buffer goes in either case
    set first [lindex $trial 0]
    set first_net [[$first findITerm GCLK] getNet]
    set first_place [list [$first getOrient] {*}[$first getLocation]]
    foreach iterm [$first getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $first
    set copies [lrange $trial 1 end]

    if {$kept} {
        # the original gate in its place, on its own output net
        set held [$gate isDoNotTouch]
        $gate setDoNotTouch 0
        lassign $first_place orient x y
        $gate setOrient $orient
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        $gate setDoNotTouch $held
        set leaf [[lindex $below 0] getInst]
        set leaf_held [$leaf isDoNotTouch]
        $leaf setDoNotTouch 0
        [lindex $below 0] disconnect
        [lindex $below 0] connect $output
        $leaf setDoNotTouch $leaf_held
        odb::dbNet_destroy $first_net
        foreach copy $copies {
            $copy setDoNotTouch $held
        }
        foreach net $joined {
            dict set used $net 1
        }
        set removed [$buffer getName]
        [$buffer findITerm X] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $inner
        lappend ::eco_placed $gate {*}$copies
        puts [format "clock_eco: %-44s %.3f ns out, a gate beside each of %d tree buffers (copies %s on %s), %s taken out, %.3f ns out" \
            $name $error [llength $below] [join [lmap copy $copies {$copy getName}] " "] \
            [join [lmap copy $copies {[[$copy findITerm CLK] getNet] getName}] " "] $removed $copied]
        return 1
    }

    # not kept: the copies go and the tree buffers return to the buffer
    puts [format "clock_eco: %-44s %.3f ns out, with a gate beside each tree buffer %.3f ns out, %.0f ps of slew, others %.3f ns further, not kept" \
        $name $error $copied [expr {$slew * 1e3}] $growth]
    odb::dbNet_destroy $first_net
    foreach copy $copies {
        set net [[$copy findITerm GCLK] getNet]
        foreach iterm [$copy getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $copy
        odb::dbNet_destroy $net
    }
    foreach iterm $below {
        set leaf [$iterm getInst]
        set leaf_held [$leaf isDoNotTouch]
        $leaf setDoNotTouch 0
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $inner
        $leaf setDoNotTouch $leaf_held
    }
    [$buffer findITerm A] connect $output
    $buffer setDoNotTouch 1
    return 0
}

# ----------------------------------------------------------------------
# Passes: balance, then place and route what changed
# ----------------------------------------------------------------------

# The net at the top of a clock's tree: above a register's clock pin,
# through tree buffers and clock gates, the first net that another cell
# drives (the clock pad, or a test clock multiplexer). A clock's root is
# the one that most of its registers reach.
proc tree_root {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {[set driver [net_driver $net]] ne "NULL"} {
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {$master eq $::gate_master} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            break
        }
    }
    return $net
}

proc clock_root {sinks} {
    set counts {}
    foreach pin $sinks {
        dict incr counts [tree_root $pin]
    }
    set best {}
    dict for {net count} $counts {
        if {![llength $best] || $count > [lindex $best 1]} {
            set best [list $net $count]
        }
    }
    return [lindex $best 0]
}

# each clock's window, from its sinks as routed before any change
set half [expr {$eco_window / 2.0}]
set eco_trees {}
foreach clock $eco_clocks {
    set slow_sum 0.0
    set fast_sum 0.0
    set sinks [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered]
    foreach pin $sinks {
        set slow_sum [expr {$slow_sum + [get_property $pin arrival_max_rise]}]
        set fast_sum [expr {$fast_sum + [get_property $pin arrival_min_rise]}]
    }
    set slow_mean [expr {$slow_sum / [llength $sinks]}]
    set fast_mean [expr {$fast_sum / [llength $sinks]}]
    set window [list [expr {$slow_mean - $half}] [expr {$slow_mean + $half}] \
        [expr {$fast_mean - $half}] [expr {$fast_mean + $half}]]
    set root [clock_root $sinks]
    lappend eco_trees [list $clock $root $window $sinks]
    puts [format "clock_eco: %s window %.3f to %.3f ns slow, %.3f to %.3f ns fast, tree from %s" \
        $clock {*}$window [$root getName]]
}

for {set pass 1} {$pass <= $eco_passes} {incr pass} {
    set clock_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            dict set clock_nets [$net getName] [net_pins $net]
        }
    }
    set before [layout_snapshot]

    set ::eco_placed {}
    set changes 0
    foreach tree $eco_trees {
        lassign $tree clock root window ::eco_sinks
        incr changes [eco_balance $root $window]
    }
    puts "clock_eco: pass $pass, $changes changes"
    if {!$changes} break

    # the nets whose pins changed, and the cells that took another size
    set touched {}
    dict for {name pins} $clock_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [net_pins $net] ne $pins} {
            dict set touched $name 1
        }
    }
    set resized {}
    dict for {name entry} $before {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $entry 0]} {
            lappend resized $inst
        }
    }

    # every other cell is held, so that a resized cell or a gate that
    # step 2 placed moves only into the free row space beside it
    lappend resized {*}$::eco_placed
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    detailed_placement -max_displacement $detail_max_move
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # the nets of every cell that moved or took another size are routed
    # again too
    dict for {name entry} $before {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        if {[lrange $entry 1 2] ne [$inst getOrigin] || [lsearch -exact $resized $inst] >= 0} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] 1
                }
            }
        }
    }
    foreach inst $::eco_placed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "clock_eco: pass $pass, [llength $resized] cells resized or placed, [dict size $touched] nets routed again"
    global_route -end_incremental -guide_file $build_dir/13_clock_eco.guide

    filler_placement $fill_cells
    connect_supplies
    check_placement -verbose

    detailed_route -output_drc $build_dir/13_clock_eco_drc.rpt -verbose 1
    read_extraction $build_dir/13_clock_eco_$pass.spef
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

detailed_route -check_only -output_drc $build_dir/13_clock_eco_check.rpt -verbose 0
set violations 0
set drc [open $build_dir/13_clock_eco_check.rpt]
while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $drc
set antennas [check_antennas -report_file $build_dir/13_clock_eco_antennas.rpt]
puts "clock_eco: $violations rule violations, $antennas antenna violations"
if {$violations || $antennas} {
    stage_fault routing "$violations rule and $antennas antenna violations"
}

set report $build_dir/13_clock_eco.rpt
report_design_area > $report
report_stage_timing $report

stage_checks 13_clock_eco

save_stage 13_clock_eco
