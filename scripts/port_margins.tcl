# ----------------------------------------------------------------------
# port_margins.tcl  :  slack at each port in the functional mode
# ----------------------------------------------------------------------
# Times the hand-off netlist and SPEF of MARGIN_CORNER against the
# functional constraints and writes one line a port and check to
# VIEW_DIR/port_margins_CORNER.tsv.

source flow/settings.tcl
source scripts/view_libs.tcl

set corner   $::env(MARGIN_CORNER)
set view_dir $::env(VIEW_DIR)

foreach lib [view_libs $corner] {
    read_liberty $lib
}
read_verilog $view_dir/$design.v
link_design $design
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
read_spef $view_dir/${design}_$corner.spef

# ----------------------------------------------------------------------
# Worst path through each port
# ----------------------------------------------------------------------

set clock_ports [clock_source_names]
set out [open $view_dir/port_margins_$corner.tsv w]
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            puts $out [join [list $name $direction $check - -] \t]
            continue
        }
        set path [lindex $paths 0]
        set clock [get_property $path [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
        set clock_name [expr {$clock eq "" ? "-" : [get_property $clock name]}]
        puts $out [join [list $name $direction $check $clock_name [format %.3f [get_property $path slack]]] \t]
    }
}
close $out

if {[llength $stage_faults]} {
    foreach fault $stage_faults {
        puts "port_margins: FAIL [join $fault]"
    }
    exit 1
}
puts "port_margins: $view_dir/port_margins_$corner.tsv"
