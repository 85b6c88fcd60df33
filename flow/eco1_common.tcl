# ----------------------------------------------------------------------
# eco1_common.tcl  :  procedures shared by the ECO's stages
# ----------------------------------------------------------------------

# names of the cells of the start DEF
proc start_cells {def} {
    set in [open $def]
    set text [read $in]
    close $in
    set first [string first "\nCOMPONENTS " $text]
    set last  [string first "\nEND COMPONENTS" $text]
    if {$first < 0 || $last < 0} {
        error "eco1: no COMPONENTS section in $def"
    }
    set names {}
    foreach {line name} [regexp -all -inline -line {^\s*- (\S+) } [string range $text $first $last]] {
        dict set names $name 1
    }
    return $names
}

# the net above NET's buffers and inverter pairs, with the count of
# inversions: scan enable reaches the flops through a buffer tree
proc enable_source {net} {
    set inverted 0
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [[$driver findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            break
        }
    }
    list $net $inverted
}
