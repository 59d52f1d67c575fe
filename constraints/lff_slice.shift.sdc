set core_period 10000
set scan_state 1
source constraints/lff_slice.sdc
