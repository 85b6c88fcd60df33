# ----------------------------------------------------------------------
# eco_picture.tcl  :  PNG of an ECO's region, new cells highlighted
# ----------------------------------------------------------------------
# Environment: BUILD_DIR, PICTURE_DEF (the ECO's layout), PICTURE_START
# (the start DEF), PICTURE_PNG (output)

source flow/settings.tcl
source flow/eco1_common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set start [start_cells $::env(PICTURE_START)]

# the new cells, and the box round the new logic of the register file
# (cells named eco1_*), with a margin of 40 um
set dbu [$block getDbUnitsPerMicron]
set margin [expr {40 * $dbu}]
set box {}
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] || [string match *FILLER* $name]} continue
    select -type Inst -name $name -highlight 0
    incr count
    if {![string match eco1_* $name]} continue
    lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] x0 y0 x1 y1
    if {![llength $box]} {
        set box [list $x0 $y0 $x1 $y1]
    } else {
        lassign $box bx0 by0 bx1 by1
        set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
    }
}
if {!$count} {
    error "eco_picture: no new cell in $::env(PICTURE_DEF)"
}
lassign $box x0 y0 x1 y1
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
    expr {$value / double($dbu)}
}]
puts [format "eco_picture: %d new cells, the register file's in %.0f x %.0f um at (%.0f, %.0f)" $count \
    [expr {[lindex $area 2] - [lindex $area 0]}] [expr {[lindex $area 3] - [lindex $area 1]}] {*}[lrange $area 0 1]]

# cells only, so that the highlighted new ones stand out
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Layers/*" visible false

save_image -area $area -resolution 0.5 $::env(PICTURE_PNG)
