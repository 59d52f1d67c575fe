foreach name {SLICE_NETLIST TOP_NETLIST SLICE_SPEF TOP_SPEF} {
    if {![file exists $::env($name)]} {
        error "$name $::env($name) does not exist, and flat timing runs only on extracted parasitics"
    }
}

foreach library $::env(LIBERTY) {
    read_liberty $library
}
if {[llength [get_lib_cells -quiet */lff_slice]]} {
    error "a Liberty view of lff_slice is loaded, which would stand in for the slice's netlist"
}

# both levels, the slices as instances of the slice's own netlist
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design lff_top]} {
    error "lff_top does not link from the two netlists and the Liberty"
}

# cells without a Liberty view may stand only where nothing connects to them, as taps do
set boxes {}
foreach cell [get_cells -hier *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $cell]]} {
        error "[get_full_name $cell] ([get_property $cell ref_name]) is connected and has no Liberty view"
    }
    dict incr boxes [get_property $cell ref_name]
}
set slices [lmap cell [get_cells -filter "ref_name == lff_slice"] { get_full_name $cell }]
if {![llength $slices]} {
    error "lff_top has no instance of lff_slice"
}
foreach slice $slices {
    if {![get_property [get_cells $slice] is_hierarchical]} {
        error "$slice is linked as a leaf cell, not as the slice's netlist"
    }
}

# parasitics, one extraction of the slice for every copy
read_spef $::env(TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
}

# the port budgets count from the registers that the top alone takes (its own sign-off's), given as CLOCK PIN pairs;
# the slices' registers and SRAMs, clocked through the slices' own trees, would else move them
set ::port_reference {}
if {[llength $::env(PORT_REFERENCE)] != 6} {
    error "PORT_REFERENCE is not three CLOCK PIN pairs: $::env(PORT_REFERENCE)"
}
foreach {clock pin} $::env(PORT_REFERENCE) {
    puts "reference: $clock $pin"
    if {$pin eq "none"} continue
    if {![llength [get_pins -quiet $pin]]} {
        error "reference register pin $pin of $clock is not in the flat design"
    }
    dict set ::port_reference $clock $pin
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the top's constraints time each slice by its view, so the SRAMs inside get the slice's derate for their typical-only view here
set sram [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -early 0.90 $sram
set_timing_derate -cell_delay -cell_check -late 1.10 $sram

puts "flat: design lff_top"
puts "flat: mode $::env(MODE)"
puts "flat: corner $::env(CORNER)"
puts "flat: slices [llength $slices]"
puts "flat: top_spef $::env(TOP_SPEF)"
puts "flat: slice_spef $::env(SLICE_SPEF)"
puts "flat: unconnected_cells [tcl::mathop::+ 0 {*}[dict values $boxes]]"

# annotation
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "report_parasitic_annotation gave no counts: $annotation"
}
set missing [expr {$unannotated + $partial}]
puts "flat: unannotated $missing"
if {$missing > $::env(MAX_UNANNOTATED)} {
    error "$missing drivers lack parasitics, more than the $::env(MAX_UNANNOTATED) allowed"
}

# the level of a pin: a slice instance or the top
proc level {pin slices} {
    set head [lindex [split [get_full_name $pin] /] 0]
    expr {$head in $slices ? $head : "top"}
}

set boundary [get_pins -of_objects [get_cells $slices]]

foreach {side check} {max setup min hold} {
    set worst [worst_slack -$side]
    puts "flat: ${check}_wns [format %.1f $worst]"
    puts "flat: ${check}_tns [format %.1f [total_negative_slack -$side]]"

    # violating endpoints by where their paths start and end
    set counts [dict create slice 0 top 0 crossing 0]
    set violations 0
    foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_property $end slack] >= 0} continue
        incr violations
        set from [level [get_property $end startpoint] $slices]
        set to [level [get_property $end endpoint] $slices]
        dict incr counts [expr {$from ne $to ? "crossing" : $from eq "top" ? "top" : "slice"}]
    }
    puts "flat: ${check}_violations $violations"
    dict for {where count} $counts {
        puts "flat: ${check}_violations_$where $count"
    }

    # paths across the slice boundary
    set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -endpoint_path_count 1]
    if {![llength $crossing]} {
        error "no $check path crosses the slice boundary"
    }
    set worst_crossing [tcl::mathfunc::min {*}[lmap end $crossing { get_property $end slack }]]
    puts "flat: ${check}_crossing_wns [format %.1f $worst_crossing]"

    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end
    report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
    report_checks -path_delay $side -through $boundary -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout}
}

puts "flat: done"
