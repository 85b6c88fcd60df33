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

# Each gate of the core clock whose branch reaches outside the span of
# the ungated registers by more than the tolerance, at either corner,
# moves its clock pin to the tree net in reach, with room for one more
# load, that brings the branch nearest that span at both corners. A tree
# net's arrival is the mean of its loads' arrivals, and a net takes one
# gate at most.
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
    puts [format "%s: %d gates, %d ungated clock pins from %.3f to %.3f ns slow, %.3f to %.3f ns fast" \
        $stage [llength $gates] [llength $ungated] $slow_low $slow_high $fast_low $fast_high]

    # tree nets with room for a load
    set nets {}
    foreach net [lrange $tree_nets 1 end] {
        set loads [input_loads $net]
        set driver [net_driver $net]
        if {![llength $loads] || [llength $loads] >= $::cts_cluster_size || $driver eq "NULL"} continue
        set slow 0.0
        set fast 0.0
        foreach iterm $loads {
            lassign [corner_arrivals $iterm] load_slow load_fast
            set slow [expr {$slow + $load_slow}]
            set fast [expr {$fast + $load_fast}]
        }
        set box [$driver getBBox]
        dict set nets $net [list [expr {$slow / [llength $loads]}] [expr {$fast / [llength $loads]}] \
            [$box xMin] [$box yMin]]
    }

    set reach [expr {$::gate_reach * $dbu}]
    set moved 0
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
        set range [arrival_range $sinks]
        set input [$gate findITerm CLK]
        lassign [corner_arrivals $input] now_slow now_fast
        set error [branch_error $range {0 0} $window]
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
            set moved_error [branch_error $range $shift $window]
            if {![llength $best] || $moved_error < [lindex $best 0]} {
                set best [list $moved_error $net $slow $fast]
            }
        }
        if {![llength $best] || [lindex $best 0] >= $error - 0.005} {
            lappend errors $error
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
        puts [format "%s: %d gates moved, branches reach up to %.3f ns outside the ungated span" \
            $stage $moved [tcl::mathfunc::max {*}$errors]]
    }
}
