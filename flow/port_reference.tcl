# The register of the routed top (the slices as their views) nearest the mean clock arrival of each clock, as the
# top's port budgets take it, for flat timing of the same mode and corner. Prints "reference: CLOCK PIN".
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(DESIGN_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set found 0
foreach clock $::env(CLOCKS) {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        puts "reference: $clock none"
        continue
    }
    puts "reference: $clock [get_full_name [lindex $words [expr {$at + 1}]]]"
    incr found
}
if {!$found} {
    error "no clock of $::env(CLOCKS) reaches a register of the top"
}
