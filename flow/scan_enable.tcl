# ----------------------------------------------------------------------------
# scan_enable.tcl
# Scan enable tree split by clock edge
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage cts_tree capture

set block [ord::get_db_block]
set reports $build_dir/reports

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# The tester changes the scan enable anywhere from 0 to 16 ns after the rising
# edge of clk. Rising-edge cells see it before their own clock edge has
# passed, so their tree gets delay cells at its root until the fast corner
# holds with a margin. Falling-edge cells must see it before the next falling
# edge, 4 ns after the latest change, so they leave the tree and get a short
# branch of their own ahead of the delay.
set hold_margin   0.45
set falling_slack 10.0
set fanout        8

set root_pin [get_pins -of_objects [get_nets u_core.scan_en] -filter "direction == output"]
unset_case_analysis $root_pin
set root_iterm [sta::sta_to_db_pin $root_pin]
lassign [[$root_iterm getInst] getLocation] root_x root_y

proc enable_paths {side scene} {
    return [find_timing_paths -from [get_ports {adc_data[8]}] -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1 -scenes $scene]
}

# Worst slack over the enable pins of one group, and the number of pins
proc worst_enable_slack {side scene pins} {
    set worst ""
    set count 0
    foreach path [enable_paths $side $scene] {
        set pin [get_full_name [get_property $path endpoint]]
        if {![dict exists $pins $pin]} continue
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        incr count
    }
    return [list $worst $count]
}

# ----------------------------------------------------------------------------
# Enable pins by edge
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set falling {}
set rising {}
foreach path [enable_paths max capture_slow] {
    set pin [get_full_name [get_property $path endpoint]]
    if {![string match */SCE $pin]} continue
    if {[get_property $path slack] < $falling_slack} {
        dict set falling $pin [sta::sta_to_db_pin [get_property $path endpoint]]
    } else {
        dict set rising $pin 1
    }
}
if {[dict size $falling] == 0 || [dict size $rising] == 0} {
    error "scan enable: [dict size $falling] falling-edge and [dict size $rising] rising-edge pins found"
}
lassign [worst_enable_slack min capture_fast $rising] hold_before rising_count
lassign [worst_enable_slack max capture_slow $falling] setup_before falling_count

# ----------------------------------------------------------------------------
# Delay at the root
# ----------------------------------------------------------------------------

# Each delay cell drives the next, and the first of them drives the old tree
set delay_cells 0
proc add_delay {count} {
    global delay_cells root_x root_y
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets u_core.scan_en] \
            -buffer_name scan_enable_delay -net_name scan_enable_delayed \
            -location [list [microns $root_x] [microns $root_y]]
        incr delay_cells
    }
}
add_delay [expr {max(1, int(ceil(($hold_margin - $hold_before) / 0.3)))}]

# ----------------------------------------------------------------------------
# Falling-edge branch
# ----------------------------------------------------------------------------

# A strong buffer beside the root drives one buffer for each group of up to
# eight falling-edge pins, grouped along x within each cluster of cells.
set db [ord::get_db]
proc new_buffer {master name input x y} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $output
}

set branch_net [new_buffer sg13g2_buf_8 scan_enable_fall [$root_iterm getNet] [microns $root_x] [microns $root_y]]

set clusters {}
foreach iterm [dict values $falling] {
    lassign [[$iterm getInst] getLocation] x y
    set x [microns $x]
    set y [microns $y]
    set placed 0
    for {set i 0} {$i < [llength $clusters]} {incr i} {
        lassign [lindex $clusters $i 0] cx cy
        if {abs($x - $cx) + abs($y - $cy) < 200.0} {
            lset clusters $i end+1 [list $x $y $iterm]
            set placed 1
            break
        }
    }
    if {!$placed} { lappend clusters [list [list $x $y $iterm]] }
}

set branch_buffers 0
set emptied {}
foreach cluster $clusters {
    set cluster [lsort -real -index 0 $cluster]
    set groups [expr {int(ceil([llength $cluster] / double($fanout)))}]
    set size [expr {int(ceil([llength $cluster] / double($groups)))}]
    for {set first 0} {$first < [llength $cluster]} {incr first $size} {
        set group [lrange $cluster $first [expr {$first + $size - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach member $group {
            lassign $member x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set net [new_buffer sg13g2_buf_4 scan_enable_fall_$branch_buffers $branch_net \
            [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        incr branch_buffers
        foreach member $group {
            set iterm [lindex $member 2]
            lappend emptied [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
        }
    }
}

# Tree buffers left with no load go
set removed 0
foreach net [lsort -unique $emptied] {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
}

# ----------------------------------------------------------------------------
# Hold at the fast corner
# ----------------------------------------------------------------------------

detailed_placement
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    lassign [worst_enable_slack min capture_fast $rising] hold_after rising_count
    if {$hold_after >= $hold_margin} break
    add_delay [expr {int(ceil(($hold_margin - $hold_after) / 0.3))}]
    detailed_placement
}
check_placement -verbose
estimate_parasitics -placement
lassign [worst_enable_slack min capture_fast $rising] hold_after rising_count
lassign [worst_enable_slack max capture_slow $rising] rising_setup rising_count
lassign [worst_enable_slack max capture_slow $falling] setup_after falling_count

set file [open $reports/scan_enable.txt w]
puts $file [format "%-40s %8d" "rising-edge enable pins" [dict size $rising]]
puts $file [format "%-40s %8d" "falling-edge enable pins" [dict size $falling]]
puts $file [format "%-40s %8d" "delay cells at the root" $delay_cells]
puts $file [format "%-40s %8d" "falling-edge branch buffers" [expr {$branch_buffers + 1}]]
puts $file [format "%-40s %8d" "tree buffers removed" $removed]
puts $file [format "%-40s %8.3f %8.3f" "hold, rising, fast (before, after)" $hold_before $hold_after]
puts $file [format "%-40s %8.3f %8.3f" "setup, falling, slow (before, after)" $setup_before $setup_after]
puts $file [format "%-40s %8.3f" "setup, rising, slow" $rising_setup]
close $file

if {$hold_after < $hold_margin || $setup_after < 0.0} {
    error "scan enable: hold $hold_after ns, falling-edge setup $setup_after ns"
}
write_stage cts_enable
