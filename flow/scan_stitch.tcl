set block [ord::get_db_block]
set db [ord::get_db]

# chains of each clock, as clock:first-last
set chains {}
foreach entry $::env(SCAN_CHAINS) {
    if {![regexp {^(\w+):(\d+)(?:-(\d+))?$} $entry -> clock first last]} {
        error "scan stitch: cannot read chain setting $entry"
    }
    if {$last eq ""} {
        set last $first
    }
    set indices {}
    for {set index $first} {$index <= $last} {incr index} {
        lappend indices $index
    }
    dict set chains $clock $indices
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# clock port and polarity behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set inverted 0
    set net [$iterm getNet]
    for {set hop 0} {$hop < 64} {incr hop} {
        if {$net eq "NULL"} break
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(CKINV|INV)} $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan stitch: the clock of [[$iterm getInst] getName] passes through [$inst getName] ($master)"
        }
    }
    error "scan stitch: no clock port found for [[$iterm getInst] getName]"
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# a tie cell that fed only the rewired pin goes with its net
proc release_tie {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} return
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} return
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# flip-flops by clock
set domains {}
set flop_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF([HL])x} $master -> edge]} {
        set kind scan
    } elseif {[regexp {^DFFASR([HL])QN} $master -> edge]} {
        set kind mux
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        error "scan stitch: [$inst getName] ($master) has no scan path"
    } else {
        continue
    }
    if {![$inst isPlaced]} {
        error "scan stitch: [$inst getName] is not placed"
    }
    lassign [clock_root [$inst findITerm CLK]] clock inverted
    set falling [expr {($edge eq "L") != $inverted}]
    set first_stage [string match *sync_stage1_reg* [$inst getName]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend domains $clock [list $inst $kind $x $y $falling $first_stage]
    incr flop_count
}

foreach clock [dict keys $domains] {
    if {![dict exists $chains $clock]} {
        error "scan stitch: [llength [dict get $domains $clock]] flip-flops on $clock, which has no chain"
    }
}
foreach clock [dict keys $chains] {
    if {![dict exists $domains $clock]} {
        error "scan stitch: chains on $clock, which clocks no flip-flop"
    }
}

# serpentine in lanes along the longer side of the region, an even count of them so that the chain
# comes back to the side where it starts (north for upright lanes, west for level ones)
proc serpentine {flops} {
    set xs [lmap flop $flops {lindex $flop 2}]
    set ys [lmap flop $flops {lindex $flop 3}]
    set west [tcl::mathfunc::min {*}$xs]
    set south [tcl::mathfunc::min {*}$ys]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - $west, 1)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - $south, 1)}]
    set pitch [expr {sqrt(3.0 * $width * $height / [llength $flops])}]
    set upright [expr {$height >= $width}]
    set across [expr {$upright ? $width : $height}]
    set lanes [expr {max(1, round($across / $pitch))}]
    if {$lanes > 1 && $lanes % 2} {
        incr lanes
    }

    set keyed {}
    foreach flop $flops {
        lassign $flop inst kind x y
        if {$upright} {
            set lane [expr {min($lanes - 1, int(($x - $west) * $lanes / $across))}]
            set along [expr {$lane % 2 ? $y : -$y}]
        } else {
            set lane [expr {min($lanes - 1, int(($south + $height - $y) * $lanes / $across))}]
            set along [expr {$lane % 2 ? -$x : $x}]
        }
        lappend keyed [list $lane $along $flop]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    return [lmap entry $keyed {lindex $entry 2}]
}

# falling-edge flops go last, and no chain may end on a synchronizer's first stage,
# which the crossing check would then see driving an output without its second stage
proc arrange {flops} {
    set rising [lmap flop $flops {if {[lindex $flop 4]} continue; set flop}]
    set falling [lmap flop $flops {if {![lindex $flop 4]} continue; set flop}]
    set order [concat $rising $falling]
    set last [expr {[llength $order] - 1}]
    if {[lindex $order $last 5]} {
        set edge [lindex $order $last 4]
        for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
            if {![lindex $order $index 5] && [lindex $order $index 4] == $edge} break
        }
        if {$index < 0} {
            error "scan stitch: a chain can only end on a synchronizer's first stage"
        }
        set moved [lindex $order $index]
        lset order $index [lindex $order $last]
        lset order $last $moved
    }
    return $order
}

# regions of equal count from west to east, one a chain
set layout {}
dict for {clock flops} $domains {
    set indices [dict get $chains $clock]
    set count [llength $indices]
    set flops [lsort -integer -index 2 $flops]
    set total [llength $flops]
    for {set region 0} {$region < $count} {incr region} {
        set first [expr {$region * $total / $count}]
        set last [expr {($region + 1) * $total / $count - 1}]
        dict set layout [lindex $indices $region] [list $clock [arrange [serpentine [lrange $flops $first $last]]]]
    }
}

