# ----------------------------------------------------------------------------
# final.tcl
# Final database, extracted parasitics and timing by corner
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

# The modes are read once the parasitics exist, since each scene takes its
# corner's SPEF when it is defined
set ::clock_tree_built 1
set flow_modes $signoff_modes
read_db $build_dir/eco.odb
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set reports $build_dir/reports
set final_dir $build_dir/final
file mkdir $reports $final_dir

# ----------------------------------------------------------------------------
# Database and layout
# ----------------------------------------------------------------------------

# Both are written ahead of extraction, which drops the router's patches
global_connect
write_db $final_dir/final.odb
write_def $final_dir/final.def

# Netlist for the scan shift simulation, without fill
write_verilog -remove_cells [concat $fill_masters {sg13g2_decap_4 sg13g2_decap_8}] $final_dir/final.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Cut resistances as the kit's LEF gives them, since the flow's RC settings
# replace them with a placement estimate
set tech [ord::get_db_tech]
set layer ""
foreach line [split [exec cat $platform_dir/lef/sg13g2_tech.lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name }
    if {[regexp {^\s*END\s+(\S+)} $line]} { set layer "" }
    if {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        set db_layer [$tech findLayer $layer]
        if {$db_layer ne "NULL" && [$db_layer getType] eq "CUT"} { $db_layer setResistance $ohms }
    }
}

# The kit's extraction rules are nominal. Its other rule sets spread the
# capacitance by 12% either way, which the slow and fast views take.
define_process_corner -ext_model_index 0 typ
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $final_dir/final_typ.spef

set typical [open $final_dir/final_typ.spef]
set text [read $typical]
close $typical
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef [open $final_dir/final_$corner.spef w]
    puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $spef
}
unset text

foreach corner {slow fast} {
    read_spef -name $corner $final_dir/final_$corner.spef
}
read_constraints {slow slow fast fast}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set report [open $reports/final.txt w]
report_scenes $report "extracted parasitics"

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
}
puts $report [format "%-34s %10.0f um2" "standard cell area" $cell_area]

set physical {}
foreach key {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1 spare} {
    dict set physical $key {0 0.0}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set key [expr {[string match spare_* [$inst getName]] ? "spare" : [$master getName]}]
    if {![dict exists $physical $key]} continue
    lassign [dict get $physical $key] count area
    dict set physical $key [list [incr count] [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]]
}
dict for {key values} $physical {
    puts $report [format "%-34s %10d %10.0f um2" "$key cells" {*}$values]
}
close $report
puts [exec cat $reports/final.txt]

report_checks -path_delay max -group_path_count 3 -format end > $reports/final_timing.txt
report_checks -path_delay min -group_path_count 3 -format end >> $reports/final_timing.txt
report_checks -path_delay max -scenes [flow_scenes] -fields {fanout cap slew} >> $reports/final_timing.txt
report_checks -path_delay min -scenes [flow_scenes] -fields {fanout cap slew} >> $reports/final_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_timing.txt

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

save_image -width 2400 $final_dir/final.png
