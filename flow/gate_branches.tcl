# ----------------------------------------------------------------------
# gate_branches.tcl  :  gated clock branches balanced at both corners
# ----------------------------------------------------------------------

# tree nets below NET through buffers, and the other pins that they feed
proc clock_tree_below {net} {
    set nets [list $net]
    set ends {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend ends $iterm
            }
        }
    }
    return [list $nets $ends]
}

proc is_clock_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[$master isSequential] || [$master isBlock]}
}

# With the slow and the fast corner loaded, a clock pin's latest arrival
# is the slow corner's and its earliest the fast corner's.
proc corner_arrivals {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

# earliest and latest arrival at each corner over clock pins
proc arrival_range {iterms} {
    set range {}
    foreach iterm $iterms {
        lassign [corner_arrivals $iterm] slow fast
        if {![llength $range]} {
            set range [list $slow $slow $fast $fast]
            continue
        }
        lassign $range slow_low slow_high fast_low fast_high
        set range [list [expr {min($slow_low, $slow)}] [expr {max($slow_high, $slow)}] \
            [expr {min($fast_low, $fast)}] [expr {max($fast_high, $fast)}]]
    }
    return $range
}

# how far a branch with RANGE, moved by SHIFT at each corner, reaches
# outside the ungated registers' WINDOW, at the worse corner
proc branch_error {range shift window} {
    lassign $range slow_low slow_high fast_low fast_high
    lassign $shift slow_shift fast_shift
    lassign $window slow_first slow_last fast_first fast_last
    expr {max(0.0, $slow_first - $slow_low - $slow_shift, $slow_high + $slow_shift - $slow_last,
              $fast_first - $fast_low - $fast_shift, $fast_high + $fast_shift - $fast_last)}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc mean_arrivals {iterms} {
    set slow 0.0
    set fast 0.0
    foreach iterm $iterms {
        lassign [corner_arrivals $iterm] load_slow load_fast
        set slow [expr {$slow + $load_slow}]
        set fast [expr {$fast + $load_fast}]
    }
    list [expr {$slow / [llength $iterms]}] [expr {$fast / [llength $iterms]}]
}

# Each gate of the core clock whose branch reaches outside the span of
# the ungated registers by more than the tolerance, at either corner,
# moves its clock pin to the tree net in reach, with room for one more
# load, that brings the branch nearest that span at both corners. A tree
# net's arrival is the mean of its loads' arrivals, and a net takes one
# gate at most. A gate that finds no better net tries the other sizes of
# its buffer.
#
# An SRAM's clock comes through a gate of its own, and the registers
# that drive its inputs hang on the tree. Its branch is held to the early
# half of the span, up to the registers' mean arrival, because on the
# late edge it came 0.13 ns after the launching registers, and the hold
# cells then made up for a skew that extraction widened by 0.06 ns more.
proc balance_gate_branches {stage} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set root  [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
    lassign [clock_tree_below $root] tree_nets tree_ends

    set gates {}
    set ungated {}
    foreach iterm $tree_ends {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $::gate_master} {
            lappend gates $inst
        } elseif {[is_clock_sink $iterm]} {
            lappend ungated $iterm
        }
    }
    set window [arrival_range $ungated]
    lassign $window slow_low slow_high fast_low fast_high
    lassign [mean_arrivals $ungated] slow_mean fast_mean
    set sram_window [list $slow_low $slow_mean $fast_low $fast_mean]
    puts [format "%s: %d gates, %d ungated clock pins from %.3f to %.3f ns slow (mean %.3f), %.3f to %.3f ns fast (mean %.3f)" \
        $stage [llength $gates] [llength $ungated] $slow_low $slow_high $slow_mean $fast_low $fast_high $fast_mean]

    # tree nets with room for a load
    set nets {}
    foreach net [lrange $tree_nets 1 end] {
        set loads [input_loads $net]
        set driver [net_driver $net]
        if {![llength $loads] || [llength $loads] >= $::cts_cluster_size || $driver eq "NULL"} continue
        set box [$driver getBBox]
        dict set nets $net [concat [mean_arrivals $loads] [$box xMin] [$box yMin]]
    }

    set reach [expr {$::gate_reach * $dbu}]
    set moved 0
    set sized 0
    set errors {}
    foreach gate $gates {
        lassign [clock_tree_below [[$gate findITerm GCLK] getNet]] branch_nets branch_ends
        set sinks {}
        foreach iterm $branch_ends {
            if {[is_clock_sink $iterm]} {
                lappend sinks $iterm
            }
        }
        if {![llength $sinks]} continue
        set limits $window
        foreach iterm $sinks {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set limits $sram_window
            }
        }
        set range [arrival_range $sinks]
        set input [$gate findITerm CLK]
        lassign [corner_arrivals $input] now_slow now_fast
        set error [branch_error $range {0 0} $limits]
        if {$error <= $::gate_tolerance} {
            lappend errors $error
            continue
        }

        set box [$gate getBBox]
        set best {}
        dict for {net entry} $nets {
            lassign $entry slow fast x y
            if {$net eq [$input getNet]} continue
            if {abs($x - [$box xMin]) + abs($y - [$box yMin]) > $reach} continue
            set shift [list [expr {$slow - $now_slow}] [expr {$fast - $now_fast}]]
            set moved_error [branch_error $range $shift $limits]
            if {![llength $best] || $moved_error < [lindex $best 0]} {
                set best [list $moved_error $net $slow $fast]
            }
        }
        if {![llength $best] || [lindex $best 0] >= $error - 0.005} {
            set sized_error [size_gate_buffer $gate $sinks $limits $error]
            if {$sized_error < $error} {
                incr sized
            }
            lappend errors $sized_error
            puts [format "%s: %-44s %.3f ns out, %d sinks from %.3f to %.3f ns slow, no better net in reach, %.3f ns out with other buffer sizes" \
                $stage [$gate getName] $error [llength $sinks] [lindex $range 0] [lindex $range 1] $sized_error]
            continue
        }
        lassign $best moved_error net slow fast
        $input disconnect
        $input connect $net
        dict unset nets $net
        lappend errors $moved_error
        incr moved
        puts [format "%s: %-44s %.3f ns out, clock pin to %s at %.3f / %.3f ns, %.3f ns out" $stage \
            [$gate getName] $error [$net getName] $slow $fast $moved_error]
    }
    if {[llength $errors]} {
        puts [format "%s: %d gates sized, %d moved, branches reach up to %.3f ns outside the span" \
            $stage $sized $moved [tcl::mathfunc::max {*}$errors]]
    }
}

