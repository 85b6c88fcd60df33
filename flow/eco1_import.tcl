# ----------------------------------------------------------------------
# eco1_import.tcl  :  patched cones into release 1.1's routed database
# ----------------------------------------------------------------------

source flow/settings.tcl

read_db $::env(ECO_START)

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Patch from the two netlists
# ----------------------------------------------------------------------

# netlists without physical cells, for the comparison and the proof
set physical_cells {bondpad_70x70 sg13g2_Filler* sg13g2_Corner sg13g2_fill_* sg13g2_antennanp}
write_verilog -remove_cells $physical_cells $build_dir/1_import_start.v

set twin_pairs [lmap {plain twin} $scan_twins {string cat $plain = $twin}]

# centres of the start's cells in um, so that a cut point is taken near
# the logic that reads it
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set places [open $build_dir/1_import_places.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    puts $places [format "%s %.3f %.3f" [$inst getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $places

# The chain ends drive the scan outputs where synthesis ties them low, so
# the scan output pads are left out of the comparison.
exec python3 scripts/eco_cones.py patch \
    --start $build_dir/1_import_start.v --new $netlist \
    --liberty {*}$slow_libs \
    --hold u_pad_${scan_enable_port}/p2c=0 --ignore u_pad_scan_out_* \
    --twin {*}$twin_pairs --scan-enable $scan_enable_port --places $build_dir/1_import_places.txt \
    --out $build_dir/1_import_patch.txt --report $build_dir/1_import.rpt \
    --clock-list $build_dir/1_import_clock.txt >@ stdout 2>@ stderr

set records {}
set patch_file [open $build_dir/1_import_patch.txt]
while {[gets $patch_file line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend records [regexp -all -inline {\S+} $line]
}
close $patch_file

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

# pins of every start net that an edit touches, as they were
set touched {}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
}

proc touch {net} {
    global touched new_nets
    if {$net eq "NULL"} return
    set name [$net getName]
    if {![dict exists $touched $name] && ![dict exists $new_nets $name]} {
        dict set touched $name [net_pins $net]
    }
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco1_import: net $name of the patch is not in the database"
    }
    return $net
}

proc find_pin {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco1_import: cell $inst_name of the patch is not in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco1_import: $inst_name has no pin $pin"
    }
    return $iterm
}

# cells and nets first, so that every connection finds both ends
set new_cells {}
set new_nets {}
set released {}
foreach record $records {
    lassign $record kind name value
    switch -- $kind {
        cell - register - gate {
            set master [$db findMaster $value]
            if {$master eq "NULL"} {
                error "eco1_import: no master $value for $name"
            }
            if {[$block findInst $name] ne "NULL"} {
                error "eco1_import: cell $name is already in the start"
            }
            odb::dbInst_create $block $master $name
            dict set new_cells $name $kind
        }
        net {
            if {[dict exists $new_nets $name]} continue
            if {[$block findNet $name] ne "NULL"} {
                error "eco1_import: net $name is already in the start"
            }
            set net [odb::dbNet_create $block $name]
            if {$value eq "clock"} {
                $net setSigType CLOCK
            }
            dict set new_nets $name 1
        }
    }
}

set moved 0
foreach record $records {
    lassign $record kind inst_name pin net_name
    switch -- $kind {
        connect {
            set iterm [find_pin $inst_name $pin]
            if {[$iterm getNet] ne "NULL"} {
                error "eco1_import: $inst_name/$pin is connected twice by the patch"
            }
            set net [find_net $net_name]
            touch $net
            $iterm connect $net
        }
        move {
            set iterm [find_pin $inst_name $pin]
            set net [find_net $net_name]
            set old [$iterm getNet]
            touch $old
            touch $net
            if {$old ne "NULL"} {
                $iterm disconnect
                lappend released [$old getName]
            }
            $iterm connect $net
            incr moved
        }
    }
}

# a bad input for the stage's own test, applied after the patch
if {[info exists ::env(ECO_CASE)]} {
    source $::env(ECO_CASE)
}

# ----------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------

proc loads_of {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            incr loads
        }
    }
    expr {$loads + [llength [$net getBTerms]]}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Combinational cells only: registers, gates, macros, pads and the clock
