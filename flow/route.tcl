# ----------------------------------------------------------------------------
# route.tcl
# Fill and detailed routing with antenna rounds
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage route_global $signoff_modes

set block [ord::get_db_block]
set reports $build_dir/reports

set started [clock seconds]
proc elapsed {step} {
    global started
    puts "$step done after [expr {[clock seconds] - $started}] s"
}

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
file delete $reports/route_drc.rpt $reports/route_antennas.txt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

place_fill
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# Signals stay on Metal2 to Metal5, as in global routing, and reach the
# cell pins on Metal1
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_arguments [list -output_drc $reports/route_drc.rpt -verbose 1]

detailed_route {*}$route_arguments
elapsed "detailed route"

# Antenna repair reroutes the nets it touches. Its diodes need free sites,
# so the fill comes out for the repair and goes back before the router runs.
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/route_antennas.txt]} {incr round} {
    set decaps [saved_decaps]
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 10
    restore_fill $decaps
    global_connect
    detailed_route {*}$route_arguments
}
elapsed "antenna rounds"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set violations 0
if {[file exists $reports/route_drc.rpt]} {
    foreach line [split [exec cat $reports/route_drc.rpt] \n] {
        if {[regexp {violation type:} $line]} { incr violations }
    }
}
set file [open $reports/route.txt a]
puts $file "after detailed routing"
puts $file [format "  %-32s %10d" "router violations" $violations]
puts $file [format "  %-32s %10d" "antenna violations" [check_antennas]]
close $file
puts [exec cat $reports/route.txt]

write_stage routed
