# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan, keep-out and pad checks on a placed database
# ----------------------------------------------------------------------------

set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/shrikebill/placed.odb"}]
read_db $odb_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]

set passed 0
set failed 0

proc result {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL  %-22s %s" $name $detail]
    }
}

proc rect {shape} {
    global units
    return [list [expr {[$shape xMin] / double($units)}] [expr {[$shape yMin] / double($units)}] \
                 [expr {[$shape xMax] / double($units)}] [expr {[$shape yMax] / double($units)}]]
}

proc box {object} {
    return [rect [$object getBBox]]
}

proc area {box} {
    lassign $box x0 y0 x1 y1
    return [expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [area [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] \
                       [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]]
}

proc covers {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    return [expr {$ox0 <= $ix0 + 1e-3 && $oy0 <= $iy0 + 1e-3 && $ox1 >= $ix1 - 1e-3 && $oy1 >= $iy1 - 1e-3}]
}

proc grow {box margin limit} {
    lassign $box x0 y0 x1 y1
    lassign $limit lx0 ly0 lx1 ly1
    return [list [expr {max($lx0, $x0 - $margin)}] [expr {max($ly0, $y0 - $margin)}] \
                 [expr {min($lx1, $x1 + $margin)}] [expr {min($ly1, $y1 + $margin)}]]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization 53.0
set utilization_margin 2.0
set notch_fraction     0.3
set halo               20.0
set macro_gap          40.0

set core [rect [$block getCoreArea]]
set die  [rect [$block getDieArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set notch [list [expr {$core_x1 - $notch_fraction * ($core_x1 - $core_x0)}] \
                [expr {$core_y1 - $notch_fraction * ($core_y1 - $core_y0)}] $core_x1 $core_y1]
lassign $notch notch_x0 notch_y0

set macros {}
set cells {}
set pads {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master isCore]} {
        lappend cells $inst
    } elseif {[$master isPad]} {
        lappend pads $inst
    }
}

# ----------------------------------------------------------------------------
# Utilization of the L
# ----------------------------------------------------------------------------

set cell_area 0.0
foreach inst $cells {
    set cell_area [expr {$cell_area + [area [box $inst]]}]
}
set free_area [expr {[area $core] - [area $notch]}]
foreach inst $macros {
    set free_area [expr {$free_area - [area [grow [box $inst] $halo $core]]}]
}
set utilization [expr {100.0 * $cell_area / $free_area}]
result utilization \
    [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
    [format "%.1f %% of %.0f um2, target %.0f %%" $utilization $free_area $target_utilization]

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------

set intruders {}
foreach inst [concat $cells $macros] {
    if {[overlap [box $inst] $notch] > 0} { lappend intruders [$inst getName] }
}
result notch_instances [expr {![llength $intruders]}] "[llength $intruders] instances inside"

set rows 0
foreach row [$block getRows] {
    if {[overlap [box $row] $notch] > 0} { incr rows }
}
result notch_rows [expr {$rows == 0}] "$rows rows inside"

set blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [box $blockage] $notch]} { set blocked 1 }
}
result notch_placement [expr {$blocked}] "hard placement blockage over the notch"

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set blocked 0
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] ne $layer} continue
        if {[covers [box $obstruction] $notch]} { set blocked 1 }
    }
    result notch_$layer [expr {$blocked}] "routing blockage over the notch"
}

set straps 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlap [rect $shape] $notch] > 0} { incr straps }
        }
    }
}
result notch_supply [expr {$straps == 0}] "$straps supply shapes inside"

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

set outlines {}
foreach inst $macros {
    set name [$inst getName]
    set outline [box $inst]
    lassign $outline x0 y0 x1 y1
    set orient [$inst getOrient]

    result orient:$name [expr {$orient in {R0 MX}}] $orient

    set inside [covers $core $outline]
    set edges {}
    if {abs($x0 - $core_x0) < 1e-3} { lappend edges west }
    if {abs($x1 - $core_x1) < 1e-3} { lappend edges east }
    if {abs($y0 - $core_y0) < 1e-3} { lappend edges south }
    if {abs($y1 - $core_y1) < 1e-3} { lappend edges north }
    set pin_edge [expr {$orient eq "MX" ? "north" : "south"}]
    result edge:$name [expr {$inside && [llength $edges] && $pin_edge ni $edges}] \
        "against [join $edges {, }], pins face $pin_edge"

    set keepout [grow $outline $halo $core]
    set blocked 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [covers [box $blockage] $keepout]} { set blocked 1 }
    }
    set crowding 0
    foreach cell $cells {
        if {[overlap [box $cell] $keepout] > 0} { incr crowding }
    }
    result halo:$name [expr {$blocked && $crowding == 0}] \
        "blockage [expr {$blocked ? "present" : "missing"}], $crowding cells within $halo um"

    dict set outlines $name $outline
}

