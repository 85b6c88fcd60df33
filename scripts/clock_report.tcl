# ----------------------------------------------------------------------
# clock_report.tcl  :  skew and insertion delay of each clock
# ----------------------------------------------------------------------
# CLOCK_STAGE names a checkpoint of flow/ (default 14_final, read with its
# extracted parasitics), CLOCK_CORNER is slow or fast. Skew and insertion
# are read without the variation derates, so that they describe the tree
# as built, and insertion counts from the clock's pad pin, behind the
# board's driver. Each clock gate is listed under its clock with its
# clock-pin arrival, output slew and the arrivals and slew of the
# registers behind it. CLOCK_TARGET_SCALE multiplies every target
# (default 1).
# Exits 1 on a missed target, a clock without sinks or a target that names
# no clock.

source flow/settings.tcl

set stage  [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "14_final"}]
set corner $::env(CLOCK_CORNER)
set scale  [expr {[info exists ::env(CLOCK_TARGET_SCALE)] ? $::env(CLOCK_TARGET_SCALE) : 1.0}]

switch -- $corner {
    slow    { set libs $slow_libs }
    fast    { set libs $fast_libs }
    default { error "clock_report: CLOCK_CORNER is slow or fast, not $corner" }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_layer_parasitics

# the final checkpoint of the flow (14_final) or of an ECO (FINAL_STAGE)
# is read with its extraction
set step [scan $stage %d]
set final_stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "14_final"}]
if {$step >= 14 || $stage eq $final_stage} {
    read_spef $build_dir/final/$design.spef
    set parasitics extracted
} elseif {$step >= 11} {
    estimate_parasitics -global_routing
    set parasitics "global route"
} else {
    estimate_parasitics -placement
    set parasitics placement
}

# the tree as built, without on-chip variation
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay

puts "clock_report: $stage, $corner corner, $parasitics parasitics, targets x $scale"

# ----------------------------------------------------------------------
# Latency of each sink
# ----------------------------------------------------------------------

# Every register and SRAM of the kit takes the rising edge at its clock
# pin. A pin behind an odd number of inversions gets that edge from the
# clock's falling edge, and its fall arrival then comes before its rise.
proc sink_latency {pin rise_edge fall_edge} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$rise > $fall} {
        return [expr {$rise - $fall_edge}]
    }
    return [expr {$rise - $rise_edge}]
}

set report $build_dir/clock_report_${stage}_$corner.rpt
set out [open $report w]
puts $out [format "%-10s %6s %9s %9s %9s %9s %9s %9s" \
    clock sinks min_ns mean_ns max_ns skew_ns skew_max ins_max]

set failures 0
proc verdict {ok line} {
    global failures
    puts "clock_report: [expr {$ok ? "PASS" : "FAIL"}] $line"
    if {!$ok} {
        incr failures
    }
}

set measured {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -clock $clock -clock_pins -edge_triggered]
    if {![llength $pins]} continue

    lassign [$clock waveform] rise_edge fall_edge
    set rise_edge [expr {$rise_edge * 1e9}]
    set fall_edge [expr {$fall_edge * 1e9}]

    set latencies {}
    set first ""
    set last  ""
    foreach pin $pins {
        set latency [sink_latency $pin $rise_edge $fall_edge]
        lappend latencies $latency
        if {$first eq "" || $latency < [lindex $first 0]} {
            set first [list $latency [get_full_name $pin]]
        }
        if {$last eq "" || $latency > [lindex $last 0]} {
            set last [list $latency [get_full_name $pin]]
        }
    }
    set low  [lindex $first 0]
    set high [lindex $last 0]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    dict set measured $name [list [llength $pins] $low $mean $high [expr {$high - $low}] \
        [lindex $first 1] [lindex $last 1]]
}

# ----------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------

# register and SRAM clock pins behind a gate, through the buffers and
# inverters of its branch
proc gate_sinks {gate} {
    set nets [list [[$gate findITerm GCLK] getNet]]
    set sinks {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                lappend nets [[$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]] getNet]
            } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

