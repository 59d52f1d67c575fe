foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(DESIGN_DB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set sdc [file tail $::env(SDC)]

report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
puts [format "timing: %s setup worst %.1f ps, total %.1f ps, hold worst %.1f ps" $sdc [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
