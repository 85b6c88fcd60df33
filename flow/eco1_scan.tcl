# ----------------------------------------------------------------------
# eco1_scan.tcl  :  ECO 1's new scan flops stitched into the chains
# ----------------------------------------------------------------------

# The four chains of release 1.1 are traced from the scan input pads,
# and each new flop goes between two neighbours of its own clock domain,
# so that no lockup latch is added and no link changes domain. A new
# gate's registers go in as one run and a synchronizer's two stages as a
# pair. A neighbour on the same clock net, or else the same gate branch,
# comes first, then the shortest added scan wire, while the chains stay
# within release 1.1's spread plus the new flops' share. The chains are
# then traced again from the pads, and their lengths reported are those
# of the traced netlist.

source flow/settings.tcl
source flow/eco1_common.tcl
load_stage 3_clock 1

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set scan_masters [dict values $scan_twins]

# ----------------------------------------------------------------------
# New flops
# ----------------------------------------------------------------------
set start [start_cells $::env(ECO_START_DEF)]

set scan_enable [[[$block findInst u_pad_$scan_enable_port] findITerm p2c] getNet]
set new_flops {}
set flop_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    incr flop_count
    if {[dict exists $start [$inst getName]]} continue
    if {[enable_source [[$inst findITerm SCE] getNet]] ne [list $scan_enable 0]} {
        error "eco1_scan: [$inst getName] has its scan enable off [$scan_enable getName]"
    }
    dict set new_flops $inst 1
}
puts "eco1_scan: $flop_count scan flops, [dict size $new_flops] of them new"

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

# a flop's domain is the clock net above its buffers, inverters and
# gates, with the count of inversions, as the stitching stage takes it
proc clock_domain {flop} {
    set net [[$flop findITerm CLK] getNet]
    set inverted 0
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $name]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } elseif {[string match sg13g2_*lgcp_* $name]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    if {$net eq "NULL"} {
        error "eco1_scan: the clock of [$flop getName] comes from no driver"
    }
    list [$net getName] $inverted
}

# the clock gate that a flop's clock passes last, or none
proc clock_branch {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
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

proc clock_net {flop} {
    [[$flop findITerm CLK] getNet] getName
}

# a synchronizer's first stage, and the flop that reads it
proc first_stage {inst} {
    string match *.meta* [$inst getName]
}

proc reader_of {inst} {
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} {
        return NULL
    }
    foreach iterm [$q getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] getName] in $::scan_masters} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

# The scan pins that a scan net reaches through buffers, delay cells and
# inverters, each with its count of inversions: a scan flop's SCD, a
# lockup latch's D or a scan output pad. Repair has put inverter pairs
# on some scan links. The SCD pins of flops in SKIP, which still take
# their own D net, are left out.
proc scan_loads {net skip} {
    set nets [list [list $net 0]]
    set found {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        lassign [lindex $nets $index] current inverted
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} {
                    lappend nets [list $out $inverted]
                }
            } elseif {[string match sg13g2_inv_* $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend nets [list $out [expr {!$inverted}]]
                }
            } elseif {$master in $::scan_masters && $pin eq "SCD" && ![dict exists $skip $inst]} {
                lappend found [list $iterm $inverted]
            } elseif {$master eq $::lockup_master && $pin eq "D"} {
                lappend found [list $iterm $inverted]
            } elseif {[string match u_pad_scan_out_* [$inst getName]] && $pin eq "c2p"} {
                lappend found [list $iterm $inverted]
            }
        }
    }
    return $found
}

