# ----------------------------------------------------------------------
# check_floorplan.tcl  :  layout against floorplan and scan targets
# ----------------------------------------------------------------------
# CHECK_STAGE is "floorplan" (utilization and core shape of the floorplan
# checkpoint) or "placed" (pads, macros, keep-outs, chains and layers of
# the placed checkpoint). CHECK_CASE names a script that edits the design
# first, a known bad input from tests/cases/. Exits 1 if a check fails.

source flow/settings.tcl

set failures 0
proc verdict {name ok detail} {
    global failures
    puts [format "check_floorplan: %-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

proc to_um {value} {
    expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# boxes as {x0 y0 x1 y1}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}
}

set stage $::env(CHECK_STAGE)
if {$stage eq "floorplan"} {
    read_db $build_dir/1_floorplan.odb
} elseif {$stage eq "placed"} {
    read_db $build_dir/8_detail_place.odb
} else {
    error "check_floorplan: CHECK_STAGE is floorplan or placed, not $stage"
}
set block [ord::get_db_block]
set core  [$block getCoreArea]

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "check_floorplan: case $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

if {$stage eq "floorplan"} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isCore]} {
            set used [expr {$used + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        }
    }
    set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
    set utilization [expr {100.0 * $used / $core_area}]
    verdict utilization [expr {abs($utilization - 100.0 * $core_utilization) <= 1.0}] \
        [format "%.1f%% of %.0f um2, target %.0f%% within 1 point" \
            $utilization $core_area [expr {100.0 * $core_utilization}]]

    set side_x [to_um [$core dx]]
    set side_y [to_um [$core dy]]
    verdict square_core [expr {abs($side_x - $side_y) < $row_height}] \
        [format "core %.2f x %.2f um" $side_x $side_y]

    exit [expr {$failures > 0}]
}

# ----------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------

# every pad on its side, in the planned order, between core and die edge
set pad_faults {}
foreach {side order} $pad_sides {
    set last -1
    foreach entry $order {
        if {$entry in {VDD VSS IOVDD IOVSS}} continue
        set inst [$block findInst u_pad_$entry]
        if {$inst eq "NULL"} {
            lappend pad_faults "u_pad_$entry missing"
            continue
        }
        set box [$inst getBBox]
        switch $side {
            west  { set inside [expr {[$box xMax] <= [$core xMin]}]; set along [$box yMin] }
            east  { set inside [expr {[$box xMin] >= [$core xMax]}]; set along [$box yMin] }
            south { set inside [expr {[$box yMax] <= [$core yMin]}]; set along [$box xMin] }
            north { set inside [expr {[$box yMin] >= [$core yMax]}]; set along [$box xMin] }
        }
        if {!$inside} {
            lappend pad_faults "u_pad_$entry not on the $side side"
        } elseif {$along <= $last} {
            lappend pad_faults "u_pad_$entry out of order on the $side side"
        }
        set last $along
    }
}
set pad_count 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        incr pad_count
    }
}
verdict pad_sides [expr {![llength $pad_faults] && $pad_count == 56}] \
    "$pad_count pads[expr {[llength $pad_faults] ? ": [join $pad_faults {, }]" : ""}]"

# ----------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------

set macro_faults {}
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend srams $inst
    set planned ""
    foreach {name region orient} $macro_plan {
        if {[string match *$name.* [$inst getName]]} {
            set planned $orient
        }
    }
    set actual [$inst getOrient]
    if {$actual ni {R0 MX MY R180} || $actual ne $planned} {
        lappend macro_faults "[$inst getName] $actual, planned $planned"
    }
}
verdict macro_orient [expr {![llength $macro_faults] && [llength $srams] == 7}] \
    "[llength $srams] SRAMs[expr {[llength $macro_faults] ? ": [join $macro_faults {, }]" : ""}]"

