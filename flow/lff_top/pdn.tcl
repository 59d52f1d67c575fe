add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strip and channel cells, M7 over everything, and an M8/M9 mesh fed at the 50 um bumps
set bump_pitch 50.0
set bump_pad 16.0
set core [[ord::get_db_block] getCoreArea]
set die [[ord::get_db_block] getDieArea]
# as many rows and columns as have their whole pad on the die
set columns [expr {int(([$die dx] / 1000.0 - $bump_pad) / $bump_pitch) + 1}]
set rows [expr {int(([$die dy] / 1000.0 - $bump_pad) / $bump_pitch) + 1}]
set first_column [expr {([$die dx] / 1000.0 - ($columns - 1) * $bump_pitch) / 2}]
set first_row [expr {([$die dy] / 1000.0 - ($rows - 1) * $bump_pitch) / 2}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins

# the strip's east-west wires have only M2, M4 and M6, so the rails get no M2 followpins and the
# vertical straps stand on M3 tracks rather than on M5, whose via stacks would put an M4 pad on
# every row under each strap and cut M4 across the whole strip
add_pdn_stripe -grid top -layer M3 -width 0.09 -spacing 0.054 -pitch 4.32 -offset 1.089
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.08
# the pattern's last M6 pair stands 5.3 um below the core's north edge, whose rows then hang on the M3 straps
# alone; one more pair as far in from that edge as the first is from the south edge
set m6_north [expr {([$core dy] / 1000.0) - 1.08 - (2 * 0.288 + 0.096)}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset $m6_north
# M7 pairs every 4.32 um: the routed top of top route 7 dropped 1.805% on VSS in the strip with them every
# 8.64 um, over the top's 1.8% share; M7 carries 7% of its tracks' worth of signal wire
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 4.32 -offset 2.0
# M8 and M9 carry only power, so they are filled with pairs at an eighth of the bump pitch; 2 um is the widest
# strap that the layers allow
# a pad covers three straps of one net and two of the other, so the pairs are set to give VSS the three
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch [expr {$bump_pitch / 8}] \
    -offset [expr {fmod($first_row - 5.75 - [$core yMin] / 1000.0, $bump_pitch / 8)}]
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch [expr {$bump_pitch / 8}] \
    -offset [expr {fmod($first_column - 5.75 - [$core xMin] / 1000.0, $bump_pitch / 8)}]
add_pdn_connect -grid top -layers {M1 M3}
add_pdn_connect -grid top -layers {M3 M6}
# default via arrays between M6 and M7 break the V6 spacing rule
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# default via arrays between M8 and M9 break the GDS wire rules
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 supply pins meet the M7 straps
define_pdn_grid -name slice -voltage_domains CORE -macro -cells lff_slice -halo {0.54 0.54 0.54 0.54}
# default via arrays between M6 and M7 break the V6 spacing rule
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}
