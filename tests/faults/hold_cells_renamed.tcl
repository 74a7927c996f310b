# ----------------------------------------------------------------------------
# hold_cells_renamed.tcl
# Planted fault: every buffer of final.odb named a hold cell
# ----------------------------------------------------------------------------

set odb_file build/shrikebill/final/final.odb
read_db $odb_file
set block [ord::get_db_block]

set number 900000
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {[regexp {^(hold|dac_delay)\d+$} [$inst getName]]} continue
    $inst rename hold$number
    incr number
}
puts "[expr {$number - 900000}] buffers renamed from hold900000"

# Replace the file, so that a linked build is left alone
write_db $odb_file.fault
file rename -force $odb_file.fault $odb_file
