# ----------------------------------------------------------------------
# view_libs.tcl  :  timing libraries of the hand-off views
# ----------------------------------------------------------------------

# The views are timed with the libraries that sign-off reads: the
# platform's standard-cell and SRAM views where it has them, else the
# kit's, and the kit's pad cells.
proc view_libs {corner} {
    set names [dict create \
        slow {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C} \
        typ  {stdcell typ_1p20V_25C   io typ_1p2V_3p3V_25C    sram typ_1p20V_25C} \
        fast {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}]
    set suffix [dict get $names $corner]
    set libs {}
    lappend libs [platform_or_kit sg13g2_stdcell sg13g2_stdcell_[dict get $suffix stdcell].lib]
    lappend libs $::kit/sg13g2_io/lib/sg13g2_io_[dict get $suffix io].lib
    foreach master $::sram_masters {
        lappend libs [platform_or_kit sg13g2_sram ${master}_[dict get $suffix sram].lib]
    }
    return $libs
}

proc platform_or_kit {library file} {
    if {[file exists $::platform_dir/lib/$file]} {
        return $::platform_dir/lib/$file
    }
    return $::kit/$library/lib/$file
}
