# The registers that the port budgets of a routed level count from, one for each clock, as its constraint file takes
# them (at_mean_arrival), with the early and late arrival of the rising clock edge at each, in ps after the edge at
# the block's pin, for the hand-off constraints. Prints "reference: CLOCK PIN EARLY LATE", and the worst port slacks
# under these constraints (flow/port_slack.tcl), which the hand-off constraints are held to.
source [file join [file dirname [info script]] port_slack.tcl]

foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(DESIGN_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "$name reaches no register, so its port budgets have no reference"
    }
    set pin [lindex $words [expr {$at + 1}]]
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set head "($name ^) r "
    set start [string first $head $text]
    if {$start < 0 || [scan [string range $text [expr {$start + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival of $name at [get_full_name $pin]: $text"
    }
    puts [format "reference: %s %s %.6f %.6f" $name [get_full_name $pin] $early $late]
}
puts [port_slack]
