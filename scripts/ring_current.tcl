# ----------------------------------------------------------------------
# ring_current.tcl  :  core supply current on the workload
# ----------------------------------------------------------------------

source flow/settings.tcl

# the slow corner unless RING_CORNER names typ, which sign-off's power
# figure uses and so checks this script's reading of the activity
set corner slow
if {[info exists ::env(RING_CORNER)]} {
    set corner $::env(RING_CORNER)
}
if {$corner eq "slow"} {
    set supply 1.08
    read_timing_libraries
} else {
    set supply 1.2
    read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    foreach master $sram_masters {
        read_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
    }
}

read_db $::env(RING_ODB)
read_spef $::env(RING_SPEF)
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------

# The activity file from sign-off's workload run holds one line a pin or
# port, set "::so::activity(NAME)" {DENSITY DUTY}, with the density in
# transitions a second and hierarchy written with dots.
set annotated 0
set file [open $::env(RING_ACTIVITY)]
while {[gets $file line] >= 0} {
    if {![regexp {^set "::so::activity\(([^)]+)\)" \{(\S+) (\S+)\}} $line -> name density duty]} {
        continue
    }
    set density [expr {$density * 1e-9}]
    set port [get_ports -quiet $name]
    if {[llength $port]} {
        set_power_activity -input_ports $port -density $density -duty $duty
        incr annotated
        continue
    }
    set split [string last . $name]
    set pin [get_pins -quiet "[string range $name 0 [expr {$split - 1}]]/[string range $name [expr {$split + 1}] end]"]
    if {[llength $pin]} {
        set_power_activity -pins $pin -density $density -duty $duty
        incr annotated
    }
}
close $file
if {$annotated == 0} {
    error "ring_current: no pin or port of $::env(RING_ACTIVITY) found in the design"
}
puts "ring_current: $annotated pins and ports annotated"

# ----------------------------------------------------------------------
# Core power and current
# ----------------------------------------------------------------------

# the pad cells draw from IOVDD, not from the core ring
set pads 0.0
foreach inst [get_cells *] {
    if {[string match sg13g2_IOPad* [get_property $inst ref_name]]} {
        set pads [expr {$pads + [lindex [sta::instance_power $inst [sta::cmd_corner]] 3]}]
    }
}
set total [lindex [sta::design_power [sta::cmd_corner]] 3]
set core [expr {$total - $pads}]
puts [format "ring_current: %s corner, total %.3f mW, pad cells %.3f mW, core %.3f mW" \
    $corner [expr {$total * 1e3}] [expr {$pads * 1e3}] [expr {$core * 1e3}]]
puts [format "ring_current: core current %.2f mA at %.2f V" [expr {$core / $supply * 1e3}] $supply]
