# two rows of three SRAMs in the north of the slice; a and b face a shared pin channel, c faces the east logic
set channel 6.48
set north_gap 2.16
set row_gap 1.08
set block [ord::get_db_block]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster fakeregfile_64x64]
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
set west [expr {[$core xMin] / 1000.0}]
set column_x [list $west [expr {$west + $width + $channel}] [expr {$west + 2 * $width + $channel}]]
set column_orientation {MY R0 MY}
set upper [expr {[$core yMax] / 1000.0 - $north_gap - $height}]
set row_y [list $upper [expr {$upper - $row_gap - $height}]]

foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    if {![regexp {u_sram(\d+)} [$inst getName] -> bus]} {
        error "SRAM [$inst getName] carries no bus number"
    }
    set row [expr {$bus / 3}]
    set column [expr {$bus % 3}]
    place_macro -macro_name [$inst getName] \
        -location [list [lindex $column_x $column] [lindex $row_y $row]] \
        -orientation [lindex $column_orientation $column]
    $inst setPlacementStatus FIRM
}
