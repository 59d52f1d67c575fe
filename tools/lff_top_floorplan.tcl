# Floorplan hook of the top: the flow's scan swap, then the router's settings that the database keeps for
# every later step of the top.
source $::env(PROJECT_DIR)/flow/scan_swap.tcl

# No limit of the sign-off asks for crosstalk cures. At the top they buffered 15,750 nets into or over the
# slices after global routing (RSZ-9972), and the timing repair after them ended 162 ps short (run top-route-6).
set_signoff_parts -noise_cures 0
