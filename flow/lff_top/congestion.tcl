read_db $::env(DESIGN_DB)
source $::env(ROUTING_TCL)

set block [ord::get_db_block]
set core [$block getCoreArea]

# slices, and the strip and band that they leave in the core
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lff_slice"} {
        set box [$inst getBBox]
        lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $slices]} {
    error "congestion: no slice in the design"
}
set slices [lsort -integer -index 0 $slices]
set slice_south [tcl::mathfunc::min {*}[lmap slice $slices {lindex $slice 1}]]
set slice_north [tcl::mathfunc::max {*}[lmap slice $slices {lindex $slice 3}]]

proc region_of {x y} {
    global core slices slice_south slice_north
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
        return margin
    }
    if {$y >= $slice_north} {
        return strip
    }
    if {$y < $slice_south} {
        return band
    }
    foreach slice $slices {
        lassign $slice west south east north
        if {$x >= $west && $x <= $east} {
            return slices
        }
    }
    return channels
}

# cells of the strip against its area
set strip_cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set box [$inst getBBox]
    if {[$box yMin] >= $slice_north} {
        set strip_cells [expr {$strip_cells + [$box getDX] * double([$box getDY])}]
    }
}
set strip_area [expr {double([$core dx]) * ([$core yMax] - $slice_north)}]
puts [format "route: strip %.2f x %.2f um, cells %.0f um2, utilization %.1f%%" \
    [expr {[$core dx] / 1000.0}] [expr {([$core yMax] - $slice_north) / 1000.0}] \
    [expr {$strip_cells / 1e6}] [expr {100.0 * $strip_cells / $strip_area}]]

# route with the flow's layer settings and iteration count, and keep the router's layer table
set report $::env(REPORT)
file delete $report
tee -variable route_log [list global_route -congestion_report_file $report -allow_congestion -congestion_iterations 30 -verbose]

set lines [split $route_log \n]
set first [lsearch -glob $lines "*Final congestion report*"]
if {$first < 0} {
    error "congestion: the router printed no congestion table"
}
set layers {}
set total_overflow ""
foreach line [lrange $lines [expr {$first + 1}] end] {
    if {[regexp {^(Layer|-+)\s*} $line] || [string trim $line] eq ""} continue
    if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> layer resource demand usage max_h max_v overflow]} {
        error "congestion: cannot read the table line '$line'"
    }
    if {$layer eq "Total"} {
        set total_overflow $overflow
        break
    }
    lappend layers [list $layer $resource $demand $usage $overflow]
}
if {$total_overflow eq "" || ![llength $layers]} {
    error "congestion: the congestion table has no total"
}
foreach entry $layers {
    lassign $entry layer resource demand usage overflow
    puts [format "route: %-3s resource %8d demand %8d usage %6.2f%% overflow %d" $layer $resource $demand $usage $overflow]
}
puts "route: total overflow $total_overflow"

# where the crowded gcells lie
set crowded {}
set worst {}
if {[file exists $report]} {
    set stream [open $report]
    set direction ""
    set congestion ""
    while {[gets $stream line] >= 0} {
        if {[regexp {violation type: (\w+) congestion} $line -> direction]} continue
        if {[regexp {congestion:(-?\d+)} $line -> congestion]} continue
        if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} continue
        if {$direction eq "" || $congestion eq ""} {
            close $stream
            error "congestion: report entry without direction or figure near '$line'"
        }
        set x [expr {round(($x0 + $x1) * 500)}]
        set y [expr {round(($y0 + $y1) * 500)}]
        set key "[region_of $x $y] [string tolower $direction]"
        dict incr crowded "$key gcells"
        dict incr crowded "$key tracks" $congestion
        lappend worst [list $congestion [format "(%.1f, %.1f)" [expr {$x / 1000.0}] [expr {$y / 1000.0}]] $key]
        set direction ""
        set congestion ""
    }
    close $stream
} elseif {$total_overflow > 0} {
    error "congestion: overflow of $total_overflow and no report at $report"
}
foreach key [lsort -unique [lmap {name count} $crowded {lrange $name 0 1}]] {
    puts [format "route: %-20s %6d gcells over, %7d tracks" $key [dict get $crowded "$key gcells"] [dict get $crowded "$key tracks"]]
}
foreach entry [lrange [lsort -integer -decreasing -index 0 $worst] 0 4] {
    lassign $entry congestion place key
    puts "route: worst $congestion tracks at $place, $key"
}

if {$total_overflow > 0} {
    error "congestion: global route overflows by $total_overflow tracks"
}
puts "route: no overflow"
