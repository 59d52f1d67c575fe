# south edge: operand lanes 0-7, the six result buses, operand lanes 8-15, each in lane order from west to
# east, spread at five M5 tracks so that the top's ports can stand straight below them
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die dx] / 1000.0}]
set die_height [expr {[$die dy] / 1000.0}]

proc bus_bits {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set south [bus_bits opnd_data 0 63]
for {set bus 0} {$bus < 6} {incr bus} {
    lappend south "res_valid\[$bus\]" {*}[bus_bits res_data [expr {8 * $bus}] [expr {8 * $bus + 7}]]
}
lappend south {*}[bus_bits opnd_data 64 127]

set pitch [expr {5 * 0.048}]
set x [expr {round(($die_width - [llength $south] * $pitch) / 2 / 0.048) * 0.048 + 0.012}]
foreach pin $south {
    place_pin -pin_name $pin -layer M5 -location [list $x 0] -pin_size {0.024 0.084} -force_to_die_boundary
    set x [expr {$x + $pitch}]
}

# north edge: everything else, with the clock in the middle
set north {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {$name in $south || $name eq "clk"} continue
    lappend north $name
}
set_io_pin_constraint -region top:* -pin_names $north
# the clock stands on an even M5 track, as the other north pins do, so that it keeps a free track on either side
set clock_x [expr {0.012 + 0.096 * round(($die_width / 2 - 0.012) / 0.096)}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_height] -pin_size {0.024 0.084} -force_to_die_boundary
