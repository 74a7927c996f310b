# ----------------------------------------------------------------------------
# views.tcl
# Hand-off views of the final layout for one corner
# ----------------------------------------------------------------------------

# With several corners in one session a written timing view takes the slow
# clock-to-output into the fast one, so each session loads one corner and
# reads its libraries here rather than through the shared corner setup.
set corner    $::env(CORNER)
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

# Liberty corner names of the cells, pads and SRAMs
set corner_names {
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p2V_3p3V_25C    typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_names $corner] cell_corner pad_corner sram_corner

read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}

# A warning from the SPEF or SDC reader means names that the final database
# does not hold, and a view built past it would be wrong without notice
proc read_cleanly {what command} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $command} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "views: $what does not read: $message"
    }
    if {[regexp {(WARNING|ERROR) (STA|ORD)-\d+} $log]} {
        error "views: $what does not read cleanly against the final database"
    }
}

read_db $final_dir/final.odb
read_cleanly "final_$corner.spef" {read_spef $final_dir/final_$corner.spef}
file copy -force $final_dir/final_$corner.spef $views_dir/shrikebill_$corner.spef

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# The functional mode stands for the chip in its system. Its flat constraints
# are read without the board driver, because write_timing_model counts an
# input's driving cell into every arc from that input.
set source [open $views_dir/shrikebill_func.sdc]
set lines [split [read $source] \n]
close $source
set model_sdc [file tempfile model_sdc_path]
puts $model_sdc [join [lsearch -all -inline -not -glob $lines {set_driving_cell *}] \n]
close $model_sdc

read_cleanly "the flat func constraints" {read_sdc $model_sdc_path}
file delete $model_sdc_path

write_timing_model -library_name shrikebill_$corner -cell_name shrikebill $views_dir/shrikebill_$corner.lib

# ----------------------------------------------------------------------------
# Corner-free views
# ----------------------------------------------------------------------------

if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/shrikebill.lef

    # Decap cells hold devices, so the power netlist keeps them
    set fillers {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
    write_verilog -remove_cells [concat $fillers {sg13g2_decap_4 sg13g2_decap_8}] $views_dir/shrikebill.v
    write_verilog -include_pwr_gnd -remove_cells $fillers $views_dir/shrikebill_pg.v
}
