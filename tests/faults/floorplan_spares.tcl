# ----------------------------------------------------------------------------
# floorplan_spares.tcl
# Breaks a spare cluster and a revision pair in placed.odb
# ----------------------------------------------------------------------------

# Deliberate test bug for the floorplan check: one spare input comes off its
# tie, one spare flop is removed and the twin of version bit 2 moves 20 um
# east into the next row. The database is written beside the original and
# moved over it, so that a linked original stays untouched.
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/shrikebill/placed.odb"}]
read_db $odb_file
set block [ord::get_db_block]

set gate [$block findInst spare_05_nand2_0]
$gate setDoNotTouch 0
[$block findNet spare_05_low0] setDoNotTouch 0
[$gate findITerm A] disconnect

set flop [$block findInst spare_20_flop]
$flop setDoNotTouch 0
foreach iterm [$flop getITerms] {
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
}
odb::dbInst_destroy $flop

set twin [$block findInst u_core.u_jtag_tap.u_revision.u_bit2_high]
$twin setPlacementStatus PLACED
lassign [$twin getLocation] x y
$twin setLocation [expr {$x + 20000}] [expr {$y + 3780}]

write_db $odb_file.broken
file rename -force $odb_file.broken $odb_file
