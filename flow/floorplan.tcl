# ----------------------------------------------------------------------
# floorplan.tcl  :  die, core, rows and tracks from the netlist
# ----------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_timing_libraries
read_verilog $netlist
link_design $design
read_sdc $func_sdc

# ----------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------

# cells and macros at the starting utilization, in a square core
set dbu         [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area   0.0
set macro_area  0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_side [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}]

# rows start on the row grid and sites on the site grid, both counted
# from the die origin; the die is square and the core square to a site
set core_ring_width [expr {$ring_core_offset + 2 * $ring_width + $ring_spacing}]
set margin [expr {$core_ring_width + $pad_gap + $pad_height + $bond_pad_size + $seal_ring_offset}]
set origin_y [expr {ceil($margin / $row_height) * $row_height}]

set core_rows   [expr {int(ceil($core_side / $row_height))}]
if {[info exists kept_core_rows]} {
    set core_rows $kept_core_rows
}
set core_height [expr {$core_rows * $row_height}]
set core_sites  [expr {int(ceil($core_height / $site_width))}]
set core_width  [expr {$core_sites * $site_width}]

# ----------------------------------------------------------------------
# Die size
# ----------------------------------------------------------------------

set die_side [expr {$core_height + 2 * $origin_y}]
set origin_x [expr {floor(($die_side - $core_width) / 2 / $site_width) * $site_width}]
if {$origin_x < $margin} {
    error "floorplan: the core sits [format %.2f $origin_x] um from the die edge, under $margin um"
}
set core_right [expr {$origin_x + $core_width}]
set core_top   [expr {$origin_y + $core_height}]

initialize_floorplan -site $core_site \
    -die_area  [list 0 0 $die_side $die_side] \
    -core_area [list $origin_x $origin_y $core_right $core_top]

puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um at (%.2f %.2f), die %.2f um square" \
    $core_width $core_height $origin_x $origin_y $die_side]
puts [format "floorplan: utilization %.1f%%" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------
# Tracks and layers
# ----------------------------------------------------------------------

foreach {layer x_pitch y_pitch} $tracks {
    set offset 0.0
    if {[dict exists $track_offsets $layer]} {
        set offset [dict get $track_offsets $layer]
    }
    make_tracks $layer -x_offset $offset -x_pitch $x_pitch -y_offset $offset -y_pitch $y_pitch
}

save_stage 1_floorplan