# Chain CHAIN from its input pad to its output pad, as a list of {kind
# inst}, kind flop or lockup. Any fork, dead end or other output pad is
# an error.
proc trace_chain {chain skip} {
    set block [ord::get_db_block]
    set pad [$block findInst u_pad_scan_in_$chain]
    if {$pad eq "NULL"} {
        error "eco1_scan: no pad u_pad_scan_in_$chain"
    }
    set net [[$pad findITerm p2c] getNet]
    set elements {}
    set limit [expr {[llength [$block getInsts]]}]
    while {1} {
        if {$net eq "NULL"} {
            error "eco1_scan: chain $chain stops after [llength $elements] elements at an unconnected output"
        }
        set loads [scan_loads $net $skip]
        if {[llength $loads] != 1} {
            set names [lmap item $loads {string cat [[[lindex $item 0] getInst] getName] / [[[lindex $item 0] getMTerm] getName]}]
            error "eco1_scan: chain $chain forks or stops on net [$net getName] after [llength $elements] elements: {$names}"
        }
        lassign [lindex $loads 0] iterm inverted
        set inst [$iterm getInst]
        if {$inverted} {
            error "eco1_scan: chain $chain inverts on its way from net [$net getName] to [$inst getName]"
        }
        set master [[$inst getMaster] getName]
        if {[string match u_pad_scan_out_* [$inst getName]]} {
            if {[$inst getName] ne "u_pad_scan_out_$chain"} {
                error "eco1_scan: chain $chain ends on [$inst getName]"
            }
            return $elements
        }
        lappend elements [list [expr {$master eq $::lockup_master ? "lockup" : "flop"}] $inst]
        set net [[$inst findITerm Q] getNet]
        if {[llength $elements] > $limit} {
            error "eco1_scan: chain $chain runs in a loop"
        }
    }
}

proc chain_flops {elements} {
    lmap element $elements {
        if {[lindex $element 0] ne "flop"} continue
        lindex $element 1
    }
}

set chains {}
set lengths_before {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set elements [trace_chain $chain $new_flops]
    dict set chains $chain $elements
    lappend lengths_before [llength [chain_flops $elements]]
}
set spread_before [expr {[tcl::mathfunc::max {*}$lengths_before] - [tcl::mathfunc::min {*}$lengths_before]}]
puts "eco1_scan: release 1.1 chain lengths [join $lengths_before {, }], spread $spread_before"

# ----------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------

# A new gate's registers form one unit, a synchronizer's two stages
# another, and every other new flop is a unit of its own.
set units {}
set taken {}
set by_branch {}
foreach inst [dict keys $new_flops] {
    set branch [clock_branch $inst]
    if {$branch ne "" && ![dict exists $start $branch]} {
        dict lappend by_branch $branch $inst
        dict set taken $inst 1
    }
}
dict for {branch members} $by_branch {
    lappend units $members
}
foreach inst [dict keys $new_flops] {
    if {[dict exists $taken $inst]} continue
    if {[first_stage $inst]} {
        set second [reader_of $inst]
        if {$second eq "NULL" || ![dict exists $new_flops $second] || [dict exists $taken $second]} {
            error "eco1_scan: [$inst getName] has no new second stage to follow it"
        }
        lappend units [list $inst $second]
        dict set taken $inst 1
        dict set taken $second 1
    }
}
foreach inst [dict keys $new_flops] {
    if {![dict exists $taken $inst]} {
        lappend units [list $inst]
        dict set taken $inst 1
    }
}

proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc point {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc length {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {(abs($ax - $bx) + abs($ay - $by)) / $::dbu}
}

# ----------------------------------------------------------------------
# Places in the chains
# ----------------------------------------------------------------------

# Every link P -> S of old flops of one domain, with no lockup latch
# between and P no first stage, can take a unit of that domain. Its cost
# is the scan wire that the unit adds, plus a penalty unless P shares the
# unit's clock net (then its gate branch), so that a neighbour on the
# same leaf or branch wins where the chains allow.
set same_net_penalty    0.0
set same_branch_penalty 2000.0
set other_penalty       4000.0

set links {}
dict for {chain elements} $chains {
    for {set index 0} {$index < [llength $elements] - 1} {incr index} {
        lassign [lindex $elements $index] kind previous
        lassign [lindex $elements [expr {$index + 1}]] next_kind next
        if {$kind ne "flop" || $next_kind ne "flop" || [first_stage $previous]} continue
        set domain [clock_domain $previous]
        if {[clock_domain $next] ne $domain} continue
        dict lappend links $domain [list $chain $previous $next [point $previous] [point $next] \
            [clock_net $previous] [clock_branch $previous]]
    }
}

# the cheapest link of each chain for each unit
set options {}
set unit_index 0
foreach unit $units {
    set domain [clock_domain [lindex $unit 0]]
    foreach inst $unit {
        if {[clock_domain $inst] ne $domain} {
            error "eco1_scan: the unit of [[lindex $unit 0] getName] spans two clock domains"
        }
    }
    if {![dict exists $links $domain]} {
        error "eco1_scan: no chain link in domain [lindex $domain 0] for [[lindex $unit 0] getName]"
    }
    set net [clock_net [lindex $unit 0]]
    set branch [clock_branch [lindex $unit 0]]
    set middle [centre $unit]
    set best {}
    foreach link [dict get $links $domain] {
        lassign $link chain previous next from to link_net link_branch
        set wire [expr {max(0.0, [length $from $middle] + [length $middle $to] - [length $from $to])}]
        if {$link_net eq $net} {
            set cost [expr {$wire + $same_net_penalty}]
        } elseif {$branch ne "" && $link_branch eq $branch} {
            set cost [expr {$wire + $same_branch_penalty}]
        } else {
            set cost [expr {$wire + $other_penalty}]
        }
        if {![dict exists $best $chain] || $cost < [lindex [dict get $best $chain] 0]} {
            dict set best $chain [list $cost $wire $previous $next]
        }
    }
    dict set options $unit_index $best
    set shown [lmap chain [lsort [dict keys $best]] {
        lassign [dict get $best $chain] cost wire
        format "chain %d %.0f um%s" $chain $wire [expr {$cost - $wire < $same_branch_penalty ? " on its clock net" : ""}]
    }]
    puts "eco1_scan: [[lindex $unit 0] getName], [llength $unit] flops, best link of each chain: [join $shown {, }]"
    incr unit_index
}

# ----------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------

# The chains may end no further apart than release 1.1's spread plus
# the new flops' share of a chain. A first pass takes the units with the
# fewest chains to go to first, then the larger ones, each to its
# cheapest chain that still leaves the rest a way to that spread. Moves
# of one unit and swaps of two then lower the total cost while the
# spread holds.
set new_count [dict size $new_flops]
set spread_limit [expr {$spread_before + int(ceil(double($new_count) / $scan_chains))}]

proc reachable {lengths left limit} {
    set high [tcl::mathfunc::max {*}$lengths]
    set short 0
    foreach length $lengths {
        set short [expr {$short + max(0, $high - $limit - $length)}]
    }
    expr {$short <= $left}
}

proc spread_of {lengths} {
    expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}
}

proc option_cost {index chain} {
    lindex [dict get $::options $index $chain] 0
}

set order {}
for {set index 0} {$index < [llength $units]} {incr index} {
    lappend order [list $index [dict size [dict get $options $index]] [llength [lindex $units $index]]]
}
set order [lsort -integer -decreasing -index 2 $order]
set order [lsort -integer -increasing -index 1 $order]

set lengths $lengths_before
set left $new_count
set assigned {}
foreach item $order {
    lassign $item index
    set size [llength [lindex $units $index]]
    set left [expr {$left - $size}]
    set chains_by_cost [lsort -real -index 1 [lmap chain [dict keys [dict get $options $index]] {
        list $chain [option_cost $index $chain]
    }]]
    set chosen ""
    foreach choice $chains_by_cost {
        set chain [lindex $choice 0]
        set trial [lreplace $lengths $chain $chain [expr {[lindex $lengths $chain] + $size}]]
        if {[reachable $trial $left $spread_limit]} {
            set chosen $chain
            set lengths $trial
            break
        }
    }
    if {$chosen eq ""} {
        error "eco1_scan: [[lindex $units $index 0] getName] fits no chain within a spread of $spread_limit"
    }
    dict set assigned $index $chosen
}

proc lengths_of {assigned} {
    set lengths $::lengths_before
    dict for {index chain} $assigned {
        lset lengths $chain [expr {[lindex $lengths $chain] + [llength [lindex $::units $index]]}]
    }
    return $lengths
}

