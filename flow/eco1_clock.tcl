# ----------------------------------------------------------------------
# eco1_clock.tcl  :  ECO 1's new registers and gates on the clock trees
# ----------------------------------------------------------------------

# Release 1.1 meets the core clock's skew with 14 ps to spare, so each
# new clock pin goes where a trial measures it best, by the clock ECO's
# window and rule. A change is kept only if no clock pin of that clock,
# at the slow or the fast corner, then lies further outside the window
# than at the start of the stage by more than the tolerance. Nearly
# every register leaf of the core tree already drives 8 loads, so free
# core registers with no leaf in reach share a new leaf buffer.
#
# Routed nets are timed on the extraction of release 1.1's routed layout
# (ECO_START_SPEF), since the earlier ECO stages route nothing. New nets
# are estimated from the placement, fitted to the extraction rules. A
# tree net that takes a new clock pin keeps its extracted network, and
# the pin hangs from the net's nearest pin on one branch as long as their
# Manhattan distance, priced at the platform's clock wire values. Left to
# the router, such a net is estimated anew as a whole, which moved the
# other loads of a trial net 0.04 to 0.06 ns away from their extraction.

source flow/settings.tcl
source flow/eco1_common.tcl
source flow/gate_branches.tcl
load_stage 2_place 1

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# the clock ECO's window, tolerance, slew limit and buffer sizes
# (flow/clock_eco.tcl)
set eco_window    0.12
set eco_tolerance 0.005
set eco_slew      0.13
set eco_buffers   {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# A new pin's wire is estimated until the routing stage, so a new free
# core register must arrive this far inside the window.
set eco_inside    0.01

# A new gate's branch read up to 0.03 ns later on these estimates than
# once routed and extracted (run P4: gate B's registers 0.029 ns before
# the window), so a gate's registers must lie this far inside the
# window's early edge.
set eco_guard     0.03

set eco_clocks {clk_core tuna_clk tunb_clk}

# tree nets tried in full for a gate or a new leaf, best first
set eco_trials    40

# registers that share a new leaf lie within this distance of its first
set leaf_span     100.0

# ----------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------

set start [start_cells $::env(ECO_START_DEF)]
puts "eco1_clock: [dict size $start] cells in the start database"

set scan_masters [dict values $scan_twins]
set new_flops {}
set new_gates {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters} {
        lappend new_flops $inst
    } elseif {$master eq $gate_master} {
        lappend new_gates $inst
    } elseif {[[$inst getMaster] isSequential]} {
        error "eco1_clock: new register [$inst getName] is a $master, not a scan flop"
    }
}
puts "eco1_clock: [llength $new_flops] new scan flops, [llength $new_gates] new clock gates"
if {![llength $new_flops]} {
    error "eco1_clock: no new scan flop in $build_dir/2_place.odb"
}

set scan_enable [[[$block findInst u_pad_$scan_enable_port] findITerm p2c] getNet]
foreach inst [concat $new_flops $new_gates] {
    if {[enable_source [[$inst findITerm SCE] getNet]] ne [list $scan_enable 0]} {
        error "eco1_clock: [$inst getName] has its scan enable off [$scan_enable getName]"
    }
}

# the earlier stage's list of new clock cells, one a line with its kind
# and clock domain, must name exactly these
set listed {}
if {![info exists ::env(ECO_CLOCK_LIST)]} {
    puts "eco1_clock: no list of new clock cells given, the cells are not compared with one"
} else {
    if {![file exists $::env(ECO_CLOCK_LIST)]} {
        error "eco1_clock: no list of new clock cells $::env(ECO_CLOCK_LIST)"
    }
    set in [open $::env(ECO_CLOCK_LIST)]
    foreach line [split [read $in] \n] {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        lassign $line name kind domain
        dict set listed $name [list $kind $domain]
    }
    close $in
    foreach inst [concat $new_flops $new_gates] {
        set name [string map {\\ ""} [$inst getName]]
        if {![dict exists $listed $name]} {
            error "eco1_clock: [$inst getName] is not in $::env(ECO_CLOCK_LIST)"
        }
    }
    if {[dict size $listed] != [llength $new_flops] + [llength $new_gates]} {
        error "eco1_clock: $::env(ECO_CLOCK_LIST) lists [dict size $listed] cells, the layout has [expr {[llength $new_flops] + [llength $new_gates]}] new ones"
    }
    puts "eco1_clock: the [dict size $listed] cells of $::env(ECO_CLOCK_LIST) are the new clock cells"
}

# ----------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc is_gate {inst} {
    expr {[[$inst getMaster] getName] eq $::gate_master}
}

# the net above a clock pin's buffers and gates: a clock pad's output or
# a test clock mux's
proc tree_root {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return $net
        }
        if {[is_buffer $driver]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[is_gate $driver]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return $net
        }
        if {$net eq "NULL"} {
            return NULL
        }
    }
}

