# ----------------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

# Extraction drops the router's patches from the database in memory, so it
# never runs in the session that writes eco.odb. The routed database is
# extracted first (ECO_STEP extract), the repair reads that SPEF (repair), and
# the result is extracted and timed once written (check).
set step $::env(ECO_STEP)

set ::clock_tree_built 1
set flow_modes $signoff_modes
read_db $build_dir/[expr {$step eq "check" ? "eco" : "routed"}].odb

set block [ord::get_db_block]
set reports $build_dir/reports
set eco_dir $build_dir/eco
file mkdir $reports $eco_dir

set started [clock seconds]
proc elapsed {step} {
    global started
    puts "$step done after [expr {[clock seconds] - $started}] s"
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Same rules, cut resistances and corner scaling as the final stage
proc extract_corners {name} {
    global platform_dir eco_dir
    set tech [ord::get_db_tech]
    set layer ""
    foreach line [split [exec cat $platform_dir/lef/sg13g2_tech.lef] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer_name]} { set layer $layer_name }
        if {[regexp {^\s*END\s+(\S+)} $line]} { set layer "" }
        if {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            set db_layer [$tech findLayer $layer]
            if {$db_layer ne "NULL" && [$db_layer getType] eq "CUT"} { $db_layer setResistance $ohms }
        }
    }

    define_process_corner -ext_model_index 0 typ
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $eco_dir/${name}_typ.spef

    set typical [open $eco_dir/${name}_typ.spef]
    set text [read $typical]
    close $typical
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set spef [open $eco_dir/${name}_$corner.spef w]
        puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $spef
    }
}

if {$step eq "extract"} {
    file delete {*}[glob -nocomplain $eco_dir/*.spef]
    extract_corners routed
    elapsed "extraction"
    exit
}

# A SPEF read again under the same name crashes the timer, so each session
# reads one set
if {$step eq "check"} { extract_corners eco }
set spef_name [expr {$step eq "check" ? "eco" : "routed"}]
foreach corner {slow fast} {
    read_spef -name $corner $eco_dir/${spef_name}_$corner.spef
}
read_constraints {slow slow fast fast}

# Wire estimates for new nets exist only for the scenes defined ahead of them
set_wire_parasitics

# Slew and load limits as sign-off reads them. The pad pins that face the
# board carry the board load, beyond their Liberty limits, and are left out.
proc electrical_violators {} {
    sta::with_output_to_variable listing {
        report_check_types -max_slew -max_capacitance -violators
    }
    set pins {}
    foreach line [split $listing \n] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} continue
        if {[string match pad_*.u_cell/pad $pin]} continue
        lappend pins $pin
    }
    return [lsort -unique $pins]
}

# Sign-off holds clock pins to 150 ps of slew at the typical corner. A lockup
# latch that the tree script hangs on an upper tree net can lie 500 um from
# its driver, and in run 008 one enable read 176 ps there and 258 ps at the
# slow corner. Enables over 0.2 ns at the slow corner get a buffer of their
# own halfway between the driver and the latch, which takes the long branch
# off the tree net and splits its wire. Beside the driver the buffer still
# drove the whole branch, and on the first trial build of release 1.1 the
# enable read 152 ps.
proc slow_latch_enables {} {
    set pins {}
    foreach pin [get_pins -quiet scan_lockup_*/GATE_N] {
        if {[get_property $pin slew_max] > 0.2} { lappend pins $pin }
    }
    return $pins
}

if {$step eq "check"} {
    set report [open $reports/eco.txt a]
    report_scenes $report "after the ECO, extracted"
    puts $report [format "  %-32s %10d" "pins over slew or load" [llength [electrical_violators]]]
    puts $report [format "  %-32s %10d" "lockup enables over 0.2 ns" [llength [slow_latch_enables]]]
    close $report
    puts [exec cat $reports/eco.txt]
    exit
}

# ----------------------------------------------------------------------------
# Timing on the routed database
# ----------------------------------------------------------------------------

set report [open $reports/eco.txt w]
report_scenes $report "routed database, extracted"

