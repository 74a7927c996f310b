# ----------------------------------------------------------------------------
# lockup_removed.tcl
# Planted fault: a lockup latch taken out of final.odb
# ----------------------------------------------------------------------------

set odb_file build/shrikebill/final/final.odb
read_db $odb_file
set block [ord::get_db_block]

set latches {}
foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
        lappend latches [$inst getName]
    }
}
if {![llength $latches]} {
    puts "lockup_removed: no lockup latch in $odb_file"
    exit 1
}
set name [lindex [lsort $latches] 0]
set latch [$block findInst $name]

# The loads of the latch output move to its input
set input  [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $latch} continue
    $iterm disconnect
    $iterm connect $input
}
odb::dbInst_destroy $latch
puts "$name removed, [$output getName] loads moved to [$input getName]"

# Replace the file, so that a linked build is left alone
write_db $odb_file.fault
file rename -force $odb_file.fault $odb_file
