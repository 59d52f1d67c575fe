# slices as columns along the south of the core, byte 0 at the west, channels between them
set channel 6.912
# a band of rows under the slices holds the buffers of the south data ports next to their pins
set band 2.7
set core [[ord::get_db_block] getCoreArea]
set west [expr {[$core xMin] / 1000.0}]
set south [expr {[$core yMin] / 1000.0 + $band}]

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "lff_slice"} continue
    if {![regexp {u_slice(\d+)$} [$inst getName] -> byte]} {
        error "slice [$inst getName] carries no byte number"
    }
    set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
    place_macro -macro_name [$inst getName] -location [list [expr {$west + $byte * ($width + $channel)}] $south] -orientation R0
    $inst setPlacementStatus FIRM
}