# Slack under 0.02 ns is repaired as well, as a margin for the difference
# between this stage's timing and sign-off's
set trigger_margin 0.02

# Scenes whose setup or hold slack is under the trigger margin
proc short_scenes {check} {
    global flow_modes trigger_margin
    set side [dict get {setup max hold min} $check]
    set short {}
    foreach mode $flow_modes {
        foreach corner {slow fast} {
            set scene [sta::find_scene [scene_name $mode $corner]]
            if {[sta::time_sta_ui [sta::worst_slack_scene $scene $side]] < $trigger_margin} {
                lappend short "$mode $corner $check"
            }
        }
    }
    return $short
}

set failing [concat [short_scenes setup] [short_scenes hold]]

set electrical [electrical_violators]
puts $report [format "  %-32s %10d" "pins over slew or load" [llength $electrical]]
if {[llength $electrical]} {
    lappend failing "slew or load on [llength $electrical] pins"
}

set slow_latch_enables [slow_latch_enables]
puts $report [format "  %-32s %10d" "lockup enables over 0.2 ns" [llength $slow_latch_enables]]
if {[llength $slow_latch_enables]} {
    lappend failing "slew on [llength $slow_latch_enables] lockup enables"
}

if {![llength $failing]} {
    puts $report "no slack under $trigger_margin ns and no slew or load over, so eco.odb is routed.odb unchanged"
    close $report
    file copy -force $build_dir/routed.odb $build_dir/eco.odb
    exit
}
puts $report "slack under $trigger_margin ns in: [join $failing {, }]"

# ----------------------------------------------------------------------------
# Database before the edits
# ----------------------------------------------------------------------------

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    return [lsort $pins]
}

set decaps [saved_decaps]
remove_fillers

set original_cells [dict create]
foreach inst [$block getInsts] {
    dict set original_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set original_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set original_nets [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -start_incremental

foreach pin $slow_latch_enables {
    set net [get_nets -of_objects $pin]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set slew [get_property $pin slew_max]
    lassign [[sta::sta_to_db_inst $driver] getLocation] driver_x driver_y
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] latch_x latch_y
    set x [expr {($driver_x + $latch_x) / 2}]
    set y [expr {($driver_y + $latch_y) / 2}]
    set latch [get_name [get_cells -of_objects $pin]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $pin \
        -location [list [microns $x] [microns $y]] -buffer_name ${latch}_enable -net_name ${latch}_enable
    puts "eco: [get_full_name $pin] at $slew ns gets a buffer halfway from [get_full_name $driver]"
}

# Global routing reads some long nets faster than extraction, so a few
# drivers and macro inputs come out over their slew limits
repair_design -slew_margin 10 -cap_margin 10
elapsed "design repair"

# Design repair here sees new wiring only as wire load, and leaves short
# nets into macro inputs over their slew limit, so their drivers are sized
# up one step. It also reads a detoured net by the span of its pins: on the
# first trial build of release 1.1 an xnor2_1 drove 182 fF of extracted
# wire between two cells 193 um apart, at 2.63 ns against 2.51 ns. A
# standard-cell driver that still reads over its limit on extracted wire
# therefore gets a buffer beside it.
set sized_drivers 0
set driver_buffers 0
set repaired_nets {}
foreach name [electrical_violators] {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    if {[get_full_name $net] in $repaired_nets} continue
    lappend repaired_nets [get_full_name $net]
    set macro_load [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {$macro_load} {
            if {![regexp {^(.*_)(\d+)$} $master -> stem drive]} continue
            set stronger [get_lib_cells -quiet */$stem[expr {$drive * 2}]]
            if {$stronger eq ""} continue
            replace_cell $cell [get_name [lindex $stronger 0]]
            incr sized_drivers
        } elseif {[string match sg13g2_* $master] && ![string match sg13g2_IOPad* $master]} {
            lassign [[sta::sta_to_db_inst $cell] getLocation] x y
            insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list [microns $x] [microns $y]] \
                -buffer_name slew_buffer
            puts "eco: [get_full_name $driver] at [get_property $driver slew_max] ns gets a buffer beside it"
            incr driver_buffers
        }
    }
}
puts "eco: $sized_drivers macro input drivers sized up, $driver_buffers drivers buffered"
elapsed "macro input drivers"

# Timing is repaired only where it is short after the design repair. In run
# 008 a hold repair of paths that were already met put a delay cell on a pad
# net that also feeds a scan input, and shift setup went from +0.049 to
# -0.089 ns once extracted. Hold repair therefore also keeps the setup margin.
# Wires that the ECO adds are not extracted until the final stage, so the
# repair keeps a small margin over them.
set setup_margin 0.05
set hold_margin  0.03
set short_setup [short_scenes setup]
if {[llength $short_setup]} {
    puts "eco: setup repair for [join $short_setup {, }]"
    repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap -skip_last_gasp -repair_tns 100
    elapsed "setup repair by sizing"
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -repair_tns 100
    elapsed "setup repair"
}
set short_hold [short_scenes hold]
if {[llength $short_hold]} {
    puts "eco: hold repair for [join $short_hold {, }]"
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent 1
    elapsed "hold repair"
}

# Hold repair can leave a few endpoints. Each gets a delay cell ahead of its
# pin where the setup slack there leaves room for it.
set delay_cell sg13g2_dlygate4sd3_1
set delay_cells 0
foreach scene [expr {[llength $short_hold] ? [flow_scenes] : {}}] {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_margin \
                      -group_path_count 20 -endpoint_path_count 1] {
        set pin [$path pin]
        set setup_slack [get_property $pin slack_max]
        if {$setup_slack < 1.0} {
            puts "eco: no delay cell at [get_full_name $pin], setup slack $setup_slack ns"
            continue
        }
        set net [get_nets -of_objects $pin]
        insert_buffer -buffer_cell $delay_cell -net $net -load_pins $pin -buffer_name hold -net_name eco_hold
        incr delay_cells
    }
}
elapsed "delay cells"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Cells that the repair left alone are locked, so that only new and resized
# cells move
set locked {}
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $original_cells $name] && [dict get $original_cells $name] eq $now} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed_cells $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
elapsed "detailed placement"

