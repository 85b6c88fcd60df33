# ----------------------------------------------------------------------
# eco_timing.tcl  :  a database timed on sign-off's parasitics
# ----------------------------------------------------------------------
# ECO_DB is a database of the router, ECO_SDC a mode's constraints, and
# ECO_SPEF_SLOW and ECO_SPEF_FAST the parasitics that sign-off extracted
# for its slow and fast corners. Exits 1 on a missing or unread SPEF, a
# fault of the constraints or negative slack.

source flow/settings.tcl

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

set corners {slow fast}

# Inputs are checked first, so that a missing SPEF stops the run instead
# of leaving a corner timed on no wires.
set missing {}
foreach name [concat ECO_DB ECO_SDC [lmap corner $corners { string cat ECO_SPEF_ [string toupper $corner] }]] {
    if {![info exists ::env($name)]} {
        lappend missing "$name is not set"
    } elseif {![file readable $::env($name)]} {
        lappend missing "$name: no file $::env($name)"
    }
}
if {[llength $missing]} {
    foreach line $missing {
        puts "eco_timing: FAIL $line"
    }
    exit 1
}

# ----------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------

# Standard cells are read from the platform's Liberty, as sign-off reads
# them, and not from the kit's newer release that the flow reads. The
# kit's cells are about 2% slower, 0.2 ns on release 1.1's worst path.
set views {
    slow {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
    fast {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
}

define_corners {*}$corners
foreach corner $corners {
    set view [dict get $views $corner]
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_[dict get $view stdcell].lib
    read_liberty -corner $corner $kit/sg13g2_io/lib/sg13g2_io_[dict get $view io].lib
    read_liberty -corner $corner signoff/views/bondpad_70x70_[dict get $view stdcell].lib
    foreach master $sram_masters {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_[dict get $view sram].lib
    }
}

read_db $::env(ECO_DB)

# ----------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------

# the mode's SDC carries the 5% derates on cells and nets, early and late
set ::clock_tree_built 1
read_constraints $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# recovery, removal and clock gating checks
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Each corner takes its own SPEF. A SPEF that names a net or pin the
# database lacks comes from another layout, and is refused. The flow's
# layer settings are not sourced here: they write a tenth of the LEF's via
# resistance into the database, which sign-off's extraction does not use.
foreach corner $corners {
    set spef $::env(ECO_SPEF_[string toupper $corner])
    sta::redirect_string_begin
    set failed [catch {read_spef -corner $corner $spef} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed || [regexp {(WARNING|ERROR) STA-} $text]} {
        puts "eco_timing: FAIL $corner parasitics from $spef not read cleanly"
        exit 1
    }
    puts "eco_timing: $corner parasitics from $spef"
}
report_parasitic_annotation

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set failures 0
foreach corner $corners {
    set setup [worst_slack -max -corner $corner]
    set hold  [worst_slack -min -corner $corner]
    puts [format "eco_timing: %-5s setup wns %8.4f tns %9.4f   hold wns %8.4f tns %9.4f" $corner \
        $setup [total_negative_slack -max -corner $corner] $hold [total_negative_slack -min -corner $corner]]
    if {$setup < 0 || $hold < 0} {
        incr failures
    }
}

# the five worst endpoints of each path group, and the worst path in full
foreach corner $corners {
    foreach side {max min} {
        report_checks -corner $corner -path_delay $side -group_path_count 5 -format end -digits 4
        set worst [worst_slack -$side -corner $corner]
        report_checks -corner $corner -path_delay $side -slack_max [expr {$worst + 0.00005}] \
            -format full_clock_expanded -fields {slew cap fanout} -digits 4
    }
}

foreach fault $stage_faults {
    puts "eco_timing: FAIL [join $fault]"
    incr failures
}
exit [expr {$failures > 0}]
