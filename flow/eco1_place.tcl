# ----------------------------------------------------------------------
# eco1_place.tcl  :  new cells of the ECO on free sites
# ----------------------------------------------------------------------

source flow/settings.tcl

read_db $build_dir/1_import.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------

set new_cells {}
set patch_file [open $build_dir/1_import_patch.txt]
while {[gets $patch_file line] >= 0} {
    lassign [regexp -all -inline {\S+} $line] kind name
    if {$kind in {cell register gate}} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco1_place: new cell $name is not in 1_import"
        }
        dict set new_cells [$inst getName] $inst
    }
}
close $patch_file

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} && ![dict exists $new_cells [$inst getName]]} {
        error "eco1_place: start cell [$inst getName] is unplaced"
    }
}

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

# target: the mean of the pins a cell connects to, where its wires are shortest

# Nets of more than wide_net pins (clock roots, scan enable, resets) say
# little about where a cell belongs and are left out. New cells that feed
# each other settle by repeated averaging.
set wide_net 24
set settle_passes 30

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set fixed_pins {}
set links {}
dict for {name inst} $new_cells {
    set fixed {}
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set pins [$net getITerms]
        if {[llength $pins] > $wide_net} continue
        foreach pin $pins {
            set other [$pin getInst]
            if {$other eq $inst} continue
            if {[dict exists $new_cells [$other getName]]} {
                lappend others [$other getName]
            } else {
                lappend fixed [centre $other]
            }
        }
    }
    if {![llength $fixed] && ![llength $others]} {
        error "eco1_place: new cell $name connects to nothing placed or new"
    }
    dict set fixed_pins $name $fixed
    dict set links $name $others
}

# start from the mean of the placed pins, or of all of them
set all_fixed [concat {*}[dict values $fixed_pins]]
proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
set targets {}
dict for {name fixed} $fixed_pins {
    dict set targets $name [mean [expr {[llength $fixed] ? $fixed : $all_fixed}]]
}
for {set pass 0} {$pass < $settle_passes} {incr pass} {
    dict for {name fixed} $fixed_pins {
        set points $fixed
        foreach other [dict get $links $name] {
            lappend points [dict get $targets $other]
        }
        dict set targets $name [mean $points]
    }
}

# ----------------------------------------------------------------------
# Legalization of the new cells alone
# ----------------------------------------------------------------------

# the start as it is, to find any cell that moves
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# fillers take the free sites of the routed start; fill comes back later
remove_fillers