# each gate's clock arrival, output slew and branch, by clock
set gate_rows {}
foreach gate [[ord::get_db_block] getInsts] {
    if {[[$gate getMaster] getName] ne $gate_master} continue
    set name [$gate getName]
    set clock_pin [get_pins $name/CLK]
    set clocks [get_property $clock_pin clocks]
    if {![llength $clocks]} continue
    set clock [lindex $clocks 0]
    lassign [$clock waveform] rise_edge fall_edge
    set rise_edge [expr {$rise_edge * 1e9}]
    set fall_edge [expr {$fall_edge * 1e9}]

    set latencies {}
    set sink_slew 0.0
    foreach pin [gate_sinks $gate] {
        lappend latencies [sink_latency $pin $rise_edge $fall_edge]
        set sink_slew [expr {max($sink_slew, [get_property $pin slew_max_rise])}]
    }
    set branch {}
    if {[llength $latencies]} {
        set branch [list [tcl::mathfunc::min {*}$latencies] \
            [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
            [tcl::mathfunc::max {*}$latencies] $sink_slew]
    }
    dict lappend gate_rows [get_name $clock] [list $name [llength $latencies] \
        [expr {[get_property $clock_pin arrival_max_rise] - $rise_edge}] \
        [get_property [get_pins $name/GCLK] slew_max_rise] $branch]
}

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

# skew at every corner; insertion delay, from the clock's pad pin to its
# latest sink, at the slow corner
foreach {name port skew_target insertion_target} $clock_targets {
    if {![dict exists $measured $name]} {
        verdict 0 "$name: no clock of that name with sinks"
        continue
    }
    set pad_pin [get_pins -quiet u_pad_$port/pad]
    if {![llength $pad_pin]} {
        verdict 0 "$name: no pad u_pad_$port"
        continue
    }
    set entry [get_property $pad_pin arrival_max_rise]
    lassign [dict get $measured $name] sinks low mean high skew early late
    set low  [expr {$low - $entry}]
    set mean [expr {$mean - $entry}]
    set high [expr {$high - $entry}]
    set skew_limit [expr {$skew_target * $scale}]
    set insertion_limit [expr {$insertion_target * $scale}]
    puts $out [format "%-10s %6d %9.3f %9.3f %9.3f %9.3f %9.3f %9s" $name $sinks $low $mean $high $skew \
        $skew_limit [expr {$corner eq "slow" ? [format %.3f $insertion_limit] : "-"}]]
    puts $out "           earliest $early"
    puts $out "           latest   $late"

    # gates of this clock, arrivals from the pad pin, slews in ps
    if {[dict exists $gate_rows $name]} {
        set rows [dict get $gate_rows $name]
        puts $out [format "           %-44s %5s %8s %9s %8s %8s %8s %9s %9s" \
            gate sinks clk_ns gclk_ps min_ns mean_ns max_ns offset_ns sink_ps]
        set offsets {}
        set gate_slew 0.0
        set lines {}
        foreach row $rows {
            lassign $row gate count arrival slew branch
            set gate_slew [expr {max($gate_slew, $slew)}]
            set line [format "           %-44s %5d %8.3f %9.1f" $gate $count [expr {$arrival - $entry}] [expr {$slew * 1e3}]]
            set offset -1e9
            if {[llength $branch]} {
                lassign $branch first average latest sink_slew
                set offset [expr {$average - $entry - $mean}]
                lappend offsets $offset
                append line [format " %8.3f %8.3f %8.3f %+9.3f %9.1f" [expr {$first - $entry}] \
                    [expr {$average - $entry}] [expr {$latest - $entry}] $offset [expr {$sink_slew * 1e3}]]
            } else {
                append line [format " %8s %8s %8s %9s %9s" - - - - -]
            }
            lappend lines [list $offset $line]
        }
        foreach item [lsort -real -index 0 $lines] {
            puts $out [lindex $item 1]
        }
        if {[llength $offsets]} {
            puts [format "clock_report: %-9s %d gates, branch means %+.3f to %+.3f ns from the clock's mean, gate output slew up to %.0f ps" \
                $name [llength $rows] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [expr {$gate_slew * 1e3}]]
        } else {
            puts [format "clock_report: %-9s %d gates, none before a register, gate output slew up to %.0f ps" \
                $name [llength $rows] [expr {$gate_slew * 1e3}]]
        }
    }

    verdict [expr {$skew <= $skew_limit}] [format "%-9s skew      %6.3f ns, target %.3f (%d sinks, %.3f to %.3f ns)" \
        $name $skew $skew_limit $sinks $low $high]
    if {$corner eq "slow"} {
        verdict [expr {$high <= $insertion_limit}] [format "%-9s insertion %6.3f ns, target %.3f (mean %.3f ns)" \
            $name $high $insertion_limit $mean]
    }
    dict unset measured $name
}
foreach name [dict keys $measured] {
    verdict 0 "$name: a clock with sinks and no target"
}
close $out

puts "clock_report: $failures targets missed"
exit [expr {$failures > 0}]
