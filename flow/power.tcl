foreach lef $::env(LEF) {
    read_lef $lef
}
foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
}
read_def $::env(DEF)
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)

# the kit states no resistance for M8 and M9, which stops the grid analysis: take M7's per square
set tech [ord::get_db_tech]
set m7_resistance [[$tech findLayer M7] getResistance]
foreach name {M8 M9} {
    [$tech findLayer $name] setResistance $m7_resistance
}

set out $::env(OUT)
file mkdir $out
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set stream [open $out/parasitics w]
puts $stream $parasitics
close $stream

# fixed power of macros, by master or instance, for the grid alone
set fixed_milliwatts 0.0
if {$::env(MACRO_POWER) ne ""} {
    set stream [open $::env(MACRO_POWER)]
    foreach {name milliwatts} [read $stream] {
        set insts [get_cells -hierarchical -quiet -filter "ref_name == $name"]
        if {[llength $insts] == 0} {
            set insts [get_cells -quiet $name]
        }
        if {[llength $insts] == 0} {
            error "power: no macro or instance $name"
        }
        foreach inst $insts {
            set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$milliwatts * 1e-3}]
            set fixed_milliwatts [expr {$fixed_milliwatts + $milliwatts}]
        }
    }
    close $stream
}
set stream [open $out/fixed_mw w]
puts $stream $fixed_milliwatts
close $stream

# every source must land on a wire of its own net, on that net's highest layer
if {$::env(SOURCES) ne ""} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    foreach net {VDD VSS} {
        set wires {}
        set top_level 0
        foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    continue
                }
                set level [[$wire getTechLayer] getRoutingLevel]
                if {$level > $top_level} {
                    set top_level $level
                    set wires {}
                }
                if {$level == $top_level} {
                    lappend wires [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                }
            }
        }
        set stream [open $::env(SOURCES)/$net.vsrc]
        foreach line [split [string trim [read $stream]] "\n"] {
            lassign [split $line ,] x y
            set x [expr {round($x * $units)}]
            set y [expr {round($y * $units)}]
            set landed 0
            foreach box $wires {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set landed 1
                    break
                }
            }
            if {!$landed} {
                error "power: the $net source at $line lands on no $net wire of its top layer"
            }
        }
        close $stream
    }
}

set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0

# every copy of the level with its own activity
set stream [open $::env(ACTIVITY)]
set activity [read $stream]
close $stream
dict for {name scope} [dict get $activity scopes] {
    # a pin that this copy's dump leaves out must not keep the last copy's activity
    unset_power_activity -pins [get_pins -hierarchical *] -input_ports [get_ports *]
    read_vcd -nets -scope $scope -begin_time [dict get $activity begin] -end_time [dict get $activity end] \
        [dict get $activity vcd]
    report_activity_annotation -report_unannotated > $out/$name.activity.rpt
    report_power -format json > $out/$name.power.json

    if {$::env(GRID)} {
        foreach net {VDD VSS} {
            if {$::env(SOURCES) ne ""} {
                analyze_power_grid -net $net -vsrc $::env(SOURCES)/$net.vsrc -voltage_file $out/$name.$net.csv
            } else {
                # a block is fed over its supply pins, every node of its highest supply layer a source
                analyze_power_grid -net $net -source_type FULL -voltage_file $out/$name.$net.csv
            }
        }
    }
}
