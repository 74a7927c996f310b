# ----------------------------------------------------------------------------
# write_sdf.tcl
# Delays of the final netlist for one corner
# ----------------------------------------------------------------------------

set corner    $::env(CORNER)
set final_dir $::env(FINAL_DIR)
set sdf_dir   $::env(SDF_DIR)
file mkdir $sdf_dir

# Liberty corner names of the cells, pads and SRAMs. The SRAM kit has no
# -40 C view, so the fast corner takes its -55 C one, as in sign-off.
set corner_names {
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_names $corner]} {
    puts "write_sdf: FAIL, unknown corner $corner"
    exit 1
}
lassign [dict get $corner_names $corner] cell_corner pad_corner sram_corner

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
}

# Any reader warning fails the run, except black boxes for the physical
# cells that have no Liberty view
proc read_cleanly {what command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        puts "write_sdf: FAIL, $what does not read: $message"
        exit 1
    }
    foreach line [split $log \n] {
        if {![regexp {^(Warning|Error)} $line]} continue
        if {[regexp {module (sg13g2_Filler\d+|sg13g2_Corner|bondpad_\w+) not found} $line]} continue
        puts "write_sdf: FAIL, $what does not read cleanly"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Netlist and libraries
# ----------------------------------------------------------------------------

read_cleanly "Liberty" {
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
    foreach master $sram_masters {
        read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
    }
}
read_cleanly final.v {
    read_verilog $final_dir/final.v
    link_design shrikebill
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The delays depend on the board drivers and loads and on propagated clocks,
# which every mode sets alike. The tap mode holds the fewest pins constant.
set ::clock_tree_built 1
read_cleanly tap.sdc {read_sdc flow/sdc/tap.sdc}
read_cleanly final_$corner.spef {read_spef $final_dir/final_$corner.spef}

# Drivers without parasitics are the ports, the pad pins on the bond pad side
# and outputs that drive nothing
sta::redirect_string_begin
report_parasitic_annotation
set log [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $log -> unannotated]} {
    puts "write_sdf: FAIL, no parasitic annotation report"
    exit 1
}
puts "$unannotated drivers without parasitics"

# ----------------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------------

# The timer leaves reset-to-output arcs out unless asked, and would write
# them with no delay
set sta_preset_clear_arcs_enabled 1

write_sdf -no_timestamp -divider / -digits 3 $sdf_dir/final_$corner.sdf
puts "write_sdf: $sdf_dir/final_$corner.sdf"
