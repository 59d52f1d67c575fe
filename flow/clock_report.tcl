foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(DESIGN_DB)
set design [[ord::get_db_block] getName]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# parasitics
set unannotated {}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted, [file tail $::env(SPEF)]"
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
        error "report_parasitic_annotation gave no count: $annotation"
    }
    foreach line [split $annotation \n] {
        if {[string match "Found *" $line] || [string trim $line] eq ""} continue
        dict set unannotated [string trim $line] 1
    }
    append parasitics ", $count drivers unannotated"
} else {
    set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : "placement"}]
    if {$estimate ni {placement global_routing}} {
        error "ESTIMATE is $estimate, not placement or global_routing"
    }
    estimate_parasitics -$estimate
    set parasitics "estimated from $estimate"
}

# limits in ps, as KEY=VALUE for every clock or CLOCK:KEY=VALUE for one
set judged {latency_max skew port_skew port_offset sram_offset block_offset}
set limits {}
foreach item [expr {[info exists ::env(CLOCK_LIMITS)] ? $::env(CLOCK_LIMITS) : ""}] {
    if {![regexp {^(?:([^:=]+):)?([a-z_]+)=([0-9.]+)$} $item -> name key value] || $key ni $judged} {
        error "clock limit $item is not KEY=PS or CLOCK:KEY=PS with a key among $judged"
    }
    if {$name ne "" && ![llength [get_clocks -quiet $name]]} {
        error "clock limit $item names no clock of the constraints"
    }
    dict set limits [expr {$name eq "" ? "*" : $name}] $key $value
}

# mean latency of each hardened block's clock pin, as CELL/PIN VALUE pairs
set block_latency [expr {[info exists ::env(BLOCK_LATENCY)] ? $::env(BLOCK_LATENCY) : ""}]
if {[llength $block_latency] % 2} {
    error "BLOCK_LATENCY is not a list of CELL/PIN and ps pairs: $block_latency"
}

proc ps {value} {
    format %.1f $value
}

proc stats {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

# latency of a clock pin from its clock's source edge, midway between the early and the late arrival
proc latency {pin clock edge} {
    set name [get_name $clock]
    set mark [expr {$edge eq "rise" ? "^" : "v"}]
    set origin [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
    with_output_to_variable text {report_arrival -digits 3 $pin}
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} [string trim $line] -> line_clock line_mark rise_early rise_late fall_early fall_late]} continue
        if {$line_clock ne $name || $line_mark ne $mark} continue
        foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
            if {[string is double -strict $early] && [string is double -strict $late]} {
                return [expr {($early + $late) / 2.0 - $origin}]
            }
        }
    }
    error "no arrival of $name $edge at [get_full_name $pin] in: $text"
}

# registers on port paths
set port_registers {}
set inputs [all_inputs -no_clocks]
if {[llength $inputs]} {
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $end endpoint_clock_pin]
        if {$pin ne "" && $pin ne "NULL"} {
            dict set port_registers [get_full_name $pin] 1
        }
    }
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    if {[get_property $start is_port]} continue
    foreach pin [get_pins -of_objects [get_property $start instance] -filter is_register_clock] {
        dict set port_registers [get_full_name $pin] 1
    }
}

puts "clock report: $design, [file tail $::env(SDC)], $::env(CORNER) corner, parasitics $parasitics"
set problems {}
set checked 0

foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} continue
    set name [get_name $clock]

    # sinks by kind, over the clock network from the source up to register clock pins
    set sources [get_property $clock sources]
    set edges {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins -edge_triggered] {
            dict set edges [get_full_name $pin] $edge
        }
    }
    set root_nets [lmap net [get_nets -quiet -of_objects $sources] { get_full_name $net }]
    set registers {}
    set srams {}
    set blocks {}
    set tree_cells {}
    set on_root 0
    set bare_nets 0
    foreach pin [get_fanout -from $sources] {
        if {[dict exists $unannotated [get_full_name $pin]]} {
            incr bare_nets
        }
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
        if {$clock ni [get_property $pin clocks]} continue
        set cell [get_property $pin instance]
        set label [get_full_name $pin]
        set root [expr {[get_full_name [get_property $pin net]] in $root_nets}]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            if {!$root} {
                dict set tree_cells [get_full_name $cell] 1
            }
            continue
        }
        if {$root} {
            incr on_root
        }
        if {[get_property $cell is_clock_gate]} continue
        if {[get_property $cell is_memory]} {
            dict set srams $label [latency $pin $clock rise]
        } elseif {[get_property $cell is_macro]} {
            set port [get_property $cell ref_name]/[get_property [get_property $pin liberty_port] name]
            dict set blocks $label [list [latency $pin $clock rise] $port [get_full_name $cell]]
        } elseif {[dict exists $edges $label]} {
            dict set registers $label [latency $pin $clock [dict get $edges $label]]
        }
    }
    puts "clock: $name registers [dict size $registers]"
    if {$bare_nets} {
        lappend problems "$name has $bare_nets nets without parasitics from the SPEF"
    }
    if {![dict size $registers]} {
        lappend problems "$name reaches no register"
        continue
    }

    # a built tree has buffers or inverters beyond the source net, and no sink on that net
    puts "clock: $name tree_cells [dict size $tree_cells]"
    puts "clock: $name sinks_on_source_net $on_root"
    if {![dict size $tree_cells] || $on_root} {
        lappend problems "$name has no built tree ([dict size $tree_cells] tree cells, $on_root sinks on the source net)"
        continue
    }

    # registers
    lassign [stats [dict values $registers]] low mean high
    set ranked [lsort -real -stride 2 -index 1 $registers]
    puts "clock: $name latency_min [ps $low]"
    puts "clock: $name latency_mean [ps $mean]"
    puts "clock: $name latency_max [ps $high]"
    puts "clock: $name earliest [lindex $ranked 0]"
    puts "clock: $name latest [lindex $ranked end-1]"
    set figures [dict create latency_max $high skew [expr {$high - $low}]]
    puts "clock: $name skew [ps [dict get $figures skew]]"

    # registers on port paths
    set at_ports [dict filter $registers script {pin time} { dict exists $port_registers $pin }]
    puts "clock: $name port_registers [dict size $at_ports]"
    if {[dict size $at_ports]} {
        lassign [stats [dict values $at_ports]] port_low port_mean port_high
        dict set figures port_skew [expr {$port_high - $port_low}]
        dict set figures port_offset [expr {max($port_high - $mean, $mean - $port_low)}]
        puts "clock: $name port_latency_min [ps $port_low]"
        puts "clock: $name port_latency_max [ps $port_high]"
        puts "clock: $name port_skew [ps [dict get $figures port_skew]]"
        puts "clock: $name port_offset [ps [dict get $figures port_offset]]"
    }

    # SRAM clock pins against the registers
    puts "clock: $name sram_pins [dict size $srams]"
    if {[dict size $srams]} {
        lassign [stats [dict values $srams]] sram_low sram_mean sram_high
        dict set figures sram_offset [expr {max(abs($sram_low - $mean), abs($sram_high - $mean))}]
        set ranked [lsort -real -stride 2 -index 1 $srams]
        puts "clock: $name sram_latency_min [ps $sram_low]"
        puts "clock: $name sram_latency_mean [ps $sram_mean]"
        puts "clock: $name sram_latency_max [ps $sram_high]"
        puts "clock: $name sram_offset_min [ps [expr {$sram_low - $mean}]]"
        puts "clock: $name sram_offset_max [ps [expr {$sram_high - $mean}]]"
        puts "clock: $name sram_earliest [lindex $ranked 0]"
        puts "clock: $name sram_latest [lindex $ranked end-1]"
    }

    # hardened blocks: arrival at the pin plus the block's own mean latency, against the registers
    puts "clock: $name block_pins [dict size $blocks]"
    set offsets {}
    dict for {pin entry} $blocks {
        lassign $entry time port instance
        if {![dict exists $block_latency $port]} {
            error "no mean latency given for $port, the clock pin of $instance"
        }
        set total [expr {$time + [dict get $block_latency $port]}]
        puts "clock: $name block_arrival/$instance [ps $time]"
        puts "clock: $name block_total/$instance [ps $total]"
        puts "clock: $name block_offset/$instance [ps [expr {$total - $mean}]]"
        lappend offsets [expr {$total - $mean}]
    }
    if {[llength $offsets]} {
        lassign [stats $offsets] block_low block_mean block_high
        dict set figures block_offset [expr {max(abs($block_low), abs($block_high))}]
        puts "clock: $name block_offset_min [ps $block_low]"
        puts "clock: $name block_offset_max [ps $block_high]"
    }

    # limits, a clock's own over those for every clock
    set general [expr {[dict exists $limits *] ? [dict get $limits *] : {}}]
    set own [expr {[dict exists $limits $name] ? [dict get $limits $name] : {}}]
    dict for {key limit} [dict merge $general $own] {
        if {![dict exists $figures $key]} {
            if {[dict exists $own $key]} {
                error "limit $name:$key has no figure on clock $name"
            }
            puts "limit: $name $key not judged, no such sinks on this clock"
            continue
        }
        set value [dict get $figures $key]
        incr checked
        if {$value > $limit} {
            puts "limit: $name $key [ps $value] over [ps $limit]"
            lappend problems "$name $key [ps $value] over [ps $limit]"
        } else {
            puts "limit: $name $key [ps $value] within [ps $limit]"
        }
    }
}

if {[llength $problems]} {
    puts "clock report: FAIL, [join $problems {; }]"
    exit 1
}
if {![dict size $limits]} {
    puts "clock report: reported, no limits given"
} else {
    puts "clock report: PASS, $checked limits met"
}