set added 0
set resized 0
foreach inst $changed_cells {
    set name [$inst getName]
    if {![dict exists $original_cells $name]} {
        incr added
    } elseif {[lindex [dict get $original_cells $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set removed 0
dict for {name cell} $original_cells {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

# Every net whose pins changed or moved loses its wires and is routed again
set touched {}
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $original_nets $name] || [dict get $original_nets $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion
elapsed "global route"

set decaps_restored [restore_fill $decaps]
global_connect
check_placement -verbose

file delete $reports/eco_drc.rpt $reports/eco_antennas.txt
set route_arguments [list -output_drc $reports/eco_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
elapsed "detailed route"

# Antenna repair as in the route stage, with the fill out for the diodes
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/eco_antennas.txt]} {incr round} {
    set kept [saved_decaps]
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 10
    restore_fill $kept
    global_connect
    detailed_route {*}$route_arguments
}
elapsed "antenna rounds"

set violations 0
if {[file exists $reports/eco_drc.rpt]} {
    foreach line [split [exec cat $reports/eco_drc.rpt] \n] {
        if {[regexp {violation type:} $line]} { incr violations }
    }
}
set antennas [check_antennas]

write_db $build_dir/eco.odb

puts $report [format "  %-32s %10d" "cells added" $added]
puts $report [format "  %-32s %10d" "cells resized" $resized]
puts $report [format "  %-32s %10d" "cells removed" $removed]
puts $report [format "  %-32s %10d" "delay cells at hold endpoints" $delay_cells]
puts $report [format "  %-32s %10d" "nets routed again" [dict size $touched]]
puts $report [format "  %-32s %10d" "decap cells put back" $decaps_restored]
puts $report [format "  %-32s %10d" "decap cells left out" [expr {[llength $decaps] - $decaps_restored}]]
puts $report [format "  %-32s %10d" "router violations" $violations]
puts $report [format "  %-32s %10d" "antenna violations" $antennas]
close $report
