# ----------------------------------------------------------------------------
# common.tcl
# Libraries, corners and floorplan geometry for every stage
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# Cell Liberty from the ORFS platform and pad Liberty from the kit, the
# copies that sign-off times with (CR-24)
set cell_lib_dir  $platform_dir/lib
set pad_lib_dir   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set build_dir    $::env(BUILD_DIR)
set sdc_file     $::env(SDC_FILE)

set sram_masters {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

proc read_physical_views {} {
    global platform_dir sram_dir sram_masters
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    read_lef $platform_dir/lef/sg13g2_io.lef
    read_lef $platform_dir/lef/bondpad_70x70.lef
    foreach master $sram_masters {
        read_lef $sram_dir/lef/$master.lef
    }
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The SRAM kit has no -40 C view, so the fast corner takes its -55 C one
set corner_libraries(slow) [list \
    $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib \
    $pad_lib_dir/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set corner_libraries(fast) [list \
    $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $pad_lib_dir/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
    lappend corner_libraries(slow) $sram_dir/lib/${master}_slow_1p08V_125C.lib
    lappend corner_libraries(fast) $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
foreach corner {slow fast} {
    foreach library $corner_libraries($corner) { read_liberty $library }
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Up to the clock tree the flow times one merged mode, with the test pins
# free, in the scenes slow and fast. From the tree on it times the sign-off
# modes themselves, one scene per mode and corner (func_slow and so on), so
# that repair works against the constraints that sign-off reads.
set signoff_modes {func bist tap shift capture}
set flow_modes    flow

proc mode_sdc {mode} {
    global sdc_file
    return [expr {$mode eq "flow" ? $sdc_file : "flow/sdc/$mode.sdc"}]
}

proc scene_name {mode corner} {
    return [expr {$mode eq "flow" ? $corner : "${mode}_$corner"}]
}

proc flow_scenes {} {
    global flow_modes
    set scenes {}
    foreach mode $flow_modes {
        foreach corner {slow fast} { lappend scenes [scene_name $mode $corner] }
    }
    return $scenes
}

# Any warning from the SDC, such as a name that matches nothing, stops the flow.
# Parasitics read by name for a corner go into that corner's scenes.
proc read_constraints {{parasitics {}}} {
    global flow_modes corner_libraries

    # The converter output hold is balanced by hand after the tree, so the
    # converter constraints drop its check in the sign-off modes
    set ::flow_balances_dac_hold [expr {$flow_modes ne "flow"}]
    foreach mode $flow_modes {
        set file [mode_sdc $mode]
        utl::teeStringBegin
        set failed [catch {read_sdc -mode $mode $file} message]
        set log [utl::teeStringEnd]
        if {$failed || [regexp {(WARNING|ERROR) STA-\d+} $log]} {
            error "constraints: $file does not read cleanly $message"
        }
    }
    foreach mode $flow_modes {
        foreach corner {slow fast} {
            set spef [expr {[dict exists $parasitics $corner] ? [list -spef [dict get $parasitics $corner]] : {}}]
            define_scene [scene_name $mode $corner] -mode $mode -liberty $corner_libraries($corner) {*}$spef
        }
    }
}


# ----------------------------------------------------------------------------
# Wire parasitics
# ----------------------------------------------------------------------------

# The placement estimate and Metal1 keep the platform's values. Signal layers
# take resistance (kohm/um) and capacitance (pF/um) fitted to the kit's
# extraction rules over the routed nets of run 006. The platform's values
# fold the cuts into Metal2 and Metal3 and give Metal5 about half its
# capacitance, so long nets read fast at global routing.
set layer_rc {
    Metal2    0.44e-3    0.132e-3
    Metal3    0.44e-3    0.170e-3
    Metal4    0.44e-3    0.161e-3
    Metal5    0.44e-3    0.156e-3
}
set cut_resistance {
    Via1      20.0e-3
    Via2      20.0e-3
    Via3      20.0e-3
    Via4      20.0e-3
    TopVia1    4.0e-3
    TopVia2    2.2e-3
}

# Extraction spreads the nominal capacitance by 12% either way for the
# slow and fast corners, and the estimate does the same
set corner_capacitance {slow 1.12 fast 0.88}

proc set_wire_parasitics {} {
    global platform_dir layer_rc cut_resistance corner_capacitance
    source $platform_dir/setRC.tcl
    foreach scene [sta::scenes] {
        regexp {(slow|fast)$} $scene -> corner
        set scale [dict get $corner_capacitance $corner]
        foreach {layer resistance capacitance} $layer_rc {
            set_layer_rc -corner $scene -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $scale}]
        }
        foreach {via resistance} $cut_resistance {
            set_layer_rc -corner $scene -via $via -resistance $resistance
        }
    }
}

# ----------------------------------------------------------------------------
# Design database
# ----------------------------------------------------------------------------

proc load_stage {name {modes flow}} {
    global build_dir platform_dir flow_modes
    set flow_modes $modes
    read_db $build_dir/$name.odb
    read_constraints
    set_wire_parasitics
}

proc write_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Decap cells take every gap wide enough for one, and the narrow plain fill
# cells the remainder. This runs only ahead of detailed routing, so that the
# router sees the decap cells' Metal1.
proc place_fill {} {
    filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
}

# Decap cells and their places, kept while the fill is out for an edit
proc saved_decaps {} {
    set decaps {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_decap_* $master]} continue
        lappend decaps [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    }
    return $decaps
}

# After routing, a decap cell goes back only to its own place and only where
# that is still free, since one in a new place could meet a Metal1 wire.
# Plain fill takes every other free site. The placer's own fill would ignore
# the decap cells put back, so these rows are filled here. Returns the number
# of decap cells put back.
proc restore_fill {decaps} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site} {
            dict set taken [$box yMin],$x 1
        }
    }

    set restored 0
    foreach record $decaps {
        lassign $record name master x y orient
        set master [$db findMaster $master]
        set sites {}
        for {set site_x $x} {$site_x < $x + [$master getWidth]} {incr site_x $site} {
            lappend sites $y,$site_x
        }
        set free 1
        foreach key $sites {
            if {[dict exists $taken $key]} { set free 0; break }
        }
        if {!$free} continue
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach key $sites { dict set taken $key 1 }
        incr restored
    }

    # Widest plain fill first in each run of free sites
    set fills {}
    foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
        set master [$db findMaster $name]
        lappend fills $master [expr {[$master getWidth] / $site}]
    }
    set count 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set x [$box xMin]
        while {$x < [$box xMax]} {
            if {[dict exists $taken $y,$x]} {
                incr x $site
                continue
            }
            set run 0
            while {$x + $run * $site < [$box xMax] && ![dict exists $taken $y,[expr {$x + $run * $site}]]} {
                incr run
            }
            foreach {master width} $fills {
                while {$run >= $width} {
                    set inst [odb::dbInst_create $block $master FILLER_restored_$count]
                    $inst setOrient [$row getOrient]
                    $inst setLocation $x $y
                    $inst setPlacementStatus PLACED
                    incr count
                    incr x [expr {$width * $site}]
                    incr run -$width
                }
            }
        }
    }
    return $restored
}

