# slices that the tree clocks early get delay buffers in front of their clk pins, so every slice's registers
# see the clock at the latency that the slice views assume
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc slice_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

set slice_pins [get_pins -of_objects [get_cells -filter "ref_name == lff_slice"] -filter "direction == input && name == clk"]
if {[llength $slice_pins] != 8} {
    error "expected the clk pins of 8 slices, found [llength $slice_pins]"
}
set arrivals [lsort -real [lmap pin $slice_pins {slice_arrival $pin}]]
set target [expr {([lindex $arrivals 3] + [lindex $arrivals 4]) / 2.0}]
puts [format "cts: slice clk arrivals %.1f to %.1f ps, target %.1f ps" [lindex $arrivals 0] [lindex $arrivals end] $target]

set count 0
foreach pin $slice_pins {
    set name [get_full_name $pin]
    set base [string map {/ _} $name]
    # a buffer adds about 38 ps at the slow corner, so a pin closer than half that to the target gets none
    for {set step 0} {$step < 12 && [slice_arrival $pin] < $target - 20.0} {incr step} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
            -buffer_name ${base}_delay -net_name ${base}_delay
        incr count
        estimate_parasitics -placement
    }
    puts [format "cts: %s at %.1f ps" $name [slice_arrival $pin]]
}
puts "cts: $count delay buffers in front of slice clk pins"
detailed_placement

# the operand outputs are opened to the hold repair between their band buffer and the port; the
# net on the slice side stays closed, so the band buffer itself cannot be removed
set block [ord::get_db_block]
set band_outputs {}
foreach bterm [$block getBTerms] {
    if {[string match {opnd_data*} [$bterm getName]]} {
        set net [$bterm getNet]
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            [$iterm getInst] setDoNotTouch 0
        }
        lappend band_outputs $bterm
    }
}

source $::env(PROJECT_DIR)/flow/cts_post.tcl

# what the repair put there stands in the fence of the band buffer behind it and is legalized into the
# band; the nets are then closed again, since later repairs would place their cells outside the fence
proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "band: net [$net getName] has no driver"
}

set adopted 0
foreach bterm $band_outputs {
    set net [$bterm getNet]
    set chain {}
    while 1 {
        $net setDoNotTouch 1
        set inst [output_driver $net]
        if {![string match {BUF*} [[$inst getMaster] getName]] || [llength $chain] > 8} {
            error "band: [$bterm getName] is driven through [$inst getName], not through its band buffer"
        }
        $inst setDoNotTouch 1
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
        if {[[[output_driver $net] getMaster] isBlock]} break
    }
    set group [[lindex $chain end] getGroup]
    foreach buffer [lrange $chain 0 end-1] {
        if {[$buffer getGroup] eq "NULL"} {
            $group addInst $buffer
        }
        incr adopted
    }
}
utl::info FLW 714 "band: $adopted hold buffers on [llength $band_outputs] operand outputs, all in the band"
detailed_placement
check_placement -verbose
