# every port that switches must meet a buffer or an inverter first; one that a repair has left without
# gets a new buffer, placed and routed incrementally (run top-route-11 lost those of disp_src_valid[6],
# rst_n and several outputs)
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc buffer_like {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

set bare {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
    if {[$net isDoNotTouch]} continue
    set covered 1
    foreach iterm [$net getITerms] {
        if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
            if {![buffer_like [$iterm getInst]]} {
                set covered 0
            }
        }
    }
    if {!$covered} {
        lappend bare $bterm
    }
}

if {[llength $bare]} {
    global_route -start_incremental
    foreach bterm $bare {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [sta::find_net [[$bterm getNet] getName]] \
            -buffer_name port_buffer -net_name port_buffer
        utl::info FLW 716 "port [$bterm getName] buffered again"
    }
    detailed_placement
    global_route -end_incremental
}
utl::info FLW 717 "[llength $bare] ports buffered again"
