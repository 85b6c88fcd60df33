# ----------------------------------------------------------------------
# views_spef.tcl  :  parasitics of the final DEF for hand-off
# ----------------------------------------------------------------------

source flow/settings.tcl

set view_dir $::env(VIEW_DIR)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $build_dir/final/$design.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $view_dir/${design}_extracted.spef
puts "views: $view_dir/${design}_extracted.spef"
