# ----------------------------------------------------------------------
# scan_stitch.tcl  :  four scan chains ordered by domain and location
# ----------------------------------------------------------------------

source flow/settings.tcl
load_stage 6_gate_split

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set scan_masters [dict values $scan_twins]
set lockup [$db findMaster $lockup_master]
set tie_high [$db findMaster $tie_high_master]

# ----------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# a flop's domain is the clock net behind its buffers, inverters and clock
# gates, with the count of inversions: the test clock mux output of a
# domain, or the core clock pad
proc clock_domain {flop} {
    set net [[$flop findITerm CLK] getNet]
    set inverted 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set master [[$driver getInst] getMaster]
        set name [$master getName]
        if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $name]} {
            set net [[[$driver getInst] findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } elseif {[string match sg13g2_*lgcp_* $name]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } else {
            break
        }
    }
    return [list [$net getName] $inverted]
}

# the clock gate that a flop's clock passes last, or none
proc clock_branch {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $name]} {
            return [$inst getName]
        }
        if {![string match sg13g2_buf_* $name] && ![string match sg13g2_inv_* $name]} break
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    lassign [clock_domain $inst] root inverted
    set box [$inst getBBox]
    lappend flops [list $inst $root $inverted [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
}

# the core clock as the pad delivers it
set core_pad [$block findInst u_pad_clk_core]
if {$core_pad eq "NULL"} {
    error "scan_stitch: no pad u_pad_clk_core"
}
set core_domain [list 0 [[[$core_pad findITerm p2c] getNet] getName]]

foreach flop $flops {
    lassign $flop inst root inverted
    dict lappend domains [list $inverted $root] $flop
}
if {![dict exists $domains $core_domain]} {
    error "scan_stitch: no register on the rising core clock"
}

# falling-edge domains first, so that no chain passes from a rising edge
# to a falling one; then larger domains first; the core domain last, so
# that every chain ends on a core register, as the functional constraints
# of the scan outputs assume
set other_domains [lsort -command {apply {{a b} {
    global domains
    if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $b 0] - [lindex $a 0]}] }
    return [expr {[llength [dict get $domains $b]] - [llength [dict get $domains $a]]}]
}}} [dict keys [dict remove $domains $core_domain]]]

# inside a domain, rows of strips, alternately west to east and back
proc serpentine {flops} {
    set strip $::scan_strip_height
    set keyed {}
    foreach flop $flops {
        set band [expr {int([lindex $flop 4] / $strip)}]
        set x [lindex $flop 3]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $flop]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# ----------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------

# a synchronizer's first stage is followed at once by the flop that reads
# it, so that its output goes to that flop alone
proc first_stage {inst} {
    string match *.meta* [$inst getName]
}

proc reader_of {inst} {
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} { return NULL }
    foreach iterm [$q getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] getName] in $::scan_masters} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The registers behind one gate follow each other, so that few scan
# links pass from one gated branch to another: each gate's registers and
# each ungated register form a unit, and the units go in serpentine
# order of their centres.
proc tree_order {flops} {
    set units {}
    set groups {}
    foreach flop $flops {
        set gate [clock_branch [lindex $flop 0]]
        if {$gate eq ""} {
            lappend units [list $flop]
        } else {
            dict lappend groups $gate $flop
        }
    }
    dict for {gate members} $groups {
        lappend units [serpentine $members]
    }
    set centres {}
    set index 0
    foreach unit $units {
        set count [llength $unit]
        set x [expr {[tcl::mathop::+ {*}[lmap flop $unit {lindex $flop 3}]] / $count}]
        set y [expr {[tcl::mathop::+ {*}[lmap flop $unit {lindex $flop 4}]] / $count}]
        lappend centres [list $index {} {} $x $y]
        incr index
    }
    set order {}
    foreach centre [serpentine $centres] {
        lappend order {*}[lindex $units [lindex $centre 0]]
    }
    return $order
}

proc domain_order {keys} {
    global domains
    set order {}
    foreach domain $keys {
        set placed {}
        set by_inst {}
        set sorted [tree_order [dict get $domains $domain]]
        foreach flop $sorted {
            dict set by_inst [lindex $flop 0] $flop
        }

        # a second stage waits for its first, wherever the sort put it
        set seconds {}
        foreach flop $sorted {
            set inst [lindex $flop 0]
            if {[first_stage $inst]} {
                dict set seconds [reader_of $inst] 1
            }
        }
        foreach flop $sorted {
            set inst [lindex $flop 0]
            if {[dict exists $placed $inst] || [dict exists $seconds $inst]} continue
            lappend order $flop
            dict set placed $inst 1
            if {[first_stage $inst]} {
                set second [reader_of $inst]
                if {$second eq "NULL" || ![dict exists $by_inst $second]} {
                    error "scan_stitch: [$inst getName] has no second stage in its domain"
                }
                if {![dict exists $placed $second]} {
                    lappend order [dict get $by_inst $second]
                    dict set placed $second 1
                }
            }
        }
    }
    return $order
}

# equal shares, with no cut straight behind a first stage
proc shares {order count} {
    set total [llength $order]
    set parts {}
    set start 0
    for {set part 1} {$part <= $count} {incr part} {
        set cut [expr {($total * $part) / $count}]
        while {$cut > $start && $cut < $total && [first_stage [lindex $order $cut-1 0]]} {
            incr cut
        }
        lappend parts [lrange $order $start [expr {$cut - 1}]]
        set start $cut
    }
    return $parts
}

