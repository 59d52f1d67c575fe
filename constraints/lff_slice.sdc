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
set from_strip [get_ports {
    rst_n ff_we ff_thread ff_reg sram_we sram_waddr sram_wmask sram_re sram_raddr
    ret_we ret_thread ret_reg ret_bus copy_valid copy_thread
    rp_we rp_re rp_thread rp_reg rp_wbyte rd_valid rd_thread rd_reg byp_sel
    bist_active bist_wdata bist_check bist_expect bist_clear
}]
set_input_delay {*}$core -max [expr {0.25 * $core_period}] $from_strip
set_input_delay {*}$core -min 0 $from_strip

# late bypass select, from the top's cycle C compare of the newest result age
set_input_delay {*}$core -max [expr {0.55 * $core_period}] [get_ports byp_late]
set_input_delay {*}$core -min 0 [get_ports byp_late]

# result bus, straight from the top's south ports
set_input_delay {*}$core -max [expr {0.48 * $core_period}] [get_ports res_data]
set_input_delay {*}$core -min 0 [get_ports res_data]
set_input_delay {*}$core -max [expr {0.65 * $core_period}] [get_ports res_valid]
set_input_delay {*}$core -min 0 [get_ports res_valid]

# operands, straight to the top's south ports
set_output_delay {*}$core -max [expr {0.48 * $core_period}] [get_ports opnd_data]
set_output_delay {*}$core -min 0 [get_ports opnd_data]

# register port and memory test status, to the ends of the north strip
set to_strip [get_ports {rp_rbyte bist_fail}]
set_output_delay {*}$core -max [expr {0.60 * $core_period}] $to_strip
set_output_delay {*}$core -min 0 $to_strip

# scan
set_input_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
