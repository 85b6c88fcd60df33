# ----------------------------------------------------------------------
# place.tcl  :  timing-driven global placement and design repair
# ----------------------------------------------------------------------

source flow/settings.tcl
load_stage 5_pdn

set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# Port registers beside their pads
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

# the register behind an output pad, through buffers
proc pad_register {port} {
    global block
    set pad [$block findInst u_pad_$port]
    if {$pad eq "NULL"} {
        error "place: no pad u_pad_$port"
    }
    set net [[$pad findITerm c2p] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        if {[[$driver getMaster] isSequential]} {
            return $driver
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "place: no register drives u_pad_$port"
}

# the pad's side of the core, from the pad's centre
proc pad_side {pad} {
    global core
    set box [$pad getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= [$core yMax]} { return north }
    if {$y <= [$core yMin]} { return south }
    if {$x >= [$core xMax]} { return east }
    return west
}

# one strip for each side, along the core edge that its pads face, from
# the first pad's centre to the last, widened by the reach at both ends
set reach [expr {round($pad_strip_reach * $dbu)}]
set depth [expr {round($pad_strip_depth * $dbu)}]
set sides {}
foreach port $pad_register_ports {
    set pad [$block findInst u_pad_$port]
    if {$pad eq "NULL"} {
        error "place: no pad u_pad_$port"
    }
    dict lappend sides [pad_side $pad] $port
}

dict for {side ports} $sides {
    set xs {}
    set ys {}
    foreach port $ports {
        set box [[$block findInst u_pad_$port] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x0 [expr {max([$core xMin], [tcl::mathfunc::min {*}$xs] - $reach)}]
    set x1 [expr {min([$core xMax], [tcl::mathfunc::max {*}$xs] + $reach)}]
    set y0 [expr {max([$core yMin], [tcl::mathfunc::min {*}$ys] - $reach)}]
    set y1 [expr {min([$core yMax], [tcl::mathfunc::max {*}$ys] + $reach)}]
    switch $side {
        north { set y0 [expr {[$core yMax] - $depth}] }
        south { set y1 [expr {[$core yMin] + $depth}] }
        east  { set x0 [expr {[$core xMax] - $depth}] }
        west  { set x1 [expr {[$core xMin] + $depth}] }
    }

    set region [odb::dbRegion_create $block pad_strip_$side]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region pad_strip_$side]
    foreach port $ports {
        $group addInst [pad_register $port]
    }
    puts [format "place: %d registers of %s in (%.1f %.1f) to (%.1f %.1f)" [llength $ports] [join $ports {, }] \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------
# Shared tie cells at the SRAMs
# ----------------------------------------------------------------------

# Repair gives every tied SRAM pin (test and delay inputs) a tie cell of
# its own. Up to the fanout limit of neighbouring pins of one SRAM share
# one tie cell instead, and the shared nets are held whole, or later
# repair would split them again.
set ties_per_sram {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [list $tie_high_master $tie_low_master]} continue
    set output [$inst findITerm [expr {$master eq $tie_high_master ? "L_HI" : "L_LO"}]]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
    set macro [[[lindex $loads 0] getInst] getName]
    dict lappend ties_per_sram "$macro $master" [list $inst [lindex [$inst getLocation] 0] $net]
}

set removed_ties 0
dict for {key ties} $ties_per_sram {
    set ties [lsort -integer -index 1 $ties]
    for {set first 0} {$first < [llength $ties]} {incr first $tie_share} {
        set group [lrange $ties $first [expr {$first + $tie_share - 1}]]
        lassign [lindex $group [expr {[llength $group] / 2}]] kept _ shared
        foreach entry $group {
            lassign $entry tie _ net
            if {$tie eq $kept} continue
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $tie} {
                    $iterm disconnect
                    $iterm connect $shared
                }
            }
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
            incr removed_ties
        }
        $shared setDoNotTouch 1
    }
}
puts "place: [dict size $ties_per_sram] SRAM tie groups, $removed_ties tie cells shared away"

report_design_area

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# STAGE_CASE names a known bad input from tests/cases/, which must stop
# the stage; cells are not in their rows yet, so the grid is not traced
if {[info exists ::env(STAGE_CASE)] && $::env(STAGE_CASE) ne ""} {
    puts "stage_checks: case $::env(STAGE_CASE)"
    source $::env(STAGE_CASE)
}
stage_checks 6_place 0

save_stage 6_place