# ----------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------

# In the functional mode each scan output follows the last register of its
# chain within one core period, through a pad that alone takes about half
# of it. Each chain therefore ends on the core register nearest its pad,
# which is moved to the core edge beside the pad for legalization to settle.
proc reads_first_stage {inst} {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} { return 0 }
    set driver [driver_of $data]
    expr {$driver ne "NULL" && [first_stage [$driver getInst]]}
}

# the point of the core edge nearest a pad's centre
proc edge_point {pad} {
    global block
    set core [$block getCoreArea]
    set box [$pad getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    list [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]
}

set core_flops [dict get $domains $core_domain]
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set pad [$block findInst u_pad_scan_out_$chain]
    if {$pad eq "NULL"} {
        error "scan_stitch: no pad u_pad_scan_out_$chain"
    }
    lassign [edge_point $pad] px py
    set best ""
    set best_distance 0
    foreach flop $core_flops {
        set inst [lindex $flop 0]
        if {[first_stage $inst] || [reads_first_stage $inst]} continue
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] - $px) + abs([$box yMin] - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "scan_stitch: no core register can end chain $chain"
    }
    set core_flops [lsearch -all -inline -not -exact $core_flops $best]
    lappend tails $best

    set inst [lindex $best 0]
    set master [$inst getMaster]
    set core [$block getCoreArea]
    set x [expr {min(max($px - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($py - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    puts [format "scan_stitch: chain %d ends on %s, moved %.1f um to its pad" $chain [$inst getName] \
        [expr {double($best_distance) / $dbu}]]
}
dict set domains $core_domain $core_flops

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

set other_parts [shares [domain_order $other_domains] $scan_chains]
set core_parts  [shares [domain_order [list $core_domain]] $scan_chains]
set total [llength $flops]

proc port_net {pad pin} {
    global block
    set inst [$block findInst $pad]
    if {$inst eq "NULL"} {
        error "scan_stitch: no pad $pad"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${pad}_$pin]
        $iterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan_$pin]
        $iterm connect $net
    }
    return $net
}

proc place_beside {inst near} {
    set box [$near getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}

# an AND gate with test_mode between the chain's end and the output pad,
# placed at the pad's pin inside the core; detailed placement legalizes it
proc gate_scan_output {chain chain_net out_pin} {
    global block db scan_out_gate
    set test_mode_net [port_net u_pad_test_mode p2c]
    set gate_master [$db findMaster $scan_out_gate]
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
    set gated_net [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm X] connect $gated_net

    set core [$block getCoreArea]
    set pin_box [$out_pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$gate_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$gate_master getHeight])}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "scan_stitch: scan_out\[$chain\] gated by [$gate getName] with [$test_mode_net getName]"
    return $gated_net
}

set lockups 0
set lengths {}
set links 0
set branch_links 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [concat [lindex $other_parts $chain] [lindex $core_parts $chain] [list [lindex $tails $chain]]]
    lappend lengths [llength $members]
    set previous_net [port_net u_pad_scan_in_$chain p2c]
    set previous ""
    foreach flop $members {
        lassign $flop inst root inverted

        # a lockup latch on the launching flop's clock where the chain
        # changes domain, but after a falling-edge flop, which already
        # leaves half a cycle
        if {$previous ne "" && [lindex $previous 1] ne $root && ![lindex $previous 2]} {
            set launch [lindex $previous 0]
            set latch [odb::dbInst_create $block $lockup scan_lockup_${chain}_$lockups]
            set tie [odb::dbInst_create $block $tie_high scan_lockup_tie_${chain}_$lockups]
            set tie_net [odb::dbNet_create $block scan_lockup_high_${chain}_$lockups]
            set latch_net [odb::dbNet_create $block scan_lockup_q_${chain}_$lockups]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_net
            place_beside $latch $launch
            place_beside $tie $launch
            set previous_net $latch_net
            incr lockups
        }

        if {$previous ne ""} {
            incr links
            if {[clock_branch [lindex $previous 0]] ne [clock_branch $inst]} {
                incr branch_links
            }
        }

        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous_net
        set previous_net [output_net $inst Q]
        set previous $flop
    }

    # the chain's end replaces the constant that the RTL drives out
    set out_pad [$block findInst u_pad_scan_out_$chain]
    if {$out_pad eq "NULL"} {
        error "scan_stitch: no pad u_pad_scan_out_$chain"
    }
    set out_pin [$out_pad findITerm c2p]
    set old_net [$out_pin getNet]
    $out_pin disconnect
    if {[info exists scan_out_gate]} {
        set previous_net [gate_scan_output $chain $previous_net $out_pin]
    }
    $out_pin connect $previous_net
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
        set tie [[lindex [$old_net getITerms] 0] getInst]
        odb::dbNet_destroy $old_net
        if {[[$tie getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
            odb::dbInst_destroy $tie
        }
    }
}

connect_supplies

puts "scan_stitch: $total flops in chains of [join $lengths {, }], $lockups lockup latches"
puts "scan_stitch: $branch_links of $links scan links pass from one clock gate's registers to another's or to ungated ones"

save_stage 7_scan_stitch
