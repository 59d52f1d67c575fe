set block [ord::get_db_block]
set core [$block getCoreArea]

set slices {}
set slice_north 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lff_slice"} continue
    if {![regexp {u_slice(\d+)$} [$inst getName] -> byte]} {
        error "columns: slice [$inst getName] carries no byte number"
    }
    lappend slices [list $byte $inst]
    set slice_north [expr {max($slice_north, [[$inst getBBox] yMax])}]
}

# the strip starts at the lowest row above the slices
set strip_south [$core yMax]
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y >= $slice_north} {
        set strip_south [expr {min($strip_south, $y)}]
    }
}

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# driver of a net and the buffers and inverters before it, empty where a port drives the net
proc driver_chain {net} {
    set chain {}
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return {}
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq "NULL"} {
            return {}
        }
        lappend chain $driver
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return $chain
        }
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
                break
            }
        }
    }
    return {}
}

# a register outside the strip over its slice goes to the x of the pin that it drives, or the
# nearest x over the slice, in its own row; its inverter goes along, and its buffers are removed
# so that the repair that follows buffers the longer input side
proc into_window {name registers targets west east south north} {
    set moved 0
    set buffers {}
    foreach register $registers {
        lassign [$register getLocation] x y
        set master [$register getMaster]
        set width [$master getWidth]
        set height [$master getHeight]
        if {$x >= $west && $x + $width <= $east && $y >= $south && $y + $height <= $north} continue
        if {[dict exists $targets $register]} {
            set x [dict get $targets $register]
        }
        set x [expr {max($west, min($east - $width, $x))}]
        set y [expr {max($south, min($north - $height, $y))}]
        $register setLocation $x $y
        incr moved
        if {![dict exists $targets chain:$register]} continue
        foreach inst [dict get $targets chain:$register] {
            if {[string match INV* [[$inst getMaster] getName]]} {
                $inst setLocation $x $y
            } else {
                lappend buffers $inst
            }
        }
    }

    # an empty list would take every buffer of the design
    set buffers [lsort -unique $buffers]
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
    utl::info FLW 711 "$name: $moved of [llength $registers] cells moved, [llength $buffers] buffers removed"
}

# column registers and clock gates, into the strip over their slice
foreach entry $slices {
    lassign $entry byte slice
    set pattern "u_*.column\\\[$byte\\\].*"
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [plain_name $inst]]} {
            lappend registers $inst
        }
    }
    set targets {}
    foreach iterm [$slice getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set chain [driver_chain [$iterm getNet]]
        set root [lindex $chain end]
        if {![llength $chain] || ![string match $pattern [plain_name $root]]} continue
        set pin [$iterm getBBox]
        dict set targets $root [expr {([$pin xMin] + [$pin xMax]) / 2}]
        dict lappend targets chain:$root {*}[lrange $chain 0 end-1]
    }
    set box [$slice getBBox]
    into_window column_$byte $registers $targets [$box xMin] [$box xMax] $strip_south [$core yMax]
}
