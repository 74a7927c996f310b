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
# are rewritten in three ways before the model is written. The board driver
# is left out, because write_timing_model counts an input's driving cell into
# every arc from that input. The forwarded dac_clk becomes a plain output of
# the adc_clk tree with the dac_data budgets on adc_clk, because a generated
# clock on an output port gives that port an arc against itself, which no
# reader accepts. The scan-input bounds, which ignore clock latency, become
# false paths, because a model folds the latency into every check.
proc model_command {command} {
    if {[regexp {^set_driving_cell } $command]} {
        return ""
    }
    if {[regexp {^(create_generated_clock .*|set_clock_uncertainty .*|set_propagated_clock .*)dac_clk} $command]} {
        return ""
    }
    if {[regsub {^set_max_delay -ignore_clock_latency(\\?\s+-from \[(?:list \[)?get_ports .*\])\s+[0-9.]+\s*$} \
             $command {set_false_path -setup\1} command]} {
        return "$command\n"
    }
    return [string map {{-clock [get_clocks {dac_clk}]} {-clock [get_clocks {adc_clk}]}} $command]
}

set source [open $views_dir/shrikebill_func.sdc]
set lines [split [read $source] \n]
close $source
set model_sdc [file tempfile model_sdc_path]
set command ""
foreach line $lines {
    append command $line \n
    if {[string index $line end] eq "\\" || ![info complete $command]} continue
    puts -nonewline $model_sdc [model_command $command]
    set command ""
}
close $model_sdc

read_cleanly "the flat func constraints" {read_sdc $model_sdc_path}
file delete $model_sdc_path

write_timing_model -library_name shrikebill_$corner -cell_name shrikebill $views_dir/shrikebill_$corner.lib

# The model gives dac_clk a rising-edge and a falling-edge arc from adc_clk,
# the second with negative delays for the rise, and a generated clock on
# dac_clk takes its latency from the wrong one. The two are replaced by one
# positive unate arc, with the rise of the rising-edge arc and the fall of
# the falling-edge arc, so that the forwarded clock's latency reads through.
set view_file $views_dir/shrikebill_$corner.lib
set file [open $view_file]
set view [read $file]
close $file

set pin_start [string first "pin(\"dac_clk\") \{" $view]
if {$pin_start < 0} { error "views: shrikebill_$corner.lib holds no pin dac_clk" }
set depth 0
for {set pin_end $pin_start} {$pin_end < [string length $view]} {incr pin_end} {
    switch -- [string index $view $pin_end] {
        "\{" { incr depth }
        "\}" { if {[incr depth -1] == 0} break }
    }
}
set pin_group [string range $view $pin_start $pin_end]

set table {\s+%s\([^)]*\) \{[^\}]*\}}
set arcs {}
foreach {edge tables} {rising_edge {cell_rise rise_transition} falling_edge {cell_fall fall_transition}} {
    foreach name $tables {
        if {![regexp "related_pin : \"adc_clk\";\\s+timing_type : $edge;(?:[format $table \\w+])*?([format $table $name])" \
                  $pin_group -> found]} {
            error "views: shrikebill_$corner.lib has no $name on the $edge arc of dac_clk"
        }
        append arcs $found
    }
}
set header [lindex [regexp -inline {^pin\("dac_clk"\) \{\s+direction : output;\s+capacitance : [0-9.]+;} $pin_group] 0]
if {$header eq ""} { error "views: shrikebill_$corner.lib pin dac_clk does not read" }
set pin_group "$header
      timing() {
        related_pin : \"adc_clk\";
        timing_sense : positive_unate;$arcs
      }
    \}"
set view [string replace $view $pin_start $pin_end $pin_group]

set file [open $view_file w]
puts -nonewline $file $view
close $file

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
