# ----------------------------------------------------------------------------
# clock_buffers_slowed.tcl
# Planted fault: three clk tree buffers made delay cells
# ----------------------------------------------------------------------------

# The delay cell has the buffer's pins, so the extracted parasitics still
# read cleanly against the changed database.
set odb_file build/shrikebill/final/final.odb
read_db $odb_file
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_core_clk_regs [$inst getName]]} {
        lappend leaves [$inst getName]
    }
}
if {![llength $leaves]} {
    puts "clock_buffers_slowed: no leaf buffer of clk in $odb_file"
    exit 1
}

# One leaf buffer and the two buffers above it, so that its registers
# arrive well over the limit behind the rest of the domain
set buffer [$block findInst [lindex [lsort -dictionary $leaves] 0]]
for {set level 0} {$level < 3} {incr level} {
    set name [$buffer getName]
    set master [[$buffer getMaster] getName]
    set input [[$buffer findITerm A] getNet]
    if {![$buffer swapMaster $delay]} {
        puts "clock_buffers_slowed: $name ($master) does not take [$delay getName]"
        exit 1
    }
    puts "$name changed from $master to [$delay getName]"
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} break
    set buffer [$driver getInst]
}

# Replace the file, so that a linked build is left alone
write_db $odb_file.fault
file rename -force $odb_file.fault $odb_file
