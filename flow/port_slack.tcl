# Worst slack of the paths from the inputs and to the outputs, setup (max) and hold (min), as the line
# "ports: inputs max S inputs min S outputs max S outputs min S" (ps); a side with no path fails.
proc port_slack {} {
    set words {}
    foreach {name ends} [list inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
        foreach side {max min} {
            set found [find_timing_paths {*}$ends -path_delay $side -group_path_count 1 -sort_by_slack]
            if {![llength $found]} {
                error "no $side path [lindex $ends 0] the ports"
            }
            set worst [tcl::mathfunc::min {*}[lmap end $found {get_property $end slack}]]
            lappend words $name $side [format %.4f $worst]
        }
    }
    return "ports: [join $words]"
}
