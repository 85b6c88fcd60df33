# ----------------------------------------------------------------------
# equiv_job.tcl  :  eqcheck job for the placed netlist against the RTL
# ----------------------------------------------------------------------
# tclsh tools/equiv_job.tcl FOLDER NETLIST STAGES PADS LIBS...
# FOLDER/in/ref.v (with ref.v.boxes) is written by gatesyn ref beforehand.
# The netlist is copied to FOLDER/in/net.v without its scan outputs and
# supply pads, and FOLDER/job.yaml proves it in functional mode (scan_en
# and test_mode 0), with the pads' function from PADS.

lassign $argv folder netlist stages pads
set libs [lrange $argv 4 end]

# scan outputs leave the port list and stay as wires
set in [open $netlist]
set text [read $in]
close $in
set header_end [string first ";" $text [string first "module doris_chip" $text]]
set header [string range $text 0 $header_end]
regsub -all {,\s*scan_out\M} $header "" header
regsub -all {\(\s*scan_out\s*,} $header "(" header
set body [string range $text [expr {$header_end + 1}] end]
regsub {output\s+(\[3:0\]\s+)?scan_out;} $body {wire \1scan_out;} body

# the scan output pads take the constant that the RTL gives them, as the
# chain ends have no partner in the reference
regsub -all {(u_pad_scan_out_[0-9]+\s*\(\s*\.c2p\()[^()]*\)} $body {\11'b0)} body

# supply pads have no function and no pins in the netlist; the reference
# drops them, so the copy does too
regsub -all {\n\s*sg13g2_IOPad(?:Vdd|Vss|IOVdd|IOVss)\s+\S+\s*\(\s*\);} $body "" body
# The layout copies a clock gate whose registers spread (NAME_partN, on
# the same enable), which eqcheck takes for registers without partner.
# Each copy's loads move back to its original, which is only done where
# both gates read the same enable net; the scan enables of both are held
# at 0 by the job's constants.
set gates {}
foreach {match name pins} [regexp -all -inline {sg13g2_slgcp_1\s+(\\\S+|\S+)\s*\(([^;]*)\);} $body] {
    set connections {}
    foreach {all pin net} [regexp -all -inline {\.(\w+)\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)} $pins] {
        dict set connections $pin [string trim $net]
    }
    dict set gates $name [list $match $connections]
}
# buffers and delay cells, output net to input net, so that two enables
# are compared at their source
set buffered {}
foreach {match pins} [regexp -all -inline {sg13g2_(?:buf|dlygate)\w*\s+(?:\\\S+|\S+)\s*\(([^;]*)\);} $body] {
    if {[regexp {\.A\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)} $pins -> input]
        && [regexp {\.X\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)} $pins -> output]} {
        dict set buffered [string trim $output] [string trim $input]
    }
}
proc net_source {buffered net} {
    while {[dict exists $buffered $net]} {
        set net [dict get $buffered $net]
    }
    return $net
}

set merged 0
set loads {}
dict for {name entry} $gates {
    if {![regexp {^(.*)_part[0-9]+$} $name -> original] || ![dict exists $gates $original]} {
        continue
    }
    lassign $entry match copy
    set base [lindex [dict get $gates $original] 1]
    if {[net_source $buffered [dict get $copy GATE]] ne [net_source $buffered [dict get $base GATE]]} {
        puts "equiv_job: $name does not share the enable of $original"
        exit 1
    }
    lappend loads $match ""
    set from [dict get $copy GCLK]
    set to [dict get $base GCLK]
    if {[string index $from 0] eq "\\"} {
        append from " "
    }
    if {[string index $to 0] eq "\\"} {
        append to " "
    }
    lappend loads "($from)" "($to)"
    incr merged
}
set body [string map $loads $body]
puts "equiv_job: $merged copied clock gates joined to their originals"

set out [open $folder/in/net.v w]
puts -nonewline $out $header$body
close $out

file delete -force $folder/in/stages
file copy $stages $folder/in/stages
file copy -force $pads $folder/in/pads.v

# the synthesis stages, which guide the search, name the pads too: they
# get the same models and lose their supply pads
set in [open $pads]
set pad_models [read $in]
close $in
foreach stage [glob -nocomplain $folder/in/stages/*.v] {
    set in [open $stage]
    set text [read $in]
    close $in
    regsub -all {\n\s*sg13g2_IOPad(?:Vdd|Vss|IOVdd|IOVss)\s+\S+\s*\(\s*\);} $text "" text
    set out [open $stage w]
    puts -nonewline $out $text
    puts $out $pad_models
    close $out
}

set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/pads.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'doris_chip'"
puts $job "verilog_design2_top: 'doris_chip'"
puts $job "liberty_files: \[[join [lmap lib $libs {string cat ' $lib '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[clk_core, tuna_clk, tunb_clk, ring_clk\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0, test_mode: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "budget_wall_s: 3600"
puts $job "threads: 4"
puts $job "report_json: 'report.json'"
close $job
