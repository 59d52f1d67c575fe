# the tree builder puts SRAMs on a macro tree of their own, clocked apart from the registers,
# so their clock pins leave the clock net here and join the register tree after it is built
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/$pin is not connected"
        }
        lappend ::sram_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins held off the tree"

# clock wires are estimated on M5, nearer their routes than the platform's default
set_wire_rc -clock -layer M5
