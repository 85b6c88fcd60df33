# ----------------------------------------------------------------------
# eco1_final.tcl  :  the ECO's final database and hand-off views
# ----------------------------------------------------------------------

# The ECO's timing is read on sign-off's extracted parasitics
# (scripts/eco_timing.tcl), so this stage writes the views only.

source flow/settings.tcl
load_stage 6_route 1

file mkdir $build_dir/final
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
