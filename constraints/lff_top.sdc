source /opt/signoff/sdc.tcl

if {![info exists core_period]} {
    set core_period 1111
}
if {![info exists port_period]} {
    set port_period 5000
}
if {![info exists test_period]} {
    set test_period 20000
}

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name rp_clk -period $port_period [get_ports rp_clk]
create_clock -name tck -period $test_period [get_ports tck]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode controls
# the flow leaves scan_en and test_mode free so that shift paths get hold repair, and each sign-off mode holds them
if {[info exists scan_state]} {
    # scan shift enable and test mode, inactive in func and mbist, active in shift
    set_case_analysis $scan_state [get_ports scan_en]
    # test mode bypasses the reset synchronizers and holds trst_n inactive, so its value decides the reset paths
    set_case_analysis $scan_state [get_ports test_mode]
} else {
    # in the flow alone: both are constant in every sign-off mode, so their setup paths, which reach every scan
    # flip-flop and clock gate through a tree across the die, are never timed there and need no repair
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

set core [at_mean_arrival clk]
set port [at_mean_arrival rp_clk]
set test [at_mean_arrival tck]
# flat timing, with the slices' netlists in place of their views, names in port_reference the registers that
# the top alone takes, so that the slices' registers do not move the port budgets
if {[info exists port_reference]} {
    if {[dict exists $port_reference clk]} {
        set core [list -clock clk -reference_pin [get_pins [dict get $port_reference clk]]]
    }
    if {[dict exists $port_reference rp_clk]} {
        set port [list -clock rp_clk -reference_pin [get_pins [dict get $port_reference rp_clk]]]
    }
    if {[dict exists $port_reference tck]} {
        set test [list -clock tck -reference_pin [get_pins [dict get $port_reference tck]]]
    }
}

# dispatch, north
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports disp_*]
set_input_delay {*}$core -min 0 [get_ports disp_*]

# retire, flush and core reset, north
set retire [get_ports {ret_* flush_* rst_n}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $retire
set_input_delay {*}$core -min 0 $retire
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports core_ready]
set_output_delay {*}$core -min 0 [get_ports core_ready]

# results, south
set_input_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports res_*]
set_input_delay {*}$core -min 0 [get_ports res_*]

# operands, south
set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports opnd_*]
set_output_delay {*}$core -min 0 [get_ports opnd_*]

# register port, east
set register_inputs [get_ports {rp_rst_n rp_req rp_write rp_thread rp_reg rp_wdata}]
set_input_delay {*}$port -max [expr {0.45 * $port_period}] $register_inputs
set_input_delay {*}$port -min 0 $register_inputs
set_output_delay {*}$port -max [expr {0.45 * $port_period}] [get_ports {rp_ack rp_rdata}]
set_output_delay {*}$port -min 0 [get_ports {rp_ack rp_rdata}]

# test access port, west
set_input_delay {*}$test -max [expr {0.50 * $test_period}] [get_ports {tms tdi}]
set_input_delay {*}$test -min 0 [get_ports {tms tdi}]
# tdo changes on the falling edge, so this budget leaves it a quarter of the period
set_output_delay {*}$test -max [expr {0.25 * $test_period}] [get_ports tdo]
set_output_delay {*}$test -min 0 [get_ports tdo]
set_input_delay {*}$test 0 [get_ports trst_n]
# trst_n clears the TAP state asynchronously, so only its wire to the flops is bounded
set_max_delay -ignore_clock_latency 1000 -from [get_ports trst_n]
# no hold relation exists for the asynchronous clear
set_false_path -hold -from [get_ports trst_n]

# scan, west
set_input_delay {*}$core -max [expr {0.20 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max [expr {0.20 * $core_period}] [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max [expr {0.20 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$port -max [expr {0.20 * $port_period}] [get_ports {scan_in[36]}]
set_input_delay {*}$port -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$port -max [expr {0.20 * $port_period}] [get_ports {scan_out[36]}]
set_output_delay {*}$port -min 0 [get_ports {scan_out[36]}]
set_input_delay {*}$test -max [expr {0.20 * $test_period}] [get_ports {scan_in[37]}]
set_input_delay {*}$test -min 0 [get_ports {scan_in[37]}]
set_output_delay {*}$test -max [expr {0.20 * $test_period}] [get_ports {scan_out[37]}]
set_output_delay {*}$test -min 0 [get_ports {scan_out[37]}]

# clock domain crossings
# the request crosses by a two-flop synchronizer and its fields are held while it is high, so one core cycle bounds them
set_max_delay -ignore_clock_latency $core_period -from [get_clocks rp_clk] -to [get_clocks clk]
# hold does not apply across the asynchronous boundary
set_false_path -hold -from [get_clocks rp_clk] -to [get_clocks clk]
# done crosses by a two-flop synchronizer and the read data are held until the next request
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks rp_clk]
# hold does not apply across the asynchronous boundary
set_false_path -hold -from [get_clocks clk] -to [get_clocks rp_clk]
# the BIST start bit crosses by a two-flop synchronizer
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks clk]
# hold does not apply across the asynchronous boundary
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# BIST done crosses by a two-flop synchronizer and the fail flags are captured only once it is seen
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks tck]
# hold does not apply across the asynchronous boundary
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