# stitch
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_enable_n NULL
set muxes 0
dict for {index chain} $layout {
    lassign $chain clock flops
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan stitch: no ports for chain $index"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    if {[llength [$previous getITerms]]} {
        error "scan stitch: scan_in\[$index\] already drives logic"
    }

    foreach flop $flops {
        lassign $flop inst kind
        if {$kind eq "scan"} {
            set scan_pin [$inst findITerm SI]
            $scan_pin disconnect
            $scan_pin connect $previous
        } else {
            # no scan twin for an asynchronously cleared flop, and the kit has no mux cell, so an AO22 on
            # scan_en and its complement takes the flop's D
            lassign [$inst getLocation] x y
            set flavor [regsub {^.*_ASAP7_75t_} [[$inst getMaster] getName] {}]
            if {$scan_enable_n eq "NULL"} {
                set scan_enable_n [odb::dbNet_create $block scan_en_n]
                set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$flavor] scan_en_inverter]
                [$inverter findITerm A] connect $scan_enable
                [$inverter findITerm Y] connect $scan_enable_n
                $inverter setLocation $x $y
                $inverter setPlacementStatus PLACED
            }
            set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_$flavor] "[$inst getName]_scan_mux"]
            set data [odb::dbNet_create $block "[$inst getName]_scan_d"]
            set data_pin [$inst findITerm D]
            [$mux findITerm A1] connect [$data_pin getNet]
            [$mux findITerm A2] connect $scan_enable_n
            [$mux findITerm B1] connect $previous
            [$mux findITerm B2] connect $scan_enable
            [$mux findITerm Y] connect $data
            $data_pin disconnect
            $data_pin connect $data
            $mux setLocation $x $y
            $mux setPlacementStatus PLACED
            incr muxes
        }
        set previous [output_net $block $inst]
    }

    # the RTL's tie-low driver of scan_out gives way to the last flop
    set out_net [$scan_out getNet]
    set driver [driver_of $out_net]
    if {$driver eq "NULL"} {
        error "scan stitch: scan_out\[$index\] has no driver"
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[string match BUF* $driver_master]} {
        set input [$driver_inst findITerm A]
        set tie [$input getNet]
        $input disconnect
        $input connect $previous
        release_tie $tie
    } elseif {[string match TIE* $driver_master]} {
        odb::dbInst_destroy $driver_inst
        $scan_out disconnect
        $scan_out connect $previous
        odb::dbNet_destroy $out_net
    } else {
        error "scan stitch: scan_out\[$index\] is driven by [$driver_inst getName] ($driver_master)"
    }
}

# chains of hardened blocks pass straight through to ports of their own
set passed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins [llength [lsearch -all -regexp [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}] {^scan_in\[}]]
    if {!$pins} continue
    if {![regexp {(\d+)$} [$inst getName] -> number]} {
        error "scan stitch: block [$inst getName] carries no number"
    }
    foreach iterm [$inst getITerms] {
        if {![regexp {^(scan_in|scan_out)\[(\d+)\]$} [[$iterm getMTerm] getName] -> port chain]} continue
        set index [expr {$pins * [scan $number %d] + $chain}]
        set net [$iterm getNet]
        set bterms [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
        if {[llength $bterms] != 1 || [[lindex $bterms 0] getName] ne "$port\[$index\]" || [llength [$net getITerms]] != 1} {
            error "scan stitch: [$inst getName]/$port\[$chain\] does not reach $port\[$index\] alone"
        }
        if {[dict exists $layout $index]} {
            error "scan stitch: chain $index is both stitched here and passed through [$inst getName]"
        }
        dict set passed $index [list [$inst getName] [[$inst getMaster] getName] $chain]
    }
}

# every scan port is used once
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction index]} continue
    if {![dict exists $layout $index] && ![dict exists $passed $index]} {
        error "scan stitch: [$bterm getName] is on no chain"
    }
}

global_connect

# report
set lines {}
set stitched 0
dict for {index chain} [lsort -stride 2 -integer -index 0 $layout] {
    lassign $chain clock flops
    set falling [llength [lsearch -all -index 4 $flops 1]]
    incr stitched [llength $flops]
    lappend lines "chain $index $clock [llength $flops] $falling"
    foreach flop $flops {
        lappend lines "  [[lindex $flop 0] getName]"
    }
    puts "scan stitch: chain $index on $clock, [llength $flops] flip-flops, $falling on the falling edge"
}
dict for {index pass} [lsort -stride 2 -integer -index 0 $passed] {
    lassign $pass name master chain
    lappend lines "block $index $name $master $chain"
}
if {$stitched != $flop_count} {
    error "scan stitch: $stitched of $flop_count flip-flops on chains"
}
puts "scan stitch: $flop_count flip-flops on [dict size $layout] chains, $muxes scan muxes, [dict size $passed] chains through blocks"
if {[info exists ::env(REPORTS_DIR)]} {
    set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
    puts $report [join $lines \n]
    close $report
}