set core [$block getCoreArea]
dict for {name inst} $new_cells {
    lassign [dict get $targets $name] x y
    set master [$inst getMaster]
    set x [expr {min(max(round($x - [$master getWidth] / 2.0), [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(round($y - [$master getHeight] / 2.0), [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setOrient R0
    $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $detail_max_move
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------
# Displacement and start cells
# ----------------------------------------------------------------------

set largest 0.0
set largest_cell ""
set total 0.0
dict for {name inst} $new_cells {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        error "eco1_place: new cell $name is left [$inst getPlacementStatus]"
    }
    lassign [dict get $targets $name] tx ty
    lassign [centre $inst] cx cy
    set distance [expr {(abs($cx - $tx) + abs($cy - $ty)) / $dbu}]
    set total [expr {$total + $distance}]
    if {$distance > $largest} {
        set largest $distance
        set largest_cell $name
    }
}

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $new_cells $name]} continue
    if {![dict exists $before $name]} {
        error "eco1_place: cell $name appeared during placement"
    }
    set entry [dict get $before $name]
    if {[lrange $entry 0 2] ne [list {*}[$inst getLocation] [$inst getOrient]] || [lindex $entry 3] ne [$inst getPlacementStatus]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "eco1_place: [llength $moved] start cells moved, such as [lindex $moved 0]"
}

# ----------------------------------------------------------------------
# Figures against the start database
# ----------------------------------------------------------------------

# components of the start DEF: name, then origin and orientation
set start_def [file rootname $::env(ECO_START)].def
set start_cells {}
set def [open $start_def]
set reading 0
while {[gets $def line] >= 0} {
    if {!$reading} {
        set reading [string match "COMPONENTS *" $line]
        continue
    }
    if {[string match "END COMPONENTS*" $line]} break
    if {[regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]} {
        dict set start_cells $name [list $master $x $y $orient]
    }
}
close $def
if {![dict size $start_cells]} {
    error "eco1_place: no components read from $start_def"
}

proc def_orient {orient} {
    dict get {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW} $orient
}

set added 0
set removed {}
set fill_removed 0
set start_moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master x y orient
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [def_orient [$inst getOrient]]]} {
        lappend start_moved $name
    }
}
dict for {name entry} $start_cells {
    if {[$block findInst $name] ne "NULL"} continue
    if {[string match sg13g2_fill_* [lindex $entry 0]]} {
        incr fill_removed
    } else {
        dict incr removed [lindex $entry 0]
    }
}
if {[llength $start_moved]} {
    error "eco1_place: [llength $start_moved] start cells stand elsewhere than in the start, such as [lindex $start_moved 0]"
}
if {$added != [dict size $new_cells]} {
    error "eco1_place: $added cells are not in the start, and the patch added [dict size $new_cells]"
}

# the nets to be routed again
set nets_file [open $build_dir/1_import_nets.txt]
set nets_changed 0
set new_net_names {}
while {[gets $nets_file name] >= 0} {
    if {$name eq "" || [string index $name 0] eq "#"} continue
    incr nets_changed
    if {[$block findNet $name] eq "NULL"} {
        error "eco1_place: changed net $name is not in the database"
    }
}
close $nets_file

# how far each new cell reads: from its input to the driver of the net
set farthest 0.0
set farthest_pin ""
set far_reads 0
set far_limit 200.0
dict for {name inst} $new_cells {
    lassign [centre $inst] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL"} continue
        lassign [centre $driver] dx dy
        set distance [expr {(abs($x - $dx) + abs($y - $dy)) / $dbu}]
        if {$distance > $far_limit} {
            incr far_reads
        }
        if {$distance > $farthest} {
            set farthest $distance
            set farthest_pin "$name/[[$iterm getMTerm] getName] from [$driver getName]"
        }
    }
}

set removed_count [tcl::mathop::+ 0 {*}[dict values $removed]]
set report [open $build_dir/2_place.rpt w]
puts $report "against [file tail $start_def]"
puts $report [format "%-28s %8d" "cells added" $added]
puts $report [format "%-28s %8d" "cells removed" $removed_count]
puts $report [format "%-28s %8d" "start cells moved" [llength $start_moved]]
puts $report [format "%-28s %8d" "nets changed" $nets_changed]
puts $report [format "%-28s %8d" "fill cells removed" $fill_removed]
puts $report [format "%-28s %8.2f um (%s)" "largest displacement" $largest $largest_cell]
puts $report [format "%-28s %8.2f um" "mean displacement" [expr {$total / max(1, [dict size $new_cells])}]]
puts $report [format "%-28s %8.2f um (%s)" "farthest input of a new cell" $farthest $farthest_pin]
puts $report [format "%-28s %8d" "inputs read over $far_limit um" $far_reads]
close $report

puts [format "eco1_place: %d new cells placed, largest displacement from target %.2f um (%s), mean %.2f um" \
    [dict size $new_cells] $largest $largest_cell [expr {$total / max(1, [dict size $new_cells])}]]
puts "eco1_place: against the start: $added cells added, $removed_count removed, [llength $start_moved] moved,\
    $nets_changed nets changed; $fill_removed fill cells removed, to be placed again"
puts [format "eco1_place: farthest input of a new cell %.1f um from its driver (%s), %d inputs over %.0f um" \
    $farthest $farthest_pin $far_reads $far_limit]

save_stage 2_place