proc pin_clocks {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# A new flop is gated when a new gate drives its clock net, directly or
# through one buffer. Every other new clock pin sits on a provisional
# net, whose clock and tree root it takes before it comes off that net.
set gate_registers {}
foreach gate $new_gates {
    dict set gate_registers [$gate getName] {}
}
set free_flops {}
set pin_clock {}
foreach inst [concat $new_gates $new_flops] {
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        error "eco1_clock: [$inst getName] has no clock net"
    }
    set driver [net_driver $net]
    if {$driver ne "NULL" && [is_buffer $driver] && [[$driver findITerm A] getNet] ne "NULL"} {
        set above [net_driver [[$driver findITerm A] getNet]]
        if {$above ne "NULL" && [dict exists $gate_registers [$above getName]]} {
            set driver $above
        }
    }
    if {$driver ne "NULL" && [dict exists $gate_registers [$driver getName]]} {
        dict lappend gate_registers [$driver getName] $inst
        continue
    }
    if {$driver ne "NULL" && [is_gate $driver]} {
        error "eco1_clock: new register [$inst getName] hangs on the old gate [$driver getName]"
    }
    set clocks [pin_clocks $clock_pin]
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni $eco_clocks} {
        error "eco1_clock: [$inst getName] is clocked by {$clocks}, not by one of $eco_clocks"
    }
    dict set pin_clock [$inst getName] [list [lindex $clocks 0] [[tree_root $net] getName] [$net getName]]
    if {![is_gate $inst]} {
        lappend free_flops $inst
    }
}
dict for {gate registers} $gate_registers {
    if {![llength $registers]} {
        error "eco1_clock: new gate $gate drives no new register"
    }
    if {[lindex [dict get $pin_clock $gate] 0] ne "clk_core"} {
        error "eco1_clock: new gate $gate is on [lindex [dict get $pin_clock $gate] 0], not on clk_core"
    }
}

# the receivers run on their tuner's clock, every other unit on the core's
foreach inst $free_flops {
    set clock [lindex [dict get $pin_clock [$inst getName]] 0]
    set expected clk_core
    if {[regexp {\.u_tun([ab])_rx\.} [$inst getName] -> tuner]} {
        set expected tun${tuner}_clk
    }
    if {$clock ne $expected} {
        error "eco1_clock: [$inst getName] is on $clock, its unit runs on $expected"
    }
}

# and as the list gives them
dict for {name entry} $listed {
    lassign $entry kind domain
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "eco1_clock: no cell $name"
    }
    set clock clk_core
    if {[dict exists $pin_clock [$inst getName]]} {
        set clock [lindex [dict get $pin_clock [$inst getName]] 0]
    }
    if {$domain ne $clock} {
        error "eco1_clock: $name is on $clock, its list gives $domain"
    }
}

# each clock's tree root, from its old sinks
set roots {}
foreach clock $eco_clocks {
    set counts {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {[dict exists $start [$inst getName]]} {
            set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
            dict incr counts [[tree_root $net] getName]
        }
    }
    set root [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    dict set roots $clock $root
    puts "eco1_clock: $clock tree from net $root"
}
foreach inst [concat $new_gates $free_flops] {
    lassign [dict get $pin_clock [$inst getName]] clock root provisional
    if {$root ne [dict get $roots $clock]} {
        error "eco1_clock: [$inst getName] is on $provisional below $root, not on the $clock tree"
    }
}

# every new clock pin off its provisional net, so that the stage starts
# from release 1.1's trees
foreach inst [concat $new_gates $free_flops] {
    [$inst findITerm CLK] disconnect
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# CELLS take free sites near where they stand, every other cell held;
# fillers go for the placement and come back after it
proc place_cells {cells} {
    set block [ord::get_db_block]
    set fillers 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $::fill_cells} {
            incr fillers
        }
    }
    if {$fillers} {
        remove_fillers
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $::detail_max_move
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$fillers} {
        filler_placement $::fill_cells
    }
    connect_supplies
    check_placement -verbose
}

# CELL placed at the centre of INSTS
proc centre_on {cell insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set master [$cell getMaster]
    $cell setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
    $cell setPlacementStatus PLACED
}

proc distance {a b} {
    set first [$a getBBox]
    set second [$b getBBox]
    expr {double(abs([$first xMin] - [$second xMin]) + abs([$first yMin] - [$second yMin])) / $::dbu}
}

# ----------------------------------------------------------------------
# Gate buffers
# ----------------------------------------------------------------------

# Each new gate drives one buffer, and both stand at the centre of the
# gate's registers, as the gate split places the old ones. A gate left
# at its enable logic, 110 um from its registers in a trial, gave its
# buffer an input slew of 0.157 ns, which the gate's drive of 1 cannot
# avoid on such a wire.
set buffer_cell [$db findMaster $gate_buffer]
set new_buffers {}
foreach gate $new_gates {
    set name [$gate getName]
    set output [[$gate findITerm GCLK] getNet]
    set loads [input_loads $output]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set buffer [[lindex $loads 0] getInst]
        if {[[$buffer getMaster] getName] ne $gate_buffer} {
            error "eco1_clock: $name drives a [[$buffer getMaster] getName], not its fixed $gate_buffer"
        }
        set loads [input_loads [[$buffer findITerm X] getNet]]
    } else {
        foreach iterm $loads {
            if {![is_clock_sink $iterm] || [is_gate [$iterm getInst]]} {
                error "eco1_clock: $name drives [[$iterm getInst] getName], not registers alone"
            }
        }
        set buffer [odb::dbInst_create $block $buffer_cell ${name}_load]
        set net [odb::dbNet_create $block ${name}_load_clk]
        $net setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $output
        [$buffer findITerm X] connect $net
        $buffer setDoNotTouch 1
    }
    set before [$gate getBBox]
    set before [list [$before xMin] [$before yMin]]
    centre_on $buffer [lmap iterm $loads {$iterm getInst}]
    lassign [$buffer getLocation] x y
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth]}] $y
    $gate setPlacementStatus PLACED
    lappend new_buffers $buffer
    dict set gate_moves $name $before
    puts "eco1_clock: $name drives [$buffer getName], which drives its [llength $loads] registers"
}
place_cells [concat $new_buffers $new_gates]

