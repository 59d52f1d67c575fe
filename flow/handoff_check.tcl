# A hand-off SDC read by itself in a session of its own, started in the hand-off folder, on the level's netlist and
# SPEF with the libraries of one corner. Any message from reading it fails the check. Its worst port slacks
# (flow/port_slack.tcl) must equal those of the sign-off constraints (SIGNOFF_PORTS, their "ports:" line) at the
# inputs within 0.05 ps and be no larger at the outputs, where the sign-off credits clock reconvergence pessimism
# that a number from the pin cannot carry. Prints "handoff check: SDC PASS" or fails.
source [file join [file dirname [info script]] port_slack.tcl]

foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
set sdc $::env(SDC)
if {[file dirname $sdc] ne "."} {
    error "$sdc is not in the session's own folder"
}
with_output_to_variable messages {read_sdc $sdc}
if {[string trim $messages] ne ""} {
    puts $messages
    error "reading $sdc gave messages"
}

set line [port_slack]
puts $line
set expected $::env(SIGNOFF_PORTS)
if {[llength $expected] != 13 || [lindex $expected 0] ne "ports:"} {
    error "SIGNOFF_PORTS is not a ports: line: $expected"
}
set failed {}
foreach {name side value} [lrange $line 1 end] {name2 side2 signoff} [lrange $expected 1 end] {
    if {$name ne $name2 || $side ne $side2} {
        error "SIGNOFF_PORTS has $name2 $side2 where $name $side was expected"
    }
    set difference [expr {$value - $signoff}]
    puts [format "handoff check: %s %s %.4f against the sign-off's %.4f (%+.4f)" $name $side $value $signoff $difference]
    if {$name eq "inputs" ? abs($difference) > 0.05 : $difference > 0.05} {
        lappend failed "$name $side"
    }
}
if {[llength $failed]} {
    error "handoff check: $sdc FAIL at [join $failed {, }]"
}
puts "handoff check: $sdc PASS"
