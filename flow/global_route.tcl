# ----------------------------------------------------------------------------
# global_route.tcl
# Global routing with repair, antennas and a timing gate
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage cts $signoff_modes

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

set started [clock seconds]
proc elapsed {step} {
    global started
    puts "$step done after [expr {[clock seconds] - $started}] s"
}

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

proc report_slack {title} {
    global reports
    set file [open $reports/route.txt a]
    report_scenes $file $title
    close $file
}
file delete $reports/route.txt $reports/congestion.rpt $reports/congestion_repaired.rpt

# ----------------------------------------------------------------------------
# Memory antennas
# ----------------------------------------------------------------------------

# The SRAM abstracts carry no antenna areas, so the router's check passes
# nets across a macro edge that break the rule in the layout. Each macro
# input and each gate that a macro drives gets its own diode beside the pin.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net iterm} {
    global block diode_master diodes
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master memory_diode_[incr diodes]]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            add_diode $net $iterm
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load ne $iterm && [$load isInputSignal]} { add_diode $net $load }
            }
        }
    }
}
global_connect
detailed_placement
check_placement -verbose
puts "route: $diodes diodes at the memory pins"

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Signals stay on Metal1 to Metal5. Metal2 carries most pin access, so it
# keeps the largest share of its tracks in reserve.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

pin_access
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
elapsed "global route"

estimate_parasitics -global_routing
report_slack "after global routing"

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
elapsed "design repair"

estimate_parasitics -global_routing
# Extracted wires after detailed routing read up to 0.4 ns worse on the
# longest register paths than global routing (run 005), so repair keeps
# that margin
repair_timing -setup -setup_margin 0.4 -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repaired.rpt
elapsed "timing repair"

estimate_parasitics -global_routing
report_slack "after repair at global routing"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
elapsed "antenna repair"

# ----------------------------------------------------------------------------
# Gate for detailed routing
# ----------------------------------------------------------------------------

# Detailed routing starts only from a congestion-free global route with the
# paths between registers close to met, so a failing run stops here with its
# reports. Port paths are left to sign-off, since their budgets count from
# the tester's edges.
set overflow 0
if {[file exists $reports/congestion_repaired.rpt]} {
    foreach line [split [exec cat $reports/congestion_repaired.rpt] \n] {
        if {[regexp {violation type: } $line]} { incr overflow }
    }
}
set internal [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -path_delay max -scenes func_slow -sort_by_slack -group_path_count 1]
set internal_wns [[lindex $internal 0] slack]

report_checks -path_delay max -group_path_count 3 -format end > $reports/route_global_timing.txt
report_checks -path_delay min -group_path_count 3 -format end >> $reports/route_global_timing.txt
report_checks -path_delay max -fields {fanout cap slew} >> $reports/route_global_timing.txt
write_stage route_global
save_image -width 2000 $build_dir/route_global.png

set file [open $reports/route.txt a]
puts $file [format "  %-32s %10d" "congested global-route cells" $overflow]
puts $file [format "  %-32s %10s ns" "worst register path, slow" [sta::format_time $internal_wns 3]]
close $file
if {$overflow > 0} {
    error "route: global routing leaves $overflow congested cells, see $reports/congestion_repaired.rpt"
}
if {$internal_wns < -0.2e-9} {
    error "route: register paths miss setup by [sta::format_time $internal_wns 3] ns at global routing"
}
