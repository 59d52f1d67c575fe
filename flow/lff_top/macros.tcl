# slices as columns along the south of the core, byte 0 at the west, channels between them
set channel 8.64
# a band of rows under the slices holds the buffers of the south data ports next to their pins
set band 2.7
set block [ord::get_db_block]
set core [$block getCoreArea]
set west [expr {[$core xMin] / 1000.0}]
set south [expr {[$core yMin] / 1000.0 + $band}]

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lff_slice"} continue
    if {![regexp {u_slice(\d+)$} [$inst getName] -> byte]} {
        error "slice [$inst getName] carries no byte number"
    }
    set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
    place_macro -macro_name [$inst getName] -location [list [expr {$west + $byte * ($width + $channel)}] $south] -orientation R0
    $inst setPlacementStatus FIRM
    lappend slices [list $byte $inst]
}

# the south control nets of each channel turn into the strip's lowest rows above it, so global
# placement keeps its cells out of a window there, with soft blockages because every row's taps lie
# under them and legalization may still use the window
set mouth_height 10.8
set mouth_reach 12.96
set dbu [$block getDbUnitsPerMicron]
set slices [lsort -integer -index 0 $slices]
for {set byte 1} {$byte < [llength $slices]} {incr byte} {
    set west_box [[lindex $slices [expr {$byte - 1}] 1] getBBox]
    set east_box [[lindex $slices $byte 1] getBBox]
    set bottom [expr {[$west_box yMax] + round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
    set blockage [odb::dbBlockage_create $block \
        [expr {[$west_box xMax] - round($mouth_reach * $dbu)}] $bottom \
        [expr {[$east_box xMin] + round($mouth_reach * $dbu)}] [expr {$bottom + round($mouth_height * $dbu)}]]
    $blockage setSoft
}