# tree stay even without loads.
proc sweepable {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

set removed {}
set destroyed_nets 0
set work [lsort -unique $released]
while {[llength $work]} {
    set name [lindex $work end]
    set work [lrange $work 0 end-1]
    set net [$block findNet $name]
    if {$net eq "NULL" || [loads_of $net]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![sweepable [$driver getInst]]} continue
    set inst [$driver getInst]
    if {[dict exists $new_cells [$inst getName]]} {
        error "eco1_import: new cell [$inst getName] drives nothing"
    }
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
            touch $input
            lappend work [$input getName]
        }
    }
    dict incr removed [[$inst getMaster] getName]
    odb::dbInst_destroy $inst

    # antenna diodes go with their net
    foreach iterm [$net getITerms] {
        set diode [$iterm getInst]
        if {[[$diode getMaster] getType] eq "CORE_ANTENNACELL"} {
            dict incr removed [[$diode getMaster] getName]
            odb::dbInst_destroy $diode
        }
    }
    dict unset touched $name
    odb::dbNet_destroy $net
    incr destroyed_nets
}

# ----------------------------------------------------------------------
# Consistency
# ----------------------------------------------------------------------

connect_supplies

foreach name [dict keys $new_cells] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "eco1_import: input [[$iterm getMTerm] getName] of new cell $name is open"
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
            error "eco1_import: output [[$iterm getMTerm] getName] of new cell $name is open"
        }
    }
}

set changed_nets 0
foreach name [concat [dict keys $touched] [dict keys $new_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set drivers [llength [lmap iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
    }]]
    if {$drivers + [llength [$net getBTerms]] == 0} {
        error "eco1_import: net $name has no driver"
    }
    if {$drivers > 1} {
        error "eco1_import: net $name has $drivers drivers"
    }
    if {[dict exists $touched $name] && [net_pins $net] ne [dict get $touched $name]} {
        incr changed_nets
    }
}

# ----------------------------------------------------------------------
# Result against the new netlist
# ----------------------------------------------------------------------

# Two different nets can share a signature by chance, so the result is
# simulated again on patterns of another seed before it is saved.
write_verilog -remove_cells $physical_cells $build_dir/1_import.v
exec python3 scripts/eco_cones.py check \
    --result $build_dir/1_import.v --new $netlist --start $build_dir/1_import_start.v \
    --liberty {*}$slow_libs \
    --hold u_pad_${scan_enable_port}/p2c=0 --ignore u_pad_scan_out_* \
    --seed 2 >@ stdout 2>@ stderr

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set added {}
set kinds {cell 0 register 0 gate 0}
dict for {name kind} $new_cells {
    dict incr added [[[$block findInst $name] getMaster] getName]
    dict incr kinds $kind
}
set added_count   [tcl::mathop::+ 0 {*}[dict values $added]]
set removed_count [tcl::mathop::+ 0 {*}[dict values $removed]]

set report [open $build_dir/1_import.rpt a]
puts $report "\ncells removed by master"
dict for {master count} [lsort -stride 2 $removed] {
    puts $report [format "  %-24s %d" $master $count]
}
puts $report "\nnets: $changed_nets start nets with changed pins, [dict size $new_nets] new, $destroyed_nets removed"
close $report

set list [open $build_dir/1_import_nets.txt w]
puts $list "# nets whose pins changed in 1_import, to be routed again"
foreach name [lsort [concat [dict keys $touched] [dict keys $new_nets]]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[dict exists $touched $name] && [net_pins $net] eq [dict get $touched $name]} continue
    puts $list $name
}
close $list

dict for {master count} [lsort -stride 2 $added] {
    puts [format "eco1_import: added   %4d %s" $count $master]
}
dict for {master count} [lsort -stride 2 $removed] {
    puts [format "eco1_import: removed %4d %s" $count $master]
}
puts [format "eco1_import: added %d registers, %d clock gates, %d combinational cells" \
    [dict get $kinds register] [dict get $kinds gate] [dict get $kinds cell]]
puts "eco1_import: $added_count cells added, $removed_count removed, $moved start pins moved,\
    $changed_nets start nets changed, [dict size $new_nets] new nets, $destroyed_nets nets removed"

save_stage 1_import
