# ----------------------------------------------------------------------
# eco1_final.tcl  :  the ECO's final database and hand-off views
# ----------------------------------------------------------------------

# The ECO's timing is read on sign-off's extracted parasitics
# (scripts/eco_timing.tcl). The router's own extraction is written as for
# release 1.1, for the clock report and the views.

source flow/settings.tcl
load_stage 6_route 1

file mkdir $build_dir/final

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final/$design.extracted.spef

# As in release 1.1's final stage, the pin node of each pad on a port net
# takes no capacitance: the pad's Liberty pin load already holds that
# metal, which the extractor counts again as wire.
set pads {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match PAD* [[$inst getMaster] getType]]} {
        dict set pads [$inst getName] 1
    }
}
set in [open $build_dir/final/$design.extracted.spef]
set out [open $build_dir/final/$design.spef w]
set names {}
set header ""
set body {}
set port_net 0
set zeroed 0
while {[gets $in line] >= 0} {
    if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
        dict set names $index $name
    } elseif {[regexp {^\*D_NET } $line]} {
        set header $line
        set body {}
        set port_net 0
        set removed 0.0
        continue
    } elseif {$header ne ""} {
        if {[regexp {^\*P } $line]} {
            set port_net 1
        } elseif {$port_net && [regexp {^([0-9]+) \*([0-9]+):(\S+) (\S+)$} $line -> id index pin cap] &&
                  [dict exists $pads [dict get $names $index]]} {
            set line "$id *$index:$pin 0"
            set removed [expr {$removed + $cap}]
            incr zeroed
        }
        lappend body $line
        if {[string match "\*END*" $line]} {
            lassign $header keyword net total
            puts $out [format "%s %s %g" $keyword $net [expr {$total - $removed}]]
            puts $out [join $body \n]
            set header ""
        }
        continue
    }
    puts $out $line
}
close $in
close $out
file delete $build_dir/final/$design.extracted.spef
puts "eco1_final: pad pin nodes of port nets set to zero: $zeroed"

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

set report $build_dir/7_final.rpt
report_design_area > $report
report_clock_skew -digits 3 >> $report

puts "eco1_final: [llength [[ord::get_db_block] getInsts]] cells, views in $build_dir/final"

stage_checks 7_final

save_stage 7_final