set closest ""
foreach name [dict keys $outlines] {
    foreach other [dict keys $outlines] {
        if {[string compare $name $other] >= 0} continue
        lassign [dict get $outlines $name] ax0 ay0 ax1 ay1
        lassign [dict get $outlines $other] bx0 by0 bx1 by1
        set gap [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
        if {$closest eq "" || $gap < [lindex $closest 0]} { set closest [list $gap $name $other] }
    }
}
lassign $closest gap name other
result macro_spacing [expr {$closest ne "" && $gap >= $macro_gap}] \
    [format "%.1f um between %s and %s" $gap $name $other]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Clusters for metal-only changes: whole, fixed, inside the L, tied low and
# unloaded, at 0.5 to 2 % of the cell area, and no point of a row further
# than 1.5 grid pitches of 200 um from one
set spare_roles {inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 aoi21 mux2 buf flop tie_high tie_low0 tie_low1 tie_low2}
set spare_reach 300.0

set clusters {}
set spare_area 0.0
foreach inst $cells {
    if {![regexp {^(spare_\d+)_(.+)$} [$inst getName] -> cluster role]} continue
    dict lappend clusters $cluster $role $inst
    set spare_area [expr {$spare_area + [area [box $inst]]}]
}

set broken {}
set centres {}
dict for {cluster members} $clusters {
    set roles [lsort [dict keys $members]]
    if {$roles ne [lsort $spare_roles]} { lappend broken "$cluster holds [llength $roles] roles" }
    set x0 ""
    foreach {role inst} $members {
        lassign [box $inst] ix0 iy0 ix1 iy1
        if {[$inst getPlacementStatus] ne "FIRM"} { lappend broken "[$inst getName] not fixed" }
        if {![covers $core [box $inst]] || [overlap [box $inst] $notch] > 0} { lappend broken "[$inst getName] outside the L" }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            if {[$iterm isInputSignal]} {
                set driver ""
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal]} { set driver [[$other getInst] getName] }
                    }
                }
                if {![string match ${cluster}_tie_low* $driver]} { lappend broken "[$inst getName]/[[$iterm getMTerm] getName] not tied low in its cluster" }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                set loads [expr {[llength [$net getITerms]] - 1}]
                if {[string match tie_low* $role]} {
                    if {$loads > 8} { lappend broken "[$inst getName] ties $loads inputs" }
                } elseif {$loads > 0} {
                    lappend broken "[$inst getName] drives $loads loads"
                }
            }
        }
        if {$x0 eq "" || $ix0 < $x0} { set x0 $ix0 }
        set y0 $iy0
    }
    lappend centres [list $x0 $y0]
}
result spare_clusters [expr {[dict size $clusters] > 0 && [llength $broken] == 0}] \
    "[dict size $clusters] clusters[expr {[llength $broken] ? ", [join [lrange $broken 0 4] {; }]" : ""}]"
result spare_share [expr {$spare_area >= 0.005 * $cell_area && $spare_area <= 0.02 * $cell_area}] \
    [format "%.0f um2, %.2f %% of the cell area" $spare_area [expr {100.0 * $spare_area / $cell_area}]]

set row_spans {}
foreach row [$block getRows] {
    lassign [box $row] x0 y0 x1 y1
    set row_height [expr {$y1 - $y0}]
    dict lappend row_spans [expr {int(round(($y0 - $core_y0) / $row_height))}] $x0 $x1
}
set farthest 0.0
set farthest_point ""
for {set y [expr {$core_y0 + 10.0}]} {$y < $core_y1} {set y [expr {$y + 20.0}]} {
    for {set x [expr {$core_x0 + 10.0}]} {$x < $core_x1} {set x [expr {$x + 20.0}]} {
        if {$x >= $notch_x0 && $y >= $notch_y0} continue
        set in_row 0
        set index [expr {int(floor(($y - $core_y0) / $row_height))}]
        if {[dict exists $row_spans $index]} {
            foreach {x0 x1} [dict get $row_spans $index] {
                if {$x >= $x0 && $x <= $x1} { set in_row 1 }
            }
        }
        if {!$in_row} continue
        set nearest ""
        foreach centre $centres {
            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest ne "" && $nearest > $farthest} {
            set farthest $nearest
            set farthest_point [format "(%.0f, %.0f)" $x $y]
        }
    }
}
result spare_reach [expr {[llength $centres] > 0 && $farthest <= $spare_reach}] \
    [format "%.0f um from %s to the nearest cluster, limit %.0f um" $farthest $farthest_point $spare_reach]

# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------

# Each version bit: one tie cell drives the TAP, its twin of the other value
# stands in the same row within 5 um, and the pair lies within 50 um of the
# load
for {set bit 0} {$bit < 4} {incr bit} {
    set pair {}
    foreach value {high low} {
        set inst [$block findInst u_core.u_jtag_tap.u_revision.u_bit${bit}_$value]
        if {$inst ne "NULL"} { lappend pair $inst }
    }
    if {[llength $pair] != 2} {
        result revision_bit$bit 0 "[llength $pair] tie cells found"
        continue
    }
    set used {}
    set load ""
    foreach inst $pair {
        set net [[$inst getFirstOutput] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend used $inst
                set load [$iterm getInst]
                break
            }
        }
    }
    if {[llength $used] != 1} {
        result revision_bit$bit 0 "[llength $used] of the two tie cells drive the TAP"
        continue
    }
    lassign [box [lindex $pair 0]] ax0 ay0 ax1 ay1
    lassign [box [lindex $pair 1]] bx0 by0 bx1 by1
    set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    lassign [box $used] ux0 uy0
    lassign [box $load] lx0 ly0
    set reach [expr {abs($ux0 - $lx0) + abs($uy0 - $ly0)}]
    result revision_bit$bit [expr {$ay0 == $by0 && $gap <= 5.0 && $reach <= 50.0}] \
        [format "%s drives, twin %.1f um away %s, %.1f um from its load" \
            [[$used getMaster] getName] $gap [expr {$ay0 == $by0 ? "in the same row" : "in another row"}] $reach]
}

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

lassign $die die_x0 die_y0 die_x1 die_y1
proc side_of {inst} {
    global die_x0 die_y0 die_x1 die_y1
    lassign [box $inst] x0 y0 x1 y1
    set distances [list north [expr {$die_y1 - $y1}] east [expr {$die_x1 - $x1}] \
                        south [expr {$y0 - $die_y0}] west [expr {$x0 - $die_x0}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

set port_sides {
    clk west  rst_n west  test_mode west
    adc_clk east  adc_data* east
    dac_clk north  dac_data* north
    ring_clk south  ring_in south  ring_load south  ring_out south
    tck south  tms south  tdi south  trst_n south  tdo south
}

set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set expected ""
    foreach {pattern side} $port_sides {
        if {[string match $pattern $port]} { set expected $side }
    }
    if {$expected eq ""} continue
    set pad ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getInst] isPad]} { set pad [$iterm getInst] }
    }
    incr checked
    if {$pad eq ""} { lappend misplaced "$port:no-pad"; continue }
    lassign [box $pad] x0 y0 x1 y1
    set side [side_of $pad]
    if {$side ne $expected
        || ($side eq "east" && $y1 > $notch_y0)
        || ($side eq "north" && $x1 > $notch_x0)} {
        lappend misplaced "$port:$side"
    }
}
result pad_sides [expr {$checked == 38 && ![llength $misplaced]}] \
    "$checked signal pads, misplaced: [join $misplaced { }]"

set supply_counts {
    north {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
    east  {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
    south {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
    west  {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 2 sg13g2_IOPadIOVss 2}
}
set found {}
set pad_cells {}
foreach inst $pads {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} continue
    lappend pad_cells $inst
    dict incr found [side_of $inst],$master
}
dict for {side counts} $supply_counts {
    set wrong {}
    dict for {master count} $counts {
        set seen [expr {[dict exists $found $side,$master] ? [dict get $found $side,$master] : 0}]
        if {$seen != $count} { lappend wrong "$master $seen" }
    }
    result supplies_$side [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong {, }] : "as planned"}]
}
result pad_count [expr {[llength $pad_cells] == 58}] "[llength $pad_cells] pad cells"

# Supply pads must not abut another pad cell
set touching {}
foreach inst $pad_cells {
    if {![string match *Vdd [[$inst getMaster] getName]] && ![string match *Vss [[$inst getMaster] getName]]} continue
    foreach other $pad_cells {
        if {$other eq $inst} continue
        lassign [box $inst] ax0 ay0 ax1 ay1
        lassign [box $other] bx0 by0 bx1 by1
        set gap [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
        if {$gap < 0.5} { lappend touching [$inst getName] }
    }
}
result supply_spacing [expr {![llength $touching]}] "[llength $touching] supply pads abut a pad"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set lowest  [$block getMinRoutingLayer]
set highest [$block getMaxRoutingLayer]
set top_name [expr {$highest > 0 ? [[$tech findRoutingLayer $highest] getName] : "unset"}]
result routing_layers [expr {$lowest >= 1 && $highest == 5}] \
    "signal layers from level $lowest up to $top_name"

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
