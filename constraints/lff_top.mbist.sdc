set core_period 1111
set port_period 5000
set scan_state 0
source constraints/lff_top.sdc
