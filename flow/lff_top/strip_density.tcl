# cell area in the north strip above each slice, each column reaching to the middle of the channels beside it
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lff_slice"} {
        lappend slices [list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
    }
}
if {[llength $slices] != 8} {
    error "strip: expected 8 slices, found [llength $slices]"
}
set slices [lsort -integer -index 1 $slices]
set south [tcl::mathfunc::max {*}[lmap slice $slices {lindex $slice 3}]]
set north [$core yMax]

set columns {}
for {set i 0} {$i < 8} {incr i} {
    lassign [lindex $slices $i] name west east
    if {$i == 0} {
        set west [$core xMin]
    } else {
        set west [expr {($west + [lindex $slices [expr {$i - 1}] 2]) / 2}]
    }
    if {$i == 7} {
        set east [$core xMax]
    } else {
        set east [expr {($east + [lindex $slices [expr {$i + 1}] 1]) / 2}]
    }
    lappend columns [list $name $west $east]
}

# fill, decap, taps and end caps hold no logic
set area [dict create]
set count [dict create]
foreach column $columns {
    dict set area [lindex $column 0] 0.0
    dict set count [lindex $column 0] 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $south || $y > $north} continue
    foreach column $columns {
        lassign $column name west east
        if {$x >= $west && $x < $east} {
            dict set area $name [expr {[dict get $area $name] + [$box dx] * [$box dy] / double($dbu * $dbu)}]
            dict incr count $name
            break
        }
    }
}

foreach column $columns {
    lassign $column name west east
    set size [expr {($east - $west) * ($north - $south) / double($dbu * $dbu)}]
    puts [format "strip: %s x %.2f to %.2f, %d cells, %.1f of %.1f um2, %.1f%%" $name \
        [expr {$west / double($dbu)}] [expr {$east / double($dbu)}] [dict get $count $name] \
        [dict get $area $name] $size [expr {100.0 * [dict get $area $name] / $size}]]
}
