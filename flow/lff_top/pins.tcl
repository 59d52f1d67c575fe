set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die dx] / 1000.0}]
set die_height [expr {[$die dy] / 1000.0}]
set placed {}

# south data bytes straight below the slice pin that each one feeds or is fed by
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lff_slice"} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^(opnd_data|res_data)\[} [[$iterm getMTerm] getName]]} continue
        set bterms [[$iterm getNet] getBTerms]
        if {[llength $bterms] != 1} {
            error "[$inst getName]/[[$iterm getMTerm] getName] does not reach exactly one port"
        }
        set name [[lindex $bterms 0] getName]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.084} -force_to_die_boundary
        lappend placed $name
    }
}

# south control fields in the channels, operand lanes in lane order from west to east, and the result
# control between lanes 7 and 8, so that it enters near the middle of the strip, from where its stages
# reach the tag checks of every lane; res_valid, which enables result stage 0 of all eight slices,
# joins the middle channel
set lanes [llength [get_ports opnd_valid*]]
set buses [llength [get_ports res_valid*]]
set operands {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set pins [list "opnd_valid\[$lane\]" "opnd_ready\[$lane\]"]
    for {set field 0} {$field < 3} {incr field} {
        lappend pins "opnd_owed\[[expr {3 * $lane + $field}]\]"
    }
    for {set bit 0} {$bit < 27} {incr bit} {
        lappend pins "opnd_tag\[[expr {27 * $lane + $bit}]\]"
    }
    lappend operands $pins
}
set results {}
for {set bus 0} {$bus < $buses} {incr bus} {
    lappend results "res_thread\[$bus\]" "res_dst_valid\[$bus\]"
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend results "res_dst_reg\[[expr {4 * $bus + $bit}]\]"
    }
    for {set bit 0} {$bit < 3} {incr bit} {
        lappend results "res_dst_fields\[[expr {3 * $bus + $bit}]\]"
    }
    for {set bit 0} {$bit < 9} {incr bit} {
        lappend results "res_tag\[[expr {9 * $bus + $bit}]\]"
    }
}
set half [expr {$lanes / 2}]
set control [concat {*}[lrange $operands 0 [expr {$half - 1}]] $results {*}[lrange $operands $half end]]

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lff_slice"} {
        lappend slices [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set slices [lsort -integer -index 0 $slices]
set channels [expr {[llength $slices] - 1}]
set valids {}
for {set bus 0} {$bus < $buses} {incr bus} {
    lappend valids "res_valid\[$bus\]"
}
set first 0
for {set channel 0} {$channel < $channels} {incr channel} {
    set last [expr {($channel + 1) * [llength $control] / $channels}]
    set pins [lrange $control $first [expr {$last - 1}]]
    if {$channel == $channels / 2} {
        lappend pins {*}$valids
    }
    set west [expr {[lindex $slices $channel 1] / 1000.0 + 0.2}]
    set east [expr {[lindex $slices [expr {$channel + 1}] 0] / 1000.0 - 0.2}]
    set_io_pin_constraint -region bottom:$west-$east -pin_names $pins
    set first $last
}
lappend placed {*}$control {*}$valids

# clock and core reset in the middle of the north edge
set middle [expr {round($die_width / 2 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $middle $die_height] -pin_size {0.024 0.084} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$middle + 0.96}] $die_height] -pin_size {0.024 0.084} -force_to_die_boundary
lappend placed clk rst_n

# dispatch, retire and flush on the north edge, register port east, test access and scan west
set north {}
set east {}
set west {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $placed} continue
    if {[string match rp_* $name]} {
        lappend east $name
    } elseif {[regexp {^(tck|tms|tdi|tdo|trst_n|scan_|test_mode)} $name]} {
        lappend west $name
    } elseif {[regexp {^(disp_|ret_|flush_|core_ready)} $name]} {
        lappend north $name
    } else {
        error "port $name has no edge"
    }
}
set_io_pin_constraint -region top:* -pin_names $north
set_io_pin_constraint -region right:* -pin_names $east
set_io_pin_constraint -region left:* -pin_names $west