# Worst and total slack of each scene, one line each
proc report_scenes {file title} {
    global flow_modes
    puts $file $title
    foreach mode $flow_modes {
        foreach corner {slow fast} {
            set scene [sta::find_scene [scene_name $mode $corner]]
            foreach {check side} {setup max hold min} {
                puts $file [format "  %-32s %10s ns %12s ns" "$mode $corner $check WNS, TNS" \
                    [sta::format_time [sta::worst_slack_scene $scene $side] 3] \
                    [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 3]]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Floorplan geometry
# ----------------------------------------------------------------------------

# All lengths in microns
set target_utilization 0.53
set notch_fraction     0.3
set halo               20.0
set band_height        350.0
set correlator_channel 150.0
set pad_depth          320.0
set core_margin        45.0

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc core_box {} {
    set box [[ord::get_db_block] getCoreArea]
    return [list [microns [$box xMin]] [microns [$box yMin]] \
                 [microns [$box xMax]] [microns [$box yMax]]]
}

# The notch takes the northeast corner of the core
proc notch_box {core} {
    global notch_fraction
    lassign $core x0 y0 x1 y1
    set width  [expr {ceil(($x1 - $x0) * $notch_fraction / 0.48) * 0.48}]
    set height [expr {ceil(($y1 - $y0) * $notch_fraction / 3.78) * 3.78}]
    return [list [expr {$x1 - $width}] [expr {$y1 - $height}] $x1 $y1]
}

# Number of delay-line copies in the netlist
proc delay_line_copies {} {
    set copies 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isBlock] && [regexp {dl_copy\D*\d+} [$inst getName]]} { incr copies }
    }
    return $copies
}

# Macro name, orientation and lower-left corner for a given core box.
# Signal pins lie on the bottom edge in R0 and on the top edge in MX.
proc macro_plan {core copies} {
    global halo band_height correlator_channel
    lassign $core x0 y0 x1 y1
    lassign [master_size RM_IHPSG13_2P_512x32_c2_bm_bist] copy_w copy_h
    lassign [master_size RM_IHPSG13_1P_256x48_c2_bm_bist] bank_w bank_h
    lassign [master_size RM_IHPSG13_1P_512x32_c2_bm_bist] mag_w mag_h
    if {$copies ni {3 4}} {
        error "floorplan: no macro plan for $copies delay-line copies"
    }

    # Delay-line rows facing the logic band. The last copy feeds the
    # estimator and sits under the west arm.
    set second_row [expr {$y0 + $copy_h + $band_height}]
    lappend plan dl_copy0 MX $x0 $y0
    lappend plan dl_copy1 MX [expr {$x0 + $copy_w + 2 * $halo}] $y0
    lappend plan dl_copy[expr {$copies - 1}] R0 $x0 $second_row

    # Correlator banks as a facing pair in the upper west arm
    lappend plan corr_odd  R0 $x0 [expr {$y1 - $bank_h}]
    lappend plan corr_even MX $x0 [expr {$y1 - 2 * $bank_h - $correlator_channel}]

    # With three copies mag_store takes the free east end of the second row,
    # which lets the core shrink to its utilization. With four it moves to
    # the north edge beside corr_odd.
    if {$copies == 4} {
        lappend plan dl_copy2  R0 [expr {$x1 - $copy_w}] $second_row
        lappend plan mag_store R0 [expr {$x0 + $bank_w + 2 * $halo}] [expr {$y1 - $mag_h}]
    } else {
        lappend plan mag_store R0 [expr {$x1 - $mag_w}] $second_row
    }
    return $plan
}

proc macro_master {key} {
    switch -glob $key {
        dl_copy*  { return RM_IHPSG13_2P_512x32_c2_bm_bist }
        corr_*    { return RM_IHPSG13_1P_256x48_c2_bm_bist }
        mag_store { return RM_IHPSG13_1P_512x32_c2_bm_bist }
    }
}

# Macro outlines grown by the halo and clipped to the core
proc keepout_boxes {core copies} {
    global halo
    lassign $core x0 y0 x1 y1
    set boxes {}
    foreach {key orient x y} [macro_plan $core $copies] {
        lassign [master_size [macro_master $key]] width height
        lappend boxes $key [list \
            [expr {max($x0, $x - $halo)}] [expr {max($y0, $y - $halo)}] \
            [expr {min($x1, $x + $width + $halo)}] [expr {min($y1, $y + $height + $halo)}]]
    }
    return $boxes
}

proc box_area {box} {
    lassign $box x0 y0 x1 y1
    return [expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
}

proc box_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [box_area [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] \
                           [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]]
}

# Area left for standard cells, or an empty string where the plan does not fit
proc placeable_area {core copies} {
    lassign $core x0 y0 x1 y1
    foreach {key orient x y} [macro_plan $core $copies] {
        lassign [master_size [macro_master $key]] width height
        if {$x < $x0 || $y < $y0 || $x + $width > $x1 || $y + $height > $y1} { return "" }
    }
    set notch [notch_box $core]
    set keepouts [keepout_boxes $core $copies]
    set area [expr {[box_area $core] - [box_area $notch]}]
    foreach {key box} $keepouts {
        if {[box_overlap $box $notch] > 0} { return "" }
        foreach {other other_box} $keepouts {
            if {$other ne $key && [box_overlap $box $other_box] > 0} { return "" }
        }
        set area [expr {$area - [box_area $box]}]
    }
    return $area
}

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------

# Each side lists its pad groups from the low corner on (west to east, south
# to north). A group sits at the start or end of the row, at its middle, or
# ends at the edge of the notch. Supply names stand for the next supply pad of
# that kind on the side.
set pad_groups {
    north {
        notch  {iovss dac_data[11] dac_data[10] dac_data[9] dac_data[8]
                dac_data[7] dac_data[6] dac_clk dac_data[5] dac_data[4]
                dac_data[3] dac_data[2] dac_data[1] dac_data[0] iovdd}
        end    {vdd vss}
    }
    east {
        notch  {iovss adc_data[0] adc_data[1] adc_data[2] adc_data[3]
                adc_data[4] adc_data[5] adc_clk adc_data[6] adc_data[7]
                adc_data[8] adc_data[9] adc_data[10] adc_data[11] iovdd}
        end    {vdd vss}
    }
    south {
        start  {vdd vss}
        end    {iovdd ring_clk ring_in ring_load ring_out vdd vss
                tck tms tdi trst_n tdo iovss}
    }
    west {
        start  {iovdd iovss}
        middle {iovss vss rst_n clk test_mode vdd iovdd}
    }
}

set pad_width  80.0
set supply_gap 10.0

# Supply pads are kept apart from their neighbours by an I/O filler
proc pad_group_length {group} {
    global pad_width supply_gap
    set length 0.0
    foreach name $group {
        set length [expr {$length + $pad_width}]
        if {$name in {vdd vss iovdd iovss}} {
            set length [expr {$length + 2 * $supply_gap}]
        }
    }
    return $length
}