# A gate that finds no better net tries the other sizes of its buffer,
# and of the tree's buffers below that one: weaker cells make an early
# branch later, stronger ones a late branch earlier. Returns how far the
# branch then reaches outside the window.
proc size_gate_buffer {gate sinks window error} {
    set db [ord::get_db]
    set buffer NULL
    foreach iterm [input_loads [[$gate findITerm GCLK] getNet]] {
        if {[lsearch -exact $::gate_buffer_sizes [[[$iterm getInst] getMaster] getName]] >= 0} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "NULL"} {
        return $error
    }
    set below {}
    foreach net [lrange [lindex [clock_tree_below [[$buffer findITerm X] getNet]] 0] 1 end] {
        lappend below [net_driver $net]
    }
    set master [[$buffer getMaster] getName]
    set masters [lmap inst $below {[$inst getMaster] getName}]
    set best [list $error $master $masters]
    set subtree_sizes [expr {[llength $below] ? $::cts_buffers : [list ""]}]
    $buffer setDoNotTouch 0
    foreach size $::gate_buffer_sizes {
        $buffer swapMaster [$db findMaster $size]
        foreach subtree_size $subtree_sizes {
            foreach inst $below {
                $inst swapMaster [$db findMaster $subtree_size]
            }
            set sized_error [branch_error [arrival_range $sinks] {0 0} $window]
            if {$sized_error < [lindex $best 0] - 0.005} {
                set best [list $sized_error $size [lmap inst $below {set subtree_size}]]
            }
        }
    }
    lassign $best sized_error size masters
    $buffer swapMaster [$db findMaster $size]
    $buffer setDoNotTouch 1
    foreach inst $below subtree_master $masters {
        $inst swapMaster [$db findMaster $subtree_master]
    }
    return $sized_error
}

# registers on the tree below NET, not behind a gate
proc ungated_below {net} {
    set sinks {}
    foreach iterm [lindex [clock_tree_below $net] 1] {
        if {[is_clock_sink $iterm] && [[[$iterm getInst] getMaster] getName] ne $::gate_master} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# how far MEAN lies from TARGET, signed, at the corner where it lies further
proc mean_error {mean target} {
    lassign $mean slow fast
    lassign $target slow_target fast_target
    set slow_error [expr {$slow - $slow_target}]
    set fast_error [expr {$fast - $fast_target}]
    if {abs($slow_error) >= abs($fast_error)} {
        return $slow_error
    }
    return $fast_error
}

# The tree builder balances on estimates from the placement. On the
# routes a branch whose nets cross an SRAM strip came out 0.1 ns later
# than the rest and another 0.04 ns earlier, which spread the registers
# on the tree itself over 0.23 ns, and the gates were then balanced into
# that span. Level by level from the pad, each tree buffer whose
# registers' mean arrival lies further from the mean of all of them than
# the tolerance, at either corner, takes the next stronger or weaker cell
# of the tree's list if that brings them nearer. Wires and loads stay.
proc size_tree_buffers {stage} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set root  [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
    set target [mean_arrivals [ungated_below $root]]

    set sized 0
    set level_nets [list $root]
    while {[llength $level_nets]} {
        set next {}
        foreach net $level_nets {
            foreach iterm [input_loads $net] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set index [lsearch -exact $::cts_buffers $master]
                if {$index < 0} continue
                set output [[$inst findITerm X] getNet]
                lappend next $output
                set sinks [ungated_below $output]
                if {![llength $sinks]} continue
                set error [mean_error [mean_arrivals $sinks] $target]
                if {abs($error) <= $::tree_tolerance} continue
                set other [lindex $::cts_buffers [expr {$error > 0 ? $index + 1 : $index - 1}]]
                if {$other eq ""} continue
                $inst swapMaster [$db findMaster $other]
                set sized_error [mean_error [mean_arrivals $sinks] $target]
                if {abs($sized_error) < abs($error) - 0.005} {
                    incr sized
                    puts [format "%s: %-28s %s to %s, its registers %+.3f ns from the mean, now %+.3f" \
                        $stage [$inst getName] $master $other $error $sized_error]
                } else {
                    $inst swapMaster [$db findMaster $master]
                }
            }
        }
        set level_nets $next
    }
    puts "$stage: $sized tree buffers sized"
}
