# ----------------------------------------------------------------------------
# mode_sdc.tcl
# Flat constraints of one timing mode
# ----------------------------------------------------------------------------

# The mode files source shared clock, I/O and switch files and the sign-off
# helpers, so each mode is read once on the final netlist and written back
# as plain SDC with every object named. One session holds one mode.
set mode      $::env(MODE)
set final_dir $::env(FINAL_DIR)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
}

read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}

read_db $final_dir/final.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch {read_sdc flow/sdc/$mode.sdc} message]
set log [utl::teeStringEnd]
if {$failed || [regexp {(WARNING|ERROR) STA-\d+} $log]} {
    error "mode_sdc: flow/sdc/$mode.sdc does not read cleanly $message"
}

write_sdc -no_timestamp $views_dir/shrikebill_$mode.sdc