# no standard cell inside the pinless-side halo of an SRAM
set halo [expr {round($halo_pinless * [[ord::get_db_tech] getDbUnitsPerMicron]) - 1}]
set intruders {}
foreach sram $srams {
    set box [$sram getBBox]
    set pins_north [expr {[$sram getOrient] in {MX R180}}]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set zones [list [list [expr {$x0 - $halo}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + $halo}] $y1]]
    if {$pins_north} {
        lappend zones [list $x0 [expr {$y0 - $halo}] $x1 $y0]
    } else {
        lappend zones [list $x0 $y1 $x1 [expr {$y1 + $halo}]]
    }
    dict set keep_outs $sram $zones
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set box [$inst getBBox]
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict for {sram zones} $keep_outs {
        foreach zone $zones {
            if {[overlap $box $zone]} {
                lappend intruders "[$inst getName] by [$sram getName]"
            }
        }
    }
}
verdict keep_outs [expr {![llength $intruders]}] \
    "[llength $intruders] cells within $halo_pinless um of a pinless SRAM side[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# follow each chain from its scan_in pad along scan data pins and lockup
# latches to its scan_out pad
set scan_masters [dict values $scan_twins]

# the pins that a net reaches through buffers and inverter pairs that
# repair added, each with its count of inversions
proc loads_of {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set input [expr {[[$iterm getMTerm] getName] eq "A"}]
        if {$input && [string match sg13g2_buf_* $master]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[loads_of $out $inverted]
            }
        } elseif {$input && [string match sg13g2_inv_* $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[loads_of $out [expr {!$inverted}]]
            }
        } elseif {!$inverted} {
            lappend found $iterm
        }
    }
    return $found
}

# a level that gates its scan outputs has an AND gate with test_mode
# between a chain's end and its pad
set test_mode_net [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]

set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set pad [$block findInst u_pad_scan_in_$chain]
    set out_pad [$block findInst u_pad_scan_out_$chain]
    if {$pad eq "NULL" || $out_pad eq "NULL"} {
        lappend chain_faults "chain $chain has no pads"
        lappend lengths 0
        continue
    }
    set net [[$pad findITerm p2c] getNet]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= 100000} {
        set next NULL
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$inst eq $out_pad && $pin eq "c2p"} {
                set ended 1
            } elseif {$pin eq "SCD" && $master in $scan_masters} {
                set next [[$inst findITerm Q] getNet]
                incr length
            } elseif {$pin eq "D" && $master eq $lockup_master} {
                set next [[$inst findITerm Q] getNet]
            } elseif {[info exists scan_out_gate] && $pin eq "A" && $master eq $scan_out_gate
                      && [[$inst findITerm B] getNet] eq $test_mode_net} {
                set next [[$inst findITerm X] getNet]
            }
        }
        if {$ended} break
        set net $next
    }
    if {!$ended} {
        lappend chain_faults "chain $chain does not reach u_pad_scan_out_$chain"
    }
    lappend lengths $length
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set balanced [expr {$shortest > 0 && $longest <= 1.1 * $shortest}]
verdict scan_chains [expr {![llength $chain_faults] && $balanced && [llength $lengths] == 4}] \
    "lengths [join $lengths {, }][expr {[llength $chain_faults] ? ": [join $chain_faults {, }]" : ""}]"

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

# signals from Metal2 up to the limits' top layer
set limits [open signoff/doris.limits.toml]
set top_layer ""
set section ""
while {[gets $limits line] >= 0} {
    if {[regexp {^\s*\[(.*)\]\s*$} $line -> section]} continue
    if {$section eq "routing" && [regexp {^\s*top_layer\s*=\s*"([^"]+)"} $line -> layer]} {
        set top_layer $layer
    }
}
close $limits
lassign [split $signal_layers -] bottom top
verdict routing_layers [expr {$bottom eq "Metal2" && $top ne "" && $top eq $top_layer}] \
    "signals $signal_layers, limit top layer [expr {$top_layer eq "" ? "not found" : $top_layer}]"

exit [expr {$failures > 0}]
