# a query in the SDC that finds nothing stops the check
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::unchecked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::unchecked_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "COMMAND $args matches nothing"
        }
        return $found
    }]
}

foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(DESIGN_DB)
read_sdc $::env(SDC)
set sdc [file tail $::env(SDC)]

# unconstrained endpoints, ports without delays, loops, clocks
if {![check_setup -verbose]} {
    error "$sdc: check_setup is not clean"
}
puts "check: $sdc constraints clean"

# macros
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        error "macro $name is off the manufacturing grid"
    }
    lappend macros $inst
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    foreach macro $macros {
        if {$macro eq $inst} continue
        set macro_box [$macro getBBox]
        if {[$box xMin] < [$macro_box xMax] && [$macro_box xMin] < [$box xMax] && [$box yMin] < [$macro_box yMax] && [$macro_box yMin] < [$box yMax]} {
            error "[$inst getName] overlaps macro [$macro getName]"
        }
    }
}
puts "check: [llength $macros] macros inside the core, on grid, clear of each other and of fixed cells"

# supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins are not on a supply net of their kind"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {![llength [$net getSWires]] || ![llength [$net getBTerms]]} {
        error "supply net [$net getName] has no grid or no pins"
    }
}
puts "check: every supply pin on its net"