proc total_cost {assigned} {
    set total 0.0
    dict for {index chain} $assigned {
        set total [expr {$total + [option_cost $index $chain]}]
    }
    return $total
}

set first_cost [total_cost $assigned]
set improved 1
while {$improved} {
    set improved 0
    set best_cost [total_cost $assigned]
    set best {}
    dict for {index chain} $assigned {
        foreach other [dict keys [dict get $options $index]] {
            if {$other == $chain} continue
            set trial [dict replace $assigned $index $other]
            set cost [total_cost $trial]
            if {$cost < $best_cost - 1e-6 && [spread_of [lengths_of $trial]] <= $spread_limit} {
                set best_cost $cost
                set best $trial
            }
        }
        dict for {second chain_second} $assigned {
            if {$second <= $index || $chain_second == $chain} continue
            if {![dict exists $options $index $chain_second] || ![dict exists $options $second $chain]} continue
            set trial [dict replace $assigned $index $chain_second $second $chain]
            set cost [total_cost $trial]
            if {$cost < $best_cost - 1e-6 && [spread_of [lengths_of $trial]] <= $spread_limit} {
                set best_cost $cost
                set best $trial
            }
        }
    }
    if {[llength $best]} {
        set assigned $best
        set improved 1
    }
}
set added 0.0
dict for {index chain} $assigned {
    set added [expr {$added + [lindex [dict get $options $index $chain] 1]}]
}
puts [format "eco1_scan: %.0f um of scan wire added, by cost %.0f after moves and swaps, %.0f before" \
    $added [total_cost $assigned] $first_cost]

set placements {}
dict for {index chain} $assigned {
    lappend placements [list $index $chain {*}[dict get $options $index $chain]]
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_Q]
        $iterm connect $net
    }
    return $net
}

# the unit's flops from the one nearest P onwards, each to the nearest
# left, a synchronizer's stages in their own order
proc unit_order {unit previous} {
    if {[llength $unit] == 2 && [first_stage [lindex $unit 0]]} {
        return $unit
    }
    set order {}
    set here [point $previous]
    set rest $unit
    while {[llength $rest]} {
        set best [lindex $rest 0]
        foreach inst $rest {
            if {[length $here [point $inst]] < [length $here [point $best]]} {
                set best $inst
            }
        }
        lappend order $best
        set here [point $best]
        set rest [lsearch -all -inline -not -exact $rest $best]
    }
    return $order
}

# P -> unit -> S, where S's scan input keeps the net that fed it, delay
# cells included, and takes the unit's last output instead
foreach placement $placements {
    lassign $placement index chain cost wire previous next
    set unit [unit_order [lindex $units $index] $previous]
    set scan_input [$next findITerm SCD]
    set feed [$scan_input getNet]
    foreach inst $unit {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $feed
        set feed [output_net $inst]
    }
    $scan_input disconnect
    $scan_input connect $feed
    set net [clock_net [lindex $unit 0]]
    set relation [expr {[clock_net $previous] eq $net ? "same clock net" : \
        ([clock_branch $previous] ne "" && [clock_branch $previous] eq [clock_branch [lindex $unit 0]] ? "same gate branch" : "other clock net")}]
    puts [format "eco1_scan: chain %d, %s between %s and %s (%s, %.1f um of scan wire added)" \
        $chain [join [lmap inst $unit {$inst getName}] " "] [$previous getName] [$next getName] $relation \
        $wire]
}

# ----------------------------------------------------------------------
# Chains traced again
# ----------------------------------------------------------------------

