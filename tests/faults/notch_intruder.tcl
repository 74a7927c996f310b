# ----------------------------------------------------------------------------
# notch_intruder.tcl
# Planted fault: a placed flop moved into the notch
# ----------------------------------------------------------------------------

set odb_file build/shrikebill/placed.odb
read_db $odb_file
set block [ord::get_db_block]

# First flop by name, so that every run moves the same one
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"} {
        lappend flops [$inst getName]
    }
}
set name [lindex [lsort $flops] 0]
set flop [$block findInst $name]

# Middle of the northeast 30% of the core
set core [$block getCoreArea]
set x [expr {[$core xMax] - int(0.15 * ([$core xMax] - [$core xMin]))}]
set y [expr {[$core yMax] - int(0.15 * ([$core yMax] - [$core yMin]))}]
$flop setPlacementStatus PLACED
$flop setLocation $x $y
puts "$name moved to $x $y"

# Replace the file, so that a linked build is left alone
write_db $odb_file.fault
file rename -force $odb_file.fault $odb_file
