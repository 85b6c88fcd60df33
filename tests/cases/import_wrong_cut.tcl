# ----------------------------------------------------------------------
# import_wrong_cut.tcl  :  one cut net of the import made wrong
# ----------------------------------------------------------------------

# Sourced by the import stage after its edits. The first input of a new
# combinational cell that reads a start net is moved to the start net of
# the next such input, as a cone taken in with a wrong cut point.

set reads {}
foreach record $records {
    lassign $record kind inst_name pin net_name
    if {$kind ne "connect" || [dict get $new_cells $inst_name] ne "cell"} continue
    if {[dict exists $new_nets $net_name]} continue
    lappend reads [list $inst_name $pin $net_name]
}

lassign [lindex $reads 0] inst_name pin net_name
set wrong ""
foreach read [lrange $reads 1 end] {
    if {[lindex $read 2] ne $net_name} {
        set wrong [lindex $read 2]
        break
    }
}
if {$wrong eq ""} {
    error "import_wrong_cut: the patch reads fewer than two start nets"
}

set iterm [find_pin $inst_name $pin]
$iterm disconnect
$iterm connect [find_net $wrong]
lappend released $net_name
puts "import_wrong_cut: $inst_name/$pin moved from $net_name to $wrong"
