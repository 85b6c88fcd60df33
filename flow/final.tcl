# ----------------------------------------------------------------------
# final.tcl  :  extraction, final timing and the hand-off views
# ----------------------------------------------------------------------

source flow/settings.tcl
load_stage 13_clock_eco 1

# ----------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
file mkdir $build_dir/final
write_spef $build_dir/final/$design.extracted.spef

# The extractor takes a pad cell's pin shapes for wire and puts about
# 1.5 pF on the pin node of every port net, although the pad's Liberty pin
# capacitance already holds that metal. Those node capacitances are set to
# zero, so that a port net keeps its bond pad and wire and the pad its own
# pin load, as sign-off's extraction gives.
set pad_insts {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match PAD* [[$inst getMaster] getType]]} {
        dict set pad_insts [$inst getName] 1
    }
}
set raw [open $build_dir/final/$design.extracted.spef r]
set spef [split [read $raw] \n]
close $raw
set names {}
set pad_nodes 0
set port_net 0
for {set i 0} {$i < [llength $spef]} {incr i} {
    set line [lindex $spef $i]
    if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
        dict set names $index $name
    } elseif {[regexp {^\*D_NET } $line]} {
        set net_line $i
        set port_net 0
    } elseif {[regexp {^\*P } $line]} {
        set port_net 1
    } elseif {$port_net && [regexp {^([0-9]+) \*([0-9]+):(\S+) (\S+)$} $line -> id index pin cap]
              && [dict exists $pad_insts [dict get $names $index]]} {
        lset spef $i "$id *$index:$pin 0"
        lassign [lindex $spef $net_line] keyword net total
        lset spef $net_line [format "%s %s %g" $keyword $net [expr {$total - $cap}]]
        incr pad_nodes
    }
}
set out [open $build_dir/final/$design.spef w]
puts -nonewline $out [join $spef \n]
close $out
puts "final: pad pin nodes of port nets set to zero: $pad_nodes"

read_spef $build_dir/final/$design.spef

set report $build_dir/14_final.rpt
report_design_area > $report
report_clock_skew -digits 3 >> $report
report_stage_timing $report

stage_checks 14_final

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

write_db  $build_dir/final/$design.odb
write_def $build_dir/final/$design.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Filler* sg13g2_Corner sg13g2_fill_* sg13g2_antennanp} \
    $build_dir/final/$design.v
write_sdc $build_dir/final/$design.sdc

# inputs of the GDS merge, one view a line
set views [open $build_dir/final/merge_views.txt w]
puts $views "tech $technology_file"
foreach lef [concat [list $tech_lef] $cell_lefs] {
    puts $views "lef $lef"
}
foreach layout $cell_layouts {
    puts $views "gds $layout"
}
close $views

save_stage 14_final
