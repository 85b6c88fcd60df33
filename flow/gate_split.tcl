# ----------------------------------------------------------------------
# gate_split.tcl  :  clock gates split by reach, each with a buffer
# ----------------------------------------------------------------------

source flow/settings.tcl
load_stage 6_place

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set gate_cell   [$db findMaster $gate_master]
set buffer_cell [$db findMaster $gate_buffer]

# ----------------------------------------------------------------------
# Gates and their registers
# ----------------------------------------------------------------------

# the pins on a gate's output with their places
proc gate_loads {gate} {
    set loads {}
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $loads
}

proc load_span {loads} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
         [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc load_centre {loads} {
    set count [llength $loads]
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / $count}]
    list [expr {round($x)}] [expr {round($y)}]
}

# halves across the longer side until each part spans no more than the
# limit, or would fall below the least share of a gate
proc split_loads {loads} {
    lassign [load_span $loads] width height
    set limit [expr {$::gate_span * $::dbu}]
    if {$width + $height <= $limit || [llength $loads] < 2 * $::gate_least_share} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] [split_loads [lrange $sorted $half end]]
}

# ----------------------------------------------------------------------
# Split gates
# ----------------------------------------------------------------------

# A gate whose registers spread far gets a copy for each part, on the
# same clock, enable and test enable, so that no branch runs long wires
# behind a cell of drive 1.
set gates {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $gate_cell} {
        lappend gates $inst
    }
}

set copies 0
set split 0
foreach gate $gates {
    set loads [gate_loads $gate]
    if {![llength $loads]} continue
    set parts [split_loads $loads]
    if {[llength $parts] < 2} continue
    incr split
    set part_index 0
    foreach part [lrange $parts 1 end] {
        incr part_index
        set name [$gate getName]_part$part_index
        set copy [odb::dbInst_create $block $gate_cell $name]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_gclk]
        [$copy findITerm GCLK] connect $net
        foreach load $part {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
        }
        lassign [load_centre $part] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        lappend gates $copy
        incr copies
    }
}

# ----------------------------------------------------------------------
# Gate buffers
# ----------------------------------------------------------------------

# Each gate drives one buffer beside it, and the buffer drives the
# registers or the tree that is built below it. A gate's delay then
# hardly depends on its bank. The buffers are kept from the tree builder,
# which would otherwise put a buffer of any size in their place.
set buffered 0
foreach gate $gates {
    set loads [gate_loads $gate]
    if {![llength $loads]} continue
    set registers 0
    foreach load $loads {
        set master [[[lindex $load 0] getInst] getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            incr registers
        }
    }
    if {!$registers} continue

    set name [$gate getName]_load
    set buffer [odb::dbInst_create $block $buffer_cell $name]
    set net [odb::dbNet_create $block ${name}_clk]
    foreach load $loads {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
    [$buffer findITerm X] connect $net
    set box [$gate getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr buffered
}

connect_supplies

puts "gate_split: [expr {[llength $gates] - $copies}] gates, $split split into $copies more by reach, $buffered buffered"

stage_checks 6_gate_split 0

save_stage 6_gate_split
