lassign $argv top constraints netlist reports
set boxes [lrange $argv 4 end]

set_thread_count $::env(THREADS)
foreach library $::env(SYNTH_LIBERTY) {
    read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)
foreach lef $::env(SYNTH_LEF) {
    read_lef $lef
}

# registers stay as written, for the rtl checks of sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set options {}
foreach box $boxes {
    lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_RTL)
read_sdc -read_dir [file dirname $constraints] -read_dir /opt/signoff $constraints

synthesize -effort $::env(SYNTH_EFFORT)

file mkdir $reports
report_results > $reports/results.txt
report_estimate > $reports/estimate.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
write_netlist $netlist
