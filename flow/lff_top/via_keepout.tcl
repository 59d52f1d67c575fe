# Keep signal V1 cuts off the corners of the grid's V1 cuts.
#
# The top's grid joins its M1 rails to the M3 straps by via stacks and has no M2 rails, so these V1 cuts have
# no M2 end-cap on the sides that face the next rows. The deck asks 30 nm corner to corner between two V1 cuts
# without end-caps (V1.S.3), while the technology LEF gives the router 18 nm. A cell's pin cut on the first M2
# track beside a rail lies 27 nm from the rail's cuts, so one within 13 nm of them along the rail breaks the
# rule. A V1 obstruction on each side of every grid cut stack, from 18 to 30 nm off the rail and 24 nm wider at
# each end than the stack, leaves no room for such a cut; the router then reaches the pin elsewhere along it.
# At 24 nm a cut 18 nm or more off the rail's cut that abuts the end of the obstruction still lies 30 nm from
# the rail's cut, so the rule holds even where the router keeps no spacing to the obstruction.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set v1 [$tech findLayer V1]
if {$v1 eq "NULL"} {
    error "the technology has no layer V1"
}
set dbu [$tech getDbUnitsPerMicron]
set margin_x [expr {round(0.024 * $dbu)}]
set reach_y [expr {round(0.030 * $dbu)}]
# V1's spacing clear of the grid's cuts, so that the router finds no fault between the two; a signal cut then
# needs 18 nm to the obstruction as well, which keeps it further off than the rule asks
set gap [expr {round(0.018 * $dbu)}]

set stacks 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no supply net $net_name"
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            lassign [$sbox getViaXY] x y
            set cuts {}
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "V1"} {
                    lappend cuts [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
            if {![llength $cuts]} continue
            set x0 [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 0}]]
            set y0 [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 1}]]
            set x1 [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 2}]]
            set y1 [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 3}]]
            odb::dbObstruction_create $block $v1 [expr {$x0 - $margin_x}] [expr {$y1 + $gap}] \
                [expr {$x1 + $margin_x}] [expr {$y1 + $reach_y}]
            odb::dbObstruction_create $block $v1 [expr {$x0 - $margin_x}] [expr {$y0 - $reach_y}] \
                [expr {$x1 + $margin_x}] [expr {$y0 - $gap}]
            incr stacks
        }
    }
}
if {!$stacks} {
    error "found no V1 cuts of the grid"
}
puts "via keep-out: V1 obstructions beside $stacks grid cut stacks"