foreach buffer $new_buffers {
    set far 0.0
    foreach iterm [input_loads [[$buffer findITerm X] getNet]] {
        set far [expr {max($far, [distance $buffer [$iterm getInst]])}]
    }
    set gate [net_driver [[$buffer findITerm A] getNet]]
    lassign [dict get $gate_moves [$gate getName]] x y
    set box [$gate getBBox]
    puts [format "eco1_clock: %s moved %.1f um to its registers, %s %.1f um from it, the registers up to %.1f um from the buffer" \
        [$gate getName] [expr {double(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / $dbu}] \
        [$buffer getName] [distance $buffer $gate] $far]
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# clock wire values of the platform's estimates, in ohm and pF per um
set rc_file $platform_dir/setRC.tcl
set in [open $rc_file]
set rc_text [read $in]
close $in
if {![regexp -line {^set_wire_rc -clock -resistance (\S+) -capacitance (\S+)} $rc_text -> wire_r wire_c]} {
    error "eco1_clock: no clock wire values in $rc_file"
}
set branch_r [expr {$wire_r * 1e3}]
set branch_c $wire_c
puts [format "eco1_clock: a new pin's branch costs %.3f ohm and %.3f fF per um" $branch_r [expr {$branch_c * 1e3}]]

# The extracted sections of the trees' nets, with names in place of the
# name map's numbers and couplings as capacitance to ground, which is how
# the timer counts them.
set in [open $::env(ECO_START_SPEF)]
set spef_text [read $in]
close $in
set spef_header [string range $spef_text 0 [expr {[string first "\n*NAME_MAP" $spef_text] - 1}]]
set map_first [string first "\n*NAME_MAP" $spef_text]
set map_last  [string first "\n*PORTS" $spef_text]
set spef_names {}
set spef_index {}
foreach {line index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} [string range $spef_text $map_first $map_last]] {
    dict set spef_names $index $name
    dict set spef_index $name $index
}
set section_start {}
foreach {whole index} [regexp -all -indices -line -inline {^\*D_NET \*(\d+) } $spef_text] {
    dict set section_start [string range $spef_text {*}$index] [lindex $whole 0]
}

proc spef_escape {name} {
    string map [list . "\\." "\$" "\\\$"] $name
}

proc spef_node {token} {
    if {[regexp {^\*(\d+)(:.*)?$} $token -> index rest]} {
        return "[dict get $::spef_names $index]$rest"
    }
    return $token
}

# NET's section as {total conn caps resistors}, or {} if the file has none
proc spef_section {net} {
    set name [spef_escape [$net getName]]
    if {![dict exists $::spef_index $name]} {
        return {}
    }
    set first [dict get $::section_start [dict get $::spef_index $name]]
    set last [string first "\n*END" $::spef_text $first]
    set part ""
    set conn {}
    set caps {}
    set resistors {}
    foreach line [split [string range $::spef_text $first $last] \n] {
        set fields [split [string trim $line]]
        switch -glob -- [lindex $fields 0] {
            "\\*D_NET" { set total [lindex $fields 2] }
            "\\*CONN"  { set part conn }
            "\\*CAP"   { set part caps }
            "\\*RES"   { set part resistors }
            "" { }
            default {
                switch -- $part {
                    conn {
                        lappend conn [lreplace $fields 1 1 [spef_node [lindex $fields 1]]]
                    }
                    caps {
                        lappend caps [list [spef_node [lindex $fields 1]] [lindex $fields end]]
                    }
                    resistors {
                        lappend resistors [list [spef_node [lindex $fields 1]] [spef_node [lindex $fields 2]] \
                            [lindex $fields 3]]
                    }
                }
            }
        }
    }
    list $total $conn $caps $resistors
}

set sections {}
set branches {}
set spef_file $build_dir/3_clock_branch.spef

# NET's extracted section with a branch for each new clock pin on it,
# read in place of what the timer held for it
proc apply_branches {net} {
    set name [$net getName]
    lassign [dict get $::sections $name] total conn caps resistors
    set pins [lmap item $conn {lindex $item 1}]
    set placed {}
    foreach iterm [$net getITerms] {
        set pin "[spef_escape [[$iterm getInst] getName]]:[[$iterm getMTerm] getName]"
        if {$pin in $pins} {
            lassign [$iterm getAvgXY] ok x y
            lappend placed [list $pin $x $y]
        }
    }
    set added 0.0
    foreach iterm [dict get $::branches $name] {
        set pin "[spef_escape [[$iterm getInst] getName]]:[[$iterm getMTerm] getName]"
        lassign [$iterm getAvgXY] ok x y
        set nearest {}
        foreach item $placed {
            lassign $item other px py
            set length [expr {double(abs($px - $x) + abs($py - $y)) / $::dbu}]
            if {![llength $nearest] || $length < [lindex $nearest 1]} {
                set nearest [list $other $length]
            }
        }
        lassign $nearest other length
        set wire [expr {$length * $::branch_c}]
        lappend conn [list *I $pin I *D [[[$iterm getInst] getMaster] getName]]
        lappend caps [list $pin [expr {$wire / 2}]] [list $other [expr {$wire / 2}]]
        lappend resistors [list $other $pin [expr {max(0.01, $length * $::branch_r)}]]
        set added [expr {$added + $wire}]
        lappend placed [list $pin $x $y]
    }
    set out [open $::spef_file w]
    puts $out $::spef_header
    puts $out ""
    puts $out "*D_NET [spef_escape $name] [expr {$total + $added}]"
    puts $out "*CONN"
    foreach item $conn {
        puts $out [join $item " "]
    }
    puts $out "*CAP"
    set count 0
    foreach item $caps {
        puts $out "[incr count] [join $item " "]"
    }
    puts $out "*RES"
    set count 0
    foreach item $resistors {
        puts $out "[incr count] [join $item " "]"
    }
    puts $out "*END"
    close $out
    read_spef $::spef_file
}

# every net estimated anew from the placement, then the extraction and
# the branches on top
proc refresh_parasitics {} {
    estimate_parasitics -placement
    read_spef $::env(ECO_START_SPEF)
    dict for {name pins} $::branches {
        if {[llength $pins]} {
            apply_branches [[ord::get_db_block] findNet $name]
        }
    }
}

estimates_from_extraction_rules $extraction_rules
refresh_parasitics

# ----------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------

proc pin_of {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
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

proc span {pins} {
    set slow [lmap pin $pins {get_property $pin arrival_max_rise}]
    set fast [lmap pin $pins {get_property $pin arrival_min_rise}]
    list [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
         [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]
}

proc clock_sinks {clock} {
    all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered
}

# Spans from the clock's pad pin without the variation derates, as the
# clock report reads them, but for the fast corner's earliest arrival
# where the report takes the latest (0.062 against 0.059 ns for clk_core
# in release 1.1). The derates are then set again as the functional
# constraints give them.
proc plain_spans {} {
    unset_timing_derate
    set spans {}
    foreach {clock port skew insertion} $::clock_targets {
        if {$clock ni $::eco_clocks} continue
        set pad [get_pins u_pad_$port/pad]
        set slow_entry [get_property $pad arrival_max_rise]
        set fast_entry [get_property $pad arrival_min_rise]
        lassign [span [clock_sinks $clock]] slow_low slow_high fast_low fast_high
        dict set spans $clock [list [expr {$slow_low - $slow_entry}] [expr {$slow_high - $slow_entry}] \
            [expr {$fast_low - $fast_entry}] [expr {$fast_high - $fast_entry}]]
    }
    set in [open $::func_sdc]
    foreach line [split [read $in] \n] {
        if {[string match "set_timing_derate *" $line]} {
            eval $line
        }
    }
    close $in
    return $spans
}

# each clock's window around the mean of its sinks at the start, and
# how far each sink then lies outside it
set windows {}
set sinks {}
set reference {}
set spans_before {}
set half [expr {$eco_window / 2.0}]
foreach clock $eco_clocks {
    set pins [clock_sinks $clock]
    set slow 0.0
    set fast 0.0
    foreach pin $pins {
        set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
        set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
    }
    set slow [expr {$slow / [llength $pins]}]
    set fast [expr {$fast / [llength $pins]}]
    set window [list [expr {$slow - $half}] [expr {$slow + $half}] [expr {$fast - $half}] [expr {$fast + $half}]]
    dict set windows $clock $window
    dict set sinks $clock $pins
    dict set reference $clock [excursions $pins $window]
    dict set spans_before $clock [span $pins]
    puts [format "eco1_clock: %-8s %d sinks, window %.3f to %.3f ns slow, %.3f to %.3f ns fast" \
        $clock [llength $pins] {*}$window]
}
set plain_before [plain_spans]

# The bounds of a new free register. A core register must arrive inside
# the window by the margin. A tuner tree's leaves lie up to 0.02 ns
# outside a window centred on its mean, and the receiver's new registers
# belong beside fs_in on its leaf, so a tuner register may arrive
# anywhere within its clock's span at the start, which it does not widen.
proc register_bounds {clock} {
    lassign [dict get $::windows $clock] slow_low slow_high fast_low fast_high
    set margin $::eco_inside
    set bounds [list [expr {$slow_low + $margin}] [expr {$slow_high - $margin}] \
        [expr {$fast_low + $margin}] [expr {$fast_high - $margin}]]
    if {$clock eq "clk_core"} {
        return $bounds
    }
    lassign $bounds slow_low slow_high fast_low fast_high
    lassign [dict get $::spans_before $clock] span_slow_low span_slow_high span_fast_low span_fast_high
    list [expr {min($slow_low, $span_slow_low)}] [expr {max($slow_high, $span_slow_high)}] \
         [expr {min($fast_low, $span_fast_low)}] [expr {max($fast_high, $span_fast_high)}]
}

# how far the arrivals of ITERMS lie inside BOUNDS at worst, negative
# when outside
proc inside {iterms bounds} {
    lassign $bounds slow_low slow_high fast_low fast_high
    lassign [arrival_range $iterms] slow_first slow_last fast_first fast_last
    expr {min($slow_first - $slow_low, $slow_high - $slow_last, $fast_first - $fast_low, $fast_high - $fast_last)}
}

# tree nets of each clock, through buffers only, and their extracted
# sections
set tree_nets {}
foreach clock $eco_clocks {
    set root [$block findNet [dict get $roots $clock]]
    set nets [lrange [lindex [clock_tree_below $root] 0] 1 end]
    dict set tree_nets $clock $nets
    foreach net $nets {
        set section [spef_section $net]
        if {[llength $section]} {
            dict set sections [$net getName] $section
            dict set branches [$net getName] {}
        }
    }
}
puts "eco1_clock: [dict size $sections] tree nets with extracted sections"

proc is_leaf {net} {
    foreach iterm [input_loads $net] {
        if {[is_buffer [$iterm getInst]]} {
            return 0
        }
    }
    return 1
}

# nets driven by buffers below ROOT, through gates too
proc buffered_nets {root} {
    set nets [list $root]
    set driven {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [input_loads [lindex $nets $index]] {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set net [[$inst findITerm X] getNet]
                lappend nets $net
                lappend driven $net
            } elseif {[is_gate $inst]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $driven
}

proc crowded_nets {} {
    set crowded {}
    foreach clock $::eco_clocks {
        foreach net [buffered_nets [[ord::get_db_block] findNet [dict get $::roots $clock]]] {
            set count [llength [input_loads $net]]
            if {$count > $::cts_cluster_size} {
                lappend crowded "[$net getName] ($count)"
            }
        }
    }
    return $crowded
}
set crowded_before [crowded_nets]
puts "eco1_clock: [llength $crowded_before] tree nets drive more than $cts_cluster_size loads at the start"

# ----------------------------------------------------------------------
# Trials
# ----------------------------------------------------------------------

# how much further outside its window any sink of CLOCK now lies than
# at the start, a new sink counted from when it was kept
proc growth {clock} {
    set now [excursions [dict get $::sinks $clock] [dict get $::windows $clock]]
    set worst 0.0
    foreach before [dict get $::reference $clock] after $now {
        set worst [expr {max($worst, $after - $before)}]
    }
    return $worst
}

proc keep_sinks {clock iterms} {
    set pins [lmap iterm $iterms {pin_of $iterm}]
    dict lappend ::sinks $clock {*}$pins
    dict set ::reference $clock [concat [dict get $::reference $clock] \
        [excursions $pins [dict get $::windows $clock]]]
}

proc attach {iterm net} {
    $iterm connect $net
    if {[dict exists $::branches [$net getName]]} {
        dict lappend ::branches [$net getName] $iterm
        apply_branches $net
    }
}

proc detach {iterm} {
    set net [$iterm getNet]
    $iterm disconnect
    if {[dict exists $::branches [$net getName]]} {
        dict set ::branches [$net getName] [lsearch -all -inline -not -exact [dict get $::branches [$net getName]] $iterm]
        apply_branches $net
    }
}

proc worst_slew {iterms} {
    set worst 0.0
    foreach iterm $iterms {
        set worst [expr {max($worst, [get_property [pin_of $iterm] slew_max_rise])}]
    }
    return $worst
}

# distance from INST to the nearest pin of NET, in um
proc reach {inst net} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest -1
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok px py
        set length [expr {double(abs($px - $x) + abs($py - $y)) / $::dbu}]
        if {$nearest < 0 || $length < $nearest} {
            set nearest $length
        }
    }
    return $nearest
}

# extracted tree nets of CLOCK within gate_reach of INST with room for a
# load, nearest first, leaf nets alone if LEAF
proc tree_candidates {clock inst leaf} {
    set candidates {}
    foreach net [dict get $::tree_nets $clock] {
        if {![dict exists $::sections [$net getName]]} continue
        if {$leaf && ![is_leaf $net]} continue
        set count [llength [input_loads $net]]
        if {!$count || $count >= $::cts_cluster_size} continue
        set length [reach $inst $net]
        if {$length <= $::gate_reach} {
            lappend candidates [list $net $length]
        }
    }
    lsort -real -index 1 $candidates
}

set placed_rows {}

# ----------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------

# A gate's registers arrive about the gate's and buffer's delay after its
# clock pin, so a first trial on the nearest net gives that delay, and
# each tree net in reach with room is ranked by the error that its
# loads' mean arrival predicts. The best predicted are tried in full, and
# of those that move no other pin further out and keep the slews, the
# one that leaves the registers least outside the window is kept, the
# nearer one of two within 1 ps.
#
# The tree's levels lie about 0.15 ns apart, and a gate's own delay
# follows where its registers stand, so the fixed sg13g2_buf_8 can leave
# a branch between two levels. Only then are the other sizes of the
# buffer tried, as the clock ECO does for the old gates, and the size
# taken is reported.
set clock  clk_core
set window [dict get $windows $clock]

# the core clock's window with its early edges eco_guard later, for the
# registers of a new gate
proc gate_window {} {
    lassign [dict get $::windows clk_core] slow_low slow_high fast_low fast_high
    list [expr {$slow_low + $::eco_guard}] $slow_high [expr {$fast_low + $::eco_guard}] $fast_high
}

# Trials of GATE on the best predicted nets with its buffer as SIZES;
# returns {error net length size} of the best one kept, or {}.
proc gate_trials {gate buffer registers ranked sizes} {
    set name [$gate getName]
    set input [$gate findITerm CLK]
    set clock clk_core
    set window [gate_window]
    set best {}
    $buffer setDoNotTouch 0
    foreach size $sizes {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        foreach item [lrange $ranked 0 [expr {$::eco_trials - 1}]] {
            lassign $item predicted net length
            attach $input $net
            set range [arrival_range $registers]
            set error [branch_error $range {0 0} $window]
            set grown [growth $clock]
            set slew [worst_slew [concat $registers [list [$buffer findITerm A]]]]
            detach $input
            puts [format "eco1_clock: %-44s trial %s on %-32s %5.1f um, %.3f to %.3f ns slow, %.3f to %.3f ns fast, %.3f ns out (%.3f predicted), others %.3f ns further, %.0f ps slew" \
                $name $size [$net getName] $length {*}$range $error $predicted $grown [expr {$slew * 1e3}]]
            if {$grown > $::eco_tolerance || $slew > $::eco_slew} continue

            # Among nets that bring the registers as near, the one that
            # keeps them furthest inside the window wins: the estimates
            # of a new branch read up to 0.03 ns late against extraction
            # (run P4, where gate B's registers on the shortest such net
            # lay 0.029 ns before the window once routed).
            set margin [inside $registers $window]
            if {![llength $best] || $error < [lindex $best 0] - 0.001 ||
                ($error < [lindex $best 0] + 0.001 && $margin > [lindex $best 4])} {
                set best [list $error $net $length $size $margin]
            }
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster $::gate_buffer]
    $buffer setDoNotTouch 1
    return $best
}

# The trials of one position of GATE: the tree nets in reach ranked by
# prediction, tried with the fixed buffer and, if that leaves the
# registers outside, with the other sizes. Returns {error net length
# size}, or {} if every net moves other pins out.
proc gate_choice {gate buffer registers} {
    set name [$gate getName]
    set input [$gate findITerm CLK]
    set window [gate_window]
    set candidates [tree_candidates clk_core $gate 0]
    if {![llength $candidates]} {
        return {}
    }
    attach $input [lindex $candidates 0 0]
    lassign [corner_arrivals $input] clock_slow clock_fast
    lassign [mean_arrivals $registers] mean_slow mean_fast
    set range [arrival_range $registers]
    detach $input
    puts [format "eco1_clock: %s and its buffer take %.3f ns slow, %.3f ns fast to its registers" \
        $name [expr {$mean_slow - $clock_slow}] [expr {$mean_fast - $clock_fast}]]

    set ranked {}
    foreach item $candidates {
        lassign $item net length
        lassign [mean_arrivals [input_loads $net]] slow fast
        set shift [list [expr {$slow - $clock_slow}] [expr {$fast - $clock_fast}]]
        lappend ranked [list [branch_error $range $shift $window] $net $length]
    }
    set ranked [lsort -real -index 0 $ranked]

    set best [gate_trials $gate $buffer $registers $ranked [list $::gate_buffer]]
    if {![llength $best] || [lindex $best 0] > $::eco_tolerance} {
        set others [lsearch -all -inline -not -exact $::eco_buffers $::gate_buffer]
        set sized [gate_trials $gate $buffer $registers $ranked $others]
        if {[llength $sized] && (![llength $best] || [lindex $sized 0] < [lindex $best 0] - 0.001)} {
            set best $sized
        }
    }
    return $best
}

# GATE placed OFFSET um from its buffer, towards where the earlier stage
# placed it, and legalized
proc place_gate {gate buffer offset} {
    lassign [$buffer getLocation] x y
    lassign [dict get $::gate_moves [$gate getName]] first_x first_y
    set width [[$gate getMaster] getWidth]
    set x [expr {$x - $width}]
    set span [expr {double(abs($first_x - $x) + abs($first_y - $y))}]
    set share [expr {$span > 0 ? min(1.0, $offset * $::dbu / $span) : 0.0}]
    $gate setLocation [expr {round($x + $share * ($first_x - $x))}] [expr {round($y + $share * ($first_y - $y))}]
    $gate setPlacementStatus PLACED
    place_cells [list $gate]
    refresh_parasitics
}

# A gate's delay also follows its own output wire, so a gate whose
# registers no net and size bring into the window tries a few places
# further from its buffer, on the way back to where the earlier stage
# put it, and keeps the first that does, or else the best.
set gate_offsets {0 20 40 60}
set gate_sizes {}
foreach gate $new_gates {
    set name [$gate getName]
    set input [$gate findITerm CLK]
    set registers [lmap inst [dict get $gate_registers $name] {$inst findITerm CLK}]
    set buffer [[lindex [input_loads [[$gate findITerm GCLK] getNet]] 0] getInst]

    # in the window with the fixed buffer first, then in the window with
    # another size, then least outside
    set chosen {}
    set last 0
    foreach offset $gate_offsets {
        if {$offset > 0} {
            place_gate $gate $buffer $offset
        }
        set last $offset
        set best [gate_choice $gate $buffer $registers]
        if {![llength $best]} continue
        lassign $best error net length size
        puts [format "eco1_clock: %s %.1f um from its buffer: %s on %s, %.3f ns out" \
            $name [distance $gate $buffer] $size [$net getName] $error]
        set fits [expr {$error <= $eco_tolerance}]
        set score [expr {$fits ? ($size eq $gate_buffer ? 0.0 : 1.0) : 2.0 + $error}]
        if {![llength $chosen] || $score < [lindex $chosen 0]} {
            set chosen [list $score $offset $best]
        }
        if {$score == 0.0} break
    }
    if {![llength $chosen]} {
        error "eco1_clock: no tree net takes $name without moving other clock pins further out"
    }
    lassign $chosen score offset best
    if {$offset != $last} {
        place_gate $gate $buffer $offset
        set best [gate_choice $gate $buffer $registers]
        if {![llength $best]} {
            error "eco1_clock: $name finds no tree net again at $offset um from its buffer"
        }
    }
    lassign $best error net length size
    if {$error > $eco_tolerance} {
        error [format "eco1_clock: %s leaves its registers %.3f ns outside the window on its best net %s" \
            $name $error [$net getName]]
    }
    $buffer setDoNotTouch 0
    $buffer swapMaster [$db findMaster $size]
    $buffer setDoNotTouch 1
    attach $input $net
    keep_sinks $clock $registers
    dict set gate_sizes $name $size
    if {$size ne $gate_buffer} {
        puts "eco1_clock: [$buffer getName] is a $size, since no tree net in reach brings the registers of $name into the window behind a $gate_buffer"
    }
    puts [format "eco1_clock: %-44s on %s, %.1f um from its %s, %d registers at %.3f to %.3f ns slow, %.3f to %.3f ns fast" \
        $name [$net getName] [distance $gate $buffer] $size [llength $registers] {*}[arrival_range $registers]]
    lappend placed_rows [list $name gate $clock [$net getName] $length $registers [$buffer getName] $size]
}

# ----------------------------------------------------------------------
# Free registers on the trees' leaves
# ----------------------------------------------------------------------

# each on the nearest leaf net of its clock's tree that has room, keeps
# it inside its bounds and moves no other pin further out
set unplaced {}
foreach flop $free_flops {
    set name [$flop getName]
    set clock [lindex [dict get $pin_clock $name] 0]
    set bounds [register_bounds $clock]
    set input [$flop findITerm CLK]
    set kept 0
    foreach item [tree_candidates $clock $flop 1] {
        lassign $item net length
        attach $input $net
        set margin [inside [list $input] $bounds]
        set grown [growth $clock]
        set slew [worst_slew [list $input]]
        lassign [corner_arrivals $input] slow fast
        if {$margin >= 0.0 && $grown <= $eco_tolerance && $slew <= $eco_slew} {
            keep_sinks $clock [list $input]
            puts [format "eco1_clock: %-44s on %s, %.1f um, %.3f ns slow, %.3f ns fast, %.3f ns inside, others %.3f ns further" \
                $name [$net getName] $length $slow $fast $margin $grown]
            lappend placed_rows [list $name flop $clock [$net getName] $length [list $input] - -]
            set kept 1
            break
        }
        puts [format "eco1_clock: %-44s not on %s, %.1f um, %.3f ns slow, %.3f ns fast, %.3f ns inside, others %.3f ns further, %.0f ps slew" \
            $name [$net getName] $length $slow $fast $margin $grown [expr {$slew * 1e3}]]
        detach $input
    }
    if {!$kept} {
        lappend unplaced $flop
    }
}

# ----------------------------------------------------------------------
# New leaves
# ----------------------------------------------------------------------

# the registers left over, in groups of one clock within leaf_span of
# the group's first, at most cts_cluster_size to a group
set groups {}
while {[llength $unplaced]} {
    set first [lindex $unplaced 0]
    set clock [lindex [dict get $pin_clock [$first getName]] 0]
    set members [list $first]
    set rest {}
    foreach flop [lrange $unplaced 1 end] {
        if {[lindex [dict get $pin_clock [$flop getName]] 0] eq $clock && [llength $members] < $cts_cluster_size &&
            [distance $first $flop] <= $leaf_span} {
            lappend members $flop
        } else {
            lappend rest $flop
        }
    }
    lappend groups [list $clock $members]
    set unplaced $rest
}

set leaf_buffers {}
set index 0
foreach group $groups {
    lassign $group clock members
    while {[$block findInst eco1_clkbuf_$index] ne "NULL"} {
        incr index
    }
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $cts_buffers 0]] eco1_clkbuf_$index]
    set net [odb::dbNet_create $block eco1_clknet_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach flop $members {
        [$flop findITerm CLK] connect $net
    }
    centre_on $buffer $members
    lappend leaf_buffers [list $buffer $clock $members]
    puts "eco1_clock: [$buffer getName] is a new $clock leaf for [llength $members] registers: [join [lmap flop $members {$flop getName}] { }]"
}
if {[llength $leaf_buffers]} {
    place_cells [lmap item $leaf_buffers {lindex $item 0}]
    refresh_parasitics
}

# Each new leaf buffer tries the tree nets in reach with room and each
# size of the tree's buffers, and keeps the one that brings its
# registers furthest inside their bounds without moving another pin out.
foreach item $leaf_buffers {
    lassign $item buffer clock members
    set name [$buffer getName]
    set input [$buffer findITerm A]
    set registers [lmap flop $members {$flop findITerm CLK}]
    set bounds [register_bounds $clock]
    set best {}
    foreach candidate [lrange [tree_candidates $clock $buffer 0] 0 [expr {$eco_trials - 1}]] {
        lassign $candidate net length
        attach $input $net
        foreach size $cts_buffers {
            $buffer swapMaster [$db findMaster $size]
            set margin [inside $registers $bounds]
            set grown [growth $clock]
            set slew [worst_slew $registers]
            puts [format "eco1_clock: %-44s trial %s on %-32s %5.1f um, %.3f to %.3f ns slow, %.3f to %.3f ns fast, %.3f ns inside, others %.3f ns further, %.0f ps slew" \
                $name $size [$net getName] $length {*}[arrival_range $registers] $margin $grown [expr {$slew * 1e3}]]
            if {$margin < 0.0 || $grown > $eco_tolerance || $slew > $eco_slew} continue
            if {![llength $best] || $margin > [lindex $best 0]} {
                set best [list $margin $net $size $length]
            }
        }
        detach $input
    }
    if {![llength $best]} {
        error "eco1_clock: $name finds no tree net and size that keep its registers inside their bounds"
    }
    lassign $best margin net size length
    $buffer swapMaster [$db findMaster $size]
    attach $input $net
    keep_sinks $clock $registers
    puts [format "eco1_clock: %-44s %s on %s, %d registers at %.3f to %.3f ns slow, %.3f to %.3f ns fast" \
        $name $size [$net getName] [llength $registers] {*}[arrival_range $registers]]
    lappend placed_rows [list $name leaf $clock [$net getName] $length $registers $name $size]
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# A buffer that took a larger size after it was placed may overlap its
# neighbours, so every new clock cell is legalized once more, all other
# cells held, and every measure is taken again on parasitics estimated
# anew.
place_cells [concat $new_gates $new_buffers [lmap item $leaf_buffers {lindex $item 0}]]
refresh_parasitics

set faults {}
set added_cells [concat $new_flops $new_gates $new_buffers [lmap item $leaf_buffers {lindex $item 0}]]
foreach inst $added_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach inst [concat $new_flops $new_gates] {
    set clocks [pin_clocks [$inst findITerm CLK]]
    if {[llength $clocks] != 1} {
        lappend faults "[$inst getName]/CLK is clocked by {$clocks}"
    }
}
foreach net [crowded_nets] {
    lappend faults "tree net $net drives more than $cts_cluster_size loads"
}
foreach row $placed_rows {
    lassign $row name kind clock net length registers
    if {$kind eq "gate"} {
        set error [branch_error [arrival_range $registers] {0 0} [dict get $windows $clock]]
        if {$error > $eco_tolerance} {
            lappend faults [format "the registers of %s lie %.3f ns outside the window" $name $error]
        }
    } else {
        set margin [inside $registers [register_bounds $clock]]
        if {$margin < 0.0} {
            lappend faults [format "the registers on %s lie %.3f ns outside their bounds" $name [expr {-$margin}]]
        }
    }
}
foreach clock $eco_clocks {
    set grown [growth $clock]
    if {$grown > $eco_tolerance} {
        lappend faults [format "a %s pin lies %.3f ns further outside the window than at the start" $clock $grown]
    }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

# Each new clock cell with the tree net that it hangs on, the distance
# from it to that net's nearest pin when chosen, its buffer, and the
# arrival of its registers, with the derates, as the window is measured.
set report $build_dir/3_clock.rpt
set out [open $report w]
puts $out [format "%-48s %-5s %-8s %-28s %8s %-13s %4s %15s %15s" \
    cell kind clock tree_net reach_um buffer regs slow_ns fast_ns]
foreach row $placed_rows {
    lassign $row name kind clock net length registers buffer size
    lassign [arrival_range $registers] slow_low slow_high fast_low fast_high
    set line [format "%-48s %-5s %-8s %-28s %8.1f %-13s %4d %7.3f-%-7.3f %7.3f-%-7.3f" \
        $name $kind $clock $net $length $size [llength $registers] $slow_low $slow_high $fast_low $fast_high]
    puts $out $line
    puts "eco1_clock: cell $line"
}
puts $out ""

# Each clock's span before and after, with the derates as the window
# is measured, and plain, from the clock's pad pin without the derates,
# as the clock report holds it to the skew target.
set plain_after [plain_spans]
puts $out [format "%-8s %-6s %-7s %15s %7s %15s %7s" clock corner measure before_ns span after_ns span]
foreach clock $eco_clocks {
    set spans_after [span [clock_sinks $clock]]
    foreach {measure before after} [list derated [dict get $spans_before $clock] $spans_after \
                                         plain [dict get $plain_before $clock] [dict get $plain_after $clock]] {
        foreach {corner index} {slow 0 fast 2} {
            lassign [lrange $before $index [expr {$index + 1}]] low_before high_before
            lassign [lrange $after $index [expr {$index + 1}]] low_after high_after
            set line [format "%-8s %-6s %-7s %7.3f-%-7.3f %7.3f %7.3f-%-7.3f %7.3f" $clock $corner $measure \
                $low_before $high_before [expr {$high_before - $low_before}] \
                $low_after $high_after [expr {$high_after - $low_after}]]
            puts $out $line
            puts "eco1_clock: span $line"
        }
    }
}
close $out
puts "eco1_clock: [llength $new_gates] gates with their buffers, [llength $free_flops] free registers, [llength $leaf_buffers] new leaves"

file delete $spef_file
report_stage_timing $report

foreach fault $faults {
    puts "eco1_clock: FAIL $fault"
}
if {[llength $faults]} {
    exit 1
}

stage_checks 3_clock

save_stage 3_clock
