# Writes the hand-off SDC of one level, mode and corner: the sign-off constraint file evaluated with every port delay
# as a number from the clock edge at the block's pin, so that the file reads by itself in any timing session.
#
# usage: tclsh scripts/handoff_sdc.tcl MODE_SDC REFERENCES CORNER OUT
#
# MODE_SDC is a mode file of constraints/ (it sources the level's constraint file), run from the repository root.
# REFERENCES holds the lines "reference: CLOCK PIN EARLY LATE" of the routed level at CORNER: the register nearest the
# mean clock arrival that the sign-off constraints count the port budgets from, and the early and late arrival of
# the rising clock edge at its clock pin, in ps after the edge at the block's pin. With a reference pin the timer
# launches an input from that register's clock, late for -max and early for -min, so an input delay becomes budget +
# arrival. It captures an output at that register's clock, early for -max and late for -min, so an output delay
# becomes budget - arrival. It also credits an output path with the clock reconvergence pessimism that the launching
# register shares with the reference register, which a number from the pin cannot carry: the hand-off output
# budgets are tighter than the sign-off's by that credit.

if {$argc != 4} {
    puts stderr "usage: tclsh scripts/handoff_sdc.tcl MODE_SDC REFERENCES CORNER OUT"
    exit 2
}
lassign $argv mode_sdc reference_file corner out_file

set references {}
set handle [open $reference_file]
foreach line [split [read $handle] \n] {
    if {[lindex $line 0] ne "reference:"} continue
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 3]] || ![string is double -strict [lindex $line 4]]} {
        error "handoff sdc: unreadable reference line: $line"
    }
    lassign $line -> clock pin early late
    dict set references $clock [dict create pin $pin early $early late $late]
}
close $handle
if {![dict size $references]} {
    error "handoff sdc: no reference in $reference_file"
}

set lines {}
set used {}

# an argument as SDC text: a query stays a query, anything else is quoted as a Tcl word
proc word {value} {
    if {[regexp {^\[.*\]$} $value]} {
        return $value
    }
    return [list $value]
}

proc emit {command args} {
    set arguments $args
    lappend ::lines [join [concat [list $command] [lmap value $arguments {word $value}]] " "]
}

proc query {command args} {
    set names $args
    set names [string trim [regsub -all {\s+} [join $names " "] " "]]
    if {$names eq ""} {
        return "\[$command\]"
    }
    return "\[$command {$names}\]"
}

# port delay with a reference pin: the number from the clock edge at the pin, for -max (late) and -min (early)
proc port_delay {command args} {
    set arguments $args
    set clock ""
    set reference ""
    set sides {}
    set value ""
    set objects {}
    set rest {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set argument [lindex $arguments $index]
        switch -- $argument {
            -clock { set clock [lindex $arguments [incr index]] }
            -reference_pin { set reference [lindex $arguments [incr index]] }
            -max { lappend sides max }
            -min { lappend sides min }
            -add_delay - -clock_fall - -network_latency_included - -source_latency_included - -rise - -fall {
                lappend rest $argument
            }
            default {
                if {[string match -* $argument]} {
                    error "handoff sdc: $command option $argument is not handled"
                } elseif {$value eq "" && [string is double -strict $argument]} {
                    set value $argument
                } else {
                    lappend objects $argument
                }
            }
        }
    }
    if {$value eq "" || [llength $objects] != 1 || $clock eq ""} {
        error "handoff sdc: $command $arguments has no clock, value or ports"
    }
    if {$reference eq ""} {
        emit $command {*}$arguments
        return
    }
    if {$reference ne "@reference:$clock"} {
        error "handoff sdc: $command refers to $reference, not to the registers of $clock"
    }
    if {![dict exists $::references $clock]} {
        error "handoff sdc: no reference for $clock"
    }
    dict set ::used $clock 1
    if {![llength $sides]} {
        set sides {max min}
    }
    foreach side $sides {
        if {$command eq "set_input_delay"} {
            set number [expr {$value + [dict get $::references $clock [expr {$side eq "max" ? "late" : "early"}]]}]
        } else {
            set number [expr {$value - [dict get $::references $clock [expr {$side eq "max" ? "early" : "late"}]]}]
        }
        emit $command -clock $clock {*}$rest -$side [format %.3f $number] {*}$objects
    }
}

# the constraint files run in an interpreter of their own, with the design's queries and commands as text
set sdc [interp create]
foreach command {get_ports get_clocks get_pins get_cells get_nets get_lib_cells all_inputs all_outputs all_clocks} {
    $sdc alias $command query $command
}
foreach command {create_clock set_clock_uncertainty set_case_analysis set_false_path set_driving_cell set_load
                 set_timing_derate set_max_delay set_min_delay set_multicycle_path set_propagated_clock} {
    $sdc alias $command emit $command
}
foreach command {set_input_delay set_output_delay} {
    $sdc alias $command port_delay $command
}
proc mean_arrival {clock} {
    return [list -clock $clock -reference_pin "@reference:$clock"]
}
$sdc alias at_mean_arrival mean_arrival
proc source_file {file} {
    if {[file normalize $file] eq "/opt/signoff/sdc.tcl"} {
        # the port-budget helper of the sign-off: its at_mean_arrival is answered from the references
        return
    }
    if {![string match constraints/* $file]} {
        error "handoff sdc: sources $file, outside constraints/"
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    $::sdc eval $text
}
$sdc alias source source_file

source_file $mode_sdc

if {[dict size $used] != [dict size $references]} {
    error "handoff sdc: references for [dict keys $references], port delays only on [dict keys $used]"
}

set level [lindex [split [file tail $mode_sdc] .] 0]
set mode [lindex [split [file tail $mode_sdc] .] 1]
set handle [open $out_file w]
puts $handle "# $level, mode $mode, corner $corner: hand-off constraints, generated by scripts/handoff_sdc.tcl from"
puts $handle "# constraints/[file tail $mode_sdc] on the routed $level. Times in ps and loads in fF, the units of the kit's"
puts $handle "# libraries. Nothing is sourced. Every port delay is a number from the rising edge of its clock at the"
puts $handle "# block's pin: the budget of the constraint file plus the arrival of that edge at the block's register"
puts $handle "# nearest the mean clock arrival for inputs (late for -max, early for -min), or minus it for outputs"
puts $handle "# (early for -max, late for -min). The sign-off also credits output paths with the clock reconvergence"
puts $handle "# pessimism shared with that register, which these numbers leave out."
dict for {clock reference} $references {
    puts $handle [format "#   %s: %.3f ps late, %.3f ps early, at %s" $clock [dict get $reference late] \
        [dict get $reference early] [dict get $reference pin]]
}
puts $handle "# The clocks are propagated through the block's own trees, as at sign-off."
foreach line $lines {
    puts $handle $line
}
puts $handle "set_propagated_clock \[all_clocks\]"
close $handle
puts "handoff sdc: $out_file, [llength $lines] commands, port delays from [join [dict keys $references] {, }]"
