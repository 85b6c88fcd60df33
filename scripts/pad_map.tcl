# ----------------------------------------------------------------------
# pad_map.tcl  :  pads and bond pads of the final layout
# ----------------------------------------------------------------------
# Writes BUILD_DIR/pad_map_layout.csv from the final checkpoint, then has
# scripts/pad_map.py add the GDS's seal ring and origin and write
# PAD_MAP_RST with its CSV beside it. Exits 1 if a pad has no bond pad or
# a side does not hold the planned count.

source flow/settings.tcl

# the final checkpoint: 14_final of the flow, or FINAL_STAGE of an ECO
set final_stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "14_final"}]
read_db $build_dir/$final_stage.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
    expr {double($value) / $::dbu}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# ----------------------------------------------------------------------
# Pads and bond pads
# ----------------------------------------------------------------------

set pads {}
set bond_pads {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
        lappend pads $inst
    } elseif {$master eq $bond_master} {
        lappend bond_pads $inst
    }
}

set failures 0
proc fault {text} {
    global failures
    puts "pad_map: FAIL $text"
    incr failures
}

# a pad's side is the die edge beyond the core edge that it faces
proc pad_side {inst} {
    global core
    lassign [centre $inst] x y
    if {$y >= [$core yMax]} { return north }
    if {$y <= [$core yMin]} { return south }
    if {$x >= [$core xMax]} { return east }
    return west
}

# the signal of a pad is the net on its bond pad: the port, or the supply
proc bond_signal {bond} {
    set net [[$bond findITerm pad] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    return [$net getName]
}

# each pad's bond pad lies outside it on the same axis, its centre half a
# pad height and half a bond pad away
set reach [expr {($pad_height + $bond_pad_size) / 2.0 * $dbu}]
set rows {}
foreach inst $pads {
    set side [pad_side $inst]
    lassign [centre $inst] px py
    set found ""
    foreach bond $bond_pads {
        lassign [centre $bond] bx by
        switch $side {
            north { set ok [expr {$bx == $px && abs($by - $py - $reach) <= 1}] }
            south { set ok [expr {$bx == $px && abs($py - $by - $reach) <= 1}] }
            east  { set ok [expr {$by == $py && abs($bx - $px - $reach) <= 1}] }
            west  { set ok [expr {$by == $py && abs($px - $bx - $reach) <= 1}] }
        }
        if {$ok} {
            set found $bond
            break
        }
    }
    if {$found eq ""} {
        fault "[$inst getName] has no bond pad"
        continue
    }
    lassign [centre $found] bx by

    # west and east count from the south, north and south from the west
    set along [expr {$side in {west east} ? $py : $px}]
    lappend rows [list $side $along [$inst getName] [bond_signal $found] [[$inst getMaster] getName] \
        [um $bx] [um $by]]
}

# ----------------------------------------------------------------------
# Order along each side
# ----------------------------------------------------------------------

set ordered {}
foreach side {west north east south} {
    set on_side [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]]
    set planned [llength [dict get $pad_sides $side]]
    if {[llength $on_side] != $planned} {
        fault "$side side holds [llength $on_side] pads, planned $planned"
    }
    set order 0
    foreach row $on_side {
        incr order
        lappend ordered [linsert [lrange $row 2 end] 1 $side $order]
    }
}

# ----------------------------------------------------------------------
# Layout table
# ----------------------------------------------------------------------

set bond_cell [[lindex $bond_pads 0] getMaster]
set layout_csv $build_dir/pad_map_layout.csv
set csv [open $layout_csv w]
puts $csv [format "# die %.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
puts $csv [format "# bond_pad %.3f %.3f" [um [$bond_cell getWidth]] [um [$bond_cell getHeight]]]
puts $csv "pad,side,order,signal,cell,bond_x_um,bond_y_um"
foreach row $ordered {
    lassign $row name side order signal cell x y
    puts $csv [format "%s,%s,%d,%s,%s,%.3f,%.3f" $name $side $order $signal $cell $x $y]
}
close $csv
puts "pad_map: [llength $ordered] pads in $layout_csv"

# ----------------------------------------------------------------------
# Documents
# ----------------------------------------------------------------------

if {$failures == 0} {
    set rst $::env(PAD_MAP_RST)
    set gds $build_dir/final/${design}_filled.gds
    if {[catch {exec $::env(PYTHON_EXE) scripts/pad_map.py --layout $layout_csv --gds $gds \
            --rst $rst --csv [file rootname $rst].csv 2>@1} message]} {
        fault "scripts/pad_map.py: $message"
    } else {
        puts $message
    }
}

exit [expr {$failures > 0}]