set faults {}
set seen {}
set lengths {}
set lockups 0
set links 0
set branch_links 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set elements [trace_chain $chain {}]
    set flops [chain_flops $elements]
    lappend lengths [llength $flops]
    foreach inst $flops {
        if {[dict exists $seen $inst]} {
            lappend faults "[$inst getName] is on two chains"
        }
        dict set seen $inst $chain
    }

    set previous ""
    set between 0
    foreach element $elements {
        lassign $element kind inst
        if {$kind eq "lockup"} {
            incr lockups
            incr between
            continue
        }
        if {$previous ne ""} {
            incr links
            if {[clock_branch $previous] ne [clock_branch $inst]} {
                incr branch_links
            }
            lassign [clock_domain $previous] previous_root previous_inverted
            if {[clock_domain $inst] ne [clock_domain $previous] && !$between && !$previous_inverted} {
                lappend faults "chain $chain passes from [$previous getName] to [$inst getName] across domains without a lockup latch"
            }
            if {[first_stage $previous] && $inst ne [reader_of $previous]} {
                lappend faults "chain $chain follows the first stage [$previous getName] with [$inst getName]"
            }
        }
        set previous $inst
        set between 0
    }
    if {[first_stage $previous]} {
        lappend faults "chain $chain ends on the first stage [$previous getName]"
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $seen $inst]} {
        lappend faults "[$inst getName] is on no chain"
    }
}
set total [tcl::mathop::+ {*}$lengths]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$total != $flop_count} {
    lappend faults "the chains hold $total flops of $flop_count"
}
if {$spread > $spread_limit} {
    lappend faults "the chains spread over $spread flops, more than $spread_limit"
}
set lockups_before 0
dict for {chain elements} $chains {
    foreach element $elements {
        if {[lindex $element 0] eq "lockup"} {
            incr lockups_before
        }
    }
}
if {$lockups != $lockups_before} {
    lappend faults "$lockups lockup latches, release 1.1 had $lockups_before"
}
foreach fault $faults {
    puts "eco1_scan: FAIL $fault"
}
if {[llength $faults]} {
    exit 1
}

puts "eco1_scan: $total flops in chains of [join $lengths {, }], $lockups lockup latches"
puts "eco1_scan: spread $spread flops, $spread_before in release 1.1, at most $spread_limit"
puts "eco1_scan: $branch_links of $links scan links pass from one clock gate's registers to another's or to ungated ones"

# ----------------------------------------------------------------------
# Scan outputs held low in functional mode
# ----------------------------------------------------------------------

# Each chain ends on a datapath register without reset, so release 1.1
# drives an unknown value on its scan outputs after reset. An AND gate
# with test_mode in front of each output pad holds the pad low outside
# test mode. It goes on the nearest free site inside the core, and only
# the new gates move in the legalization.
set test_mode_port  test_mode
set output_gate     sg13g2_and2_1
set test_mode_net [[[$block findInst u_pad_$test_mode_port] findITerm p2c] getNet]
if {$test_mode_net eq "NULL"} {
    error "eco1_scan: u_pad_$test_mode_port drives no net"
}
set core [$block getCoreArea]
set gate_master [$db findMaster $output_gate]
set output_gates {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set pad [$block findInst u_pad_scan_out_$chain]
    set pad_input [$pad findITerm c2p]
    set chain_net [$pad_input getNet]
    if {$chain_net eq "NULL"} {
        error "eco1_scan: u_pad_scan_out_$chain has no chain net"
    }
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
    set gated_net [odb::dbNet_create $block scan_out_gated_$chain]
    $pad_input disconnect
    $pad_input connect $gated_net
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm X] connect $gated_net

    set pin_box [$pad_input getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$gate_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$gate_master getHeight])}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend output_gates $gate
    puts "eco1_scan: scan_out\[$chain\] gated by [$gate getName] with [$test_mode_net getName]"
}

set locked {}
foreach inst [$block getInsts] {
    if {$inst in $output_gates} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $detail_max_move
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
connect_supplies
foreach gate $output_gates {
    set origin [$gate getOrigin]
    puts [format "eco1_scan: %s at (%.2f, %.2f) um" [$gate getName] \
        [expr {[lindex $origin 0] / double($dbu)}] [expr {[lindex $origin 1] / double($dbu)}]]
}

# the netlist that the scan shift test runs
write_verilog -remove_cells {bondpad_70x70 sg13g2_Filler* sg13g2_Corner sg13g2_fill_* sg13g2_antennanp} \
    $build_dir/4_scan.v

stage_checks 4_scan

save_stage 4_scan
