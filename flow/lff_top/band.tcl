# the band of rows under each slice holds only the buffers of its south data ports, each straight below the
# slice pin that it serves; a net between two channels that crossed under a slice found no room to pass
# (run top-route-10), so an exclusive fence over each slice's band keeps every other cell out
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer_cell BUFx2_ASAP7_75t_R
set master [[ord::get_db] findMaster $buffer_cell]
set buffer_width [$master getWidth]

set slices {}
set band_north 0
set slices_west [$core xMax]
set slices_east [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lff_slice"} continue
    lappend slices $inst
    set box [$inst getBBox]
    set band_north [expr {max($band_north, [$box yMin])}]
    set slices_west [expr {min($slices_west, [$box xMin])}]
    set slices_east [expr {max($slices_east, [$box xMax])}]
}

# rows of the band, each with the site spans that its taps take
set taps {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $band_north} {
        dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {[$box yMax] > $band_north || [$box xMin] > $slices_west || [$box xMax] < $slices_east} continue
    set taken {}
    if {[dict exists $taps $y]} {
        set taken [dict get $taps $y]
    }
    lappend rows [list $row $taken]
}
if {![llength $rows]} {
    error "band: no row under the slices"
}

proc free_at {taken lo hi} {
    foreach span $taken {
        if {$lo < [lindex $span 1] && [lindex $span 0] < $hi} {
            return 0
        }
    }
    return 1
}

# each buffer on the site nearest below its pin, in the next row round, shifted along that row only
# where a tap or an earlier buffer stands
set index 0
set placed 0
foreach slice $slices {
    foreach iterm [$slice getITerms] {
        if {![regexp {^(opnd_data|res_data)\[} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        set bterms [$net getBTerms]
        if {[llength $bterms] != 1 || [llength [$net getITerms]] != 1} {
            error "band: [$slice getName]/[[$iterm getMTerm] getName] is not joined to exactly one port"
        }
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {[[lindex $bterms 0] getIoType] eq "INPUT"} {
            set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [sta::find_pin [$slice getName]/[[$iterm getMTerm] getName]] \
                -buffer_name band_input -net_name band_input]
        } else {
            set buffer [insert_buffer -buffer_cell $buffer_cell -net [sta::find_net [$net getName]] -buffer_name band_output -net_name band_output]
        }
        set inst [$block findInst [get_full_name $buffer]]

        set spot {}
        for {set turn 0} {$turn < [llength $rows] && ![llength $spot]} {incr turn} {
            set entry [lindex $rows [expr {($index + $turn) % [llength $rows]}]]
            lassign $entry row taken
            set origin [lindex [$row getOrigin] 0]
            set site [[$row getSite] getWidth]
            set first [expr {$origin + round(($pin_x - $buffer_width / 2.0 - $origin) / double($site)) * $site}]
            for {set step 0} {$step < 40 && ![llength $spot]} {incr step} {
                foreach lo [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
                    if {$lo < [[$row getBBox] xMin] || $lo + $buffer_width > [[$row getBBox] xMax]} continue
                    if {[free_at $taken $lo [expr {$lo + $buffer_width}]]} {
                        set spot [list [expr {($index + $turn) % [llength $rows]}] $lo]
                        break
                    }
                }
            }
        }
        if {![llength $spot]} {
            error "band: no free site under [$slice getName]/[[$iterm getMTerm] getName]"
        }
        lassign $spot row_index lo
        lassign [lindex $rows $row_index] row taken
        lappend taken [list $lo [expr {$lo + $buffer_width}]]
        lset rows $row_index 1 $taken
        $inst setOrient [$row getOrient]
        $inst setLocation $lo [lindex [$row getOrigin] 1]
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        foreach buffer_iterm [$inst getITerms] {
            if {[$buffer_iterm getNet] ne "NULL" && [[$buffer_iterm getNet] getSigType] eq "SIGNAL"} {
                [$buffer_iterm getNet] setDoNotTouch 1
            }
        }
        incr index
        incr placed
    }
}

# the band under each slice is a fence of its own port buffers alone; the channels' feet stay open
foreach slice $slices {
    set box [$slice getBBox]
    set name band_[$slice getName]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [$box xMin] [$core yMin] [$box xMax] $band_north
    set group [odb::dbGroup_create $region $name]
    foreach iterm [$slice getITerms] {
        if {![regexp {^(opnd_data|res_data)\[} [[$iterm getMTerm] getName]]} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getInst] ne $slice} {
                $group addInst [$other getInst]
            }
        }
    }
}
utl::info FLW 713 "band: $placed port buffers placed under their pins, in [llength $slices] fences"
