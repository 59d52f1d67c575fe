# setup repair on the placed wires, legalized by the detailed placement that follows
estimate_parasitics -placement
repair_timing_helper -setup
