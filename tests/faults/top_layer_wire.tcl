# ----------------------------------------------------------------------------
# top_layer_wire.tcl
# Planted fault: a TopMetal1 wire on the tdi net
# ----------------------------------------------------------------------------

set odb_file build/shrikebill/final/final.odb
read_db $odb_file
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# The port nets join their pads by abutment and carry no wire of their own
set net [$block findNet tdi]
if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    puts "top_layer_wire: tdi is missing or already routed in $odb_file"
    exit 1
}
set layer [[ord::get_db_tech] findLayer TopMetal1]
set box [lindex [[lindex [[$block findBTerm tdi] getBPins] 0] getBoxes] 0]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]

set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20 * $units}] $y
$encoder end
puts [format "TopMetal1 wire on tdi from %.3f %.3f um" [expr {double($x) / $units}] [expr {double($y) / $units}]]

# Replace the file, so that a linked build is left alone
write_db $odb_file.fault
file rename -force $odb_file.fault $odb_file
