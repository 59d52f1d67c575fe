set core_period 10000
set port_period 10000
# the TAP's own chain shifts on tck, so scan shift times it at 100 MHz as well
set test_period 10000
set scan_state 1
source constraints/lff_top.sdc
