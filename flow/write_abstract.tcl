foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(DESIGN_DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}
report_parasitic_annotation

# the model counts the clock from the block's pin
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LIBRARY_NAME) $::env(LIBERTY_OUT)
if {[info exists ::env(LEF_OUT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
