source /opt/signoff/sdc.tcl

if {![info exists core_period]} {
    set core_period 1111
}

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode controls
# the flow leaves scan_en and test_mode free so that shift paths get hold repair, and each sign-off mode holds them
if {[info exists scan_state]} {
    # scan shift enable and test mode, inactive in func and mbist, active in shift
    set_case_analysis $scan_state [get_ports scan_en]
    # test mode holds the SRAM enables low, so its value decides which SRAM paths exist
    set_case_analysis $scan_state [get_ports test_mode]
}
if {[info exists bist_state]} {
    # bist_active selects the SRAM write data, from the result stage in func and from bist_wdata in mbist
    set_case_analysis $bist_state [get_ports bist_active]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05
# the SRAM has only a typical view, so its arcs carry a 10% derate in place of the 5%, and its late checks 10% more
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -cell_check -late 1.10 [get_lib_cells */fakeregfile_64x64]

set core [at_mean_arrival clk]

# inputs from top registers in the north strip
# the shares follow the top's routed paths at SS, with the slices clocked about 45 ps ahead of the top's registers
set from_strip [get_ports {
    rst_n ff_we ff_thread ff_reg sram_we sram_re sram_raddr ret_we ret_thread ret_reg ret_bus
    rp_we rp_re rp_thread rp_reg rd_thread byp_sel bist_active bist_wdata bist_check bist_clear
}]
set_input_delay {*}$core -max [expr {0.27 * $core_period}] $from_strip
set_input_delay {*}$core -min 0 $from_strip

# inputs whose top registers sit farther along the strip
set from_strip_far [get_ports {
    sram_waddr sram_wmask copy_valid copy_thread rp_wbyte rd_valid rd_reg bist_expect
}]
set_input_delay {*}$core -max [expr {0.33 * $core_period}] $from_strip_far
set_input_delay {*}$core -min 0 $from_strip_far

# late bypass select, from the top's cycle C compare of the newest result age
set_input_delay {*}$core -max [expr {0.56 * $core_period}] [get_ports byp_late]
set_input_delay {*}$core -min 0 [get_ports byp_late]

# result bus, from the top's south ports through their input buffers
set_input_delay {*}$core -max [expr {0.67 * $core_period}] [get_ports res_data]
set_input_delay {*}$core -min 0 [get_ports res_data]
set_input_delay {*}$core -max [expr {0.71 * $core_period}] [get_ports res_valid]
set_input_delay {*}$core -min 0 [get_ports res_valid]

# operands, to the top's south ports through their output buffers
set_output_delay {*}$core -max [expr {0.59 * $core_period}] [get_ports opnd_data]
set_output_delay {*}$core -min 0 [get_ports opnd_data]

# register port and memory test status, to the ends of the north strip
set to_strip [get_ports {rp_rbyte bist_fail}]
set_output_delay {*}$core -max [expr {0.60 * $core_period}] $to_strip
set_output_delay {*}$core -min 0 $to_strip

# scan
set_input_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max [expr {0.60 * $core_period}] [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max [expr {0.52 * $core_period}] [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
