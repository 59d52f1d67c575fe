set core_period 1111
set scan_state 0
set bist_state 1
source constraints/lff_slice.sdc
