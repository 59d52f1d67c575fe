set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# a leaf net of the register tree: driven by a tree buffer whose chain reaches the root net without a clock gate
proc ungated_leaf {net root} {
    set current $net
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[$current getName] eq $root} {
            return 1
        }
        set driver [driver_of $current]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {![string match {BUF*} [$master getName]] && ![string match {CKINV*} [$master getName]]} {
            return 0
        }
        set input NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set current [$input getNet]
    }
    return 0
}

# candidate leaf nets: driven through buffers alone from the root, with a load other than a tree buffer
set leaves [dict create]
foreach entry $::sram_clock_pins {
    lassign $entry iterm root
    if {[dict exists $leaves $root]} continue
    set found {}
    foreach net [$block getNets] {
        if {[$net getName] eq $root} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set leaf 0
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal] && ![string match {BUF*} [[[$sink getInst] getMaster] getName]]} {
                set leaf 1
                break
            }
        }
        if {$leaf && [ungated_leaf $net $root]} {
            lappend found [list $net {*}[[$driver getInst] getLocation]]
        }
    }
    if {![llength $found]} {
        error "no leaf of the $root tree found"
    }
    puts "cts: [llength $found] leaves of the $root tree can take an SRAM"
    dict set leaves $root $found
}

# no leaf stands near the SRAMs, so each SRAM gets a buffer beside its clock pins, fed from the nearest leaf
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set sram_pins [dict create]
foreach entry $::sram_clock_pins {
    lassign $entry iterm root
    dict lappend sram_pins [[$iterm getInst] getName] $entry
}
dict for {name entries} $sram_pins {
    set root [lindex $entries 0 1]
    set x 0
    set y 0
    foreach entry $entries {
        lassign [[lindex $entry 0] getAvgXY] valid pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / [llength $entries]}]
    set y [expr {$y / [llength $entries]}]

    set best NULL
    set best_distance 0
    foreach leaf [dict get $leaves $root] {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }

    set base [string map {. _} $name]
    set buffer [odb::dbInst_create $block $buffer_master ${base}_clkbuf]
    set net [odb::dbNet_create $block ${base}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    foreach entry $entries {
        [lindex $entry 0] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked by %s from %s, %.1f um from its driver" $name [$buffer getName] \
        [$best getName] [expr {$best_distance / 1000.0}]]
}
detailed_placement

# timing repair with the port budgets taken from the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
