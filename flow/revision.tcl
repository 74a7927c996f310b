# ----------------------------------------------------------------------------
# revision.tcl
# Metal-only revision of release 1.1 from spare cells
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

# REVISION_DB layout edits and reroutes release 1.1's final database into
# eco.odb and writes the edit list. REVISION_DB scan then makes the same
# edits, from that list, in release 1.1's scanned database, which is the
# reference netlist of the production test.
set step       $::env(REVISION_DB)
set base_build $::env(BASE_BUILD)
set edit_file  $build_dir/revision/edits.tcl
set reports    $build_dir/reports
file mkdir $build_dir/revision $reports

set started [clock seconds]
proc elapsed {step} {
    global started
    puts "$step done after [expr {[clock seconds] - $started}] s"
}

# ----------------------------------------------------------------------------
# The change (CR-27)
# ----------------------------------------------------------------------------

# Reset values before and after. A threshold bit whose reset value goes from
# 1 to 0 is held inverted in a flop that resets to 0, so the flop takes an
# inverter at D and its old loads take one at Q, and it then holds the bit
# itself. Its chain successor moves to the flop's own output, so the chain
# shifts through it unchanged.
set threshold_register u_core.u_reg_ring.mon_threshold
set threshold_before   0xFFFF
set threshold_after    0x07FF
set version_ties       u_core.u_jtag_tap.u_revision
set version_before     2
set version_after      3

# Spare cells that invert, in the order of use within a cluster, with the
# input taken and the output. The other inputs of a NOR2 or A21OI stay on
# the cluster's low tie.
set inverting_spares {
    inv_0   A  Y
    inv_1   A  Y
    nor2_0  A  Y
    nor2_1  A  Y
    aoi21   B1 Y
}
set spare_reach 300.0

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {$step eq "layout"} {
    read_db $base_build/final/final.odb
} else {
    read_db $base_build/scanned.odb
}
set block [ord::get_db_block]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "revision: no instance $name" }
    return $inst
}

proc find_pin {inst_name pin_name} {
    set iterm [[find_inst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL"} { error "revision: no pin $inst_name/$pin_name" }
    return $iterm
}

proc pin_net {inst_name pin_name} {
    set net [[find_pin $inst_name $pin_name] getNet]
    if {$net eq "NULL"} { error "revision: $inst_name/$pin_name is not connected" }
    return $net
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

proc routed_length {net} {
    if {[$net getWire] eq "NULL"} { return 0.0 }
    utl::teeStringBegin
    report_wire_length -net [$net getName] -detailed_route
    set text [utl::teeStringEnd]
    if {![regexp {detailed route wire length: ([0-9.]+)um} $text -> length]} {
        error "revision: no routed length for [$net getName]: $text"
    }
    return $length
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst_a inst_b} {
    lassign [inst_centre $inst_a] ax ay
    lassign [inst_centre $inst_b] bx by
    return [microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# Pin sets of every signal net before the edits
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------

# Each edit is one of:
#   invert_d FLOP SPARE IN OUT   the spare drives D from D's old net
#   invert_q FLOP SPARE IN OUT   the spare drives Q's old loads from Q
#   move     NET_FROM NET_TO PIN a load moves from one tie's net to the other
proc threshold_flop {bit} {
    global threshold_register
    set flops {}
    set prefix "$threshold_register\[$bit\]\$"
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first $prefix $name] == 0} { lappend flops $inst }
    }
    if {[llength $flops] != 1} { error "revision: [llength $flops] flops for $threshold_register\[$bit\]" }
    return [lindex $flops 0]
}

proc low_tie_input {inst_name pin_name} {
    set net [pin_net $inst_name $pin_name]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} { return 1 }
    }
    return 0
}

if {$step eq "layout"} {
    set edits {}
    set distances [dict create]

    # Threshold bits whose reset value goes from 1 to 0. A flop that held the
    # bit itself would need a set input, which no spare flop has.
    set needs {}
    for {set bit 0} {$bit < 16} {incr bit} {
        set before [expr {($threshold_before >> $bit) & 1}]
        set after  [expr {($threshold_after >> $bit) & 1}]
        if {$before == $after} continue
        if {$before == 0} { error "revision: $threshold_register\[$bit\] would go from 0 to 1" }
        set flop [threshold_flop $bit]
        if {![string match {*$_DFF*_PN1*} [$flop getName]] || [[$flop getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
            error "revision: [$flop getName] is not a reset-to-0 flop that holds its bit inverted"
        }
        lappend needs [list $flop d] [list $flop q]
    }

    # Free inverting spares, every one whose other inputs sit on a low tie
    set spare_pins [dict create]
    foreach {role input output} $inverting_spares { dict set spare_pins $role [list $input $output] }
    set spares {}
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_\d+)_(\w+)$} [$inst getName] -> cluster role]} continue
        if {![dict exists $spare_pins $role]} continue
        lappend spares $inst
    }
    set usable {}
    foreach inst $spares {
        regexp {^spare_\d+_(\w+)$} [$inst getName] -> role
        lassign [dict get $spare_pins $role] input output
        set all_low 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
            if {![low_tie_input [$inst getName] [[$iterm getMTerm] getName]]} { set all_low 0 }
        }
        if {!$all_low || [[$inst findITerm $output] getNet] ne "NULL"} continue
        lappend usable $inst
    }

    # Pairs of need and spare, nearest first; the order within a cluster
    # decides between spares at one distance from a need
    set pairs {}
    foreach need $needs {
        lassign $need flop side
        foreach inst $usable {
            set d [distance $flop $inst]
            if {$d > $spare_reach} continue
            regexp {^(spare_\d+)_(\w+)$} [$inst getName] -> cluster role
            set rank [lsearch [lmap {r i o} $inverting_spares {set r}] $role]
            lappend pairs [list $d $cluster $rank [$flop getName] $side [$inst getName]]
        }
    }
    set pairs [lsort -real -index 0 [lsort -integer -index 2 [lsort -index 1 $pairs]]]
    set taken [dict create]
    set served [dict create]
    foreach pair $pairs {
        lassign $pair d cluster rank flop side spare
        if {[dict exists $taken $spare] || [dict exists $served "$flop $side"]} continue
        dict set taken $spare 1
        dict set served "$flop $side" 1
        regexp {^spare_\d+_(\w+)$} $spare -> role
        lassign [dict get $spare_pins $role] input output
        lappend edits [list invert_$side $flop $spare $input $output]
        dict set distances "$flop $side" $d
    }
    foreach need $needs {
        lassign $need flop side
        if {![dict exists $served "[$flop getName] $side"]} {
            error "revision: no inverting spare within $spare_reach um of [$flop getName] for its [string toupper $side] side"
        }
    }

    # IDCODE version bits that change move their load to the twin tie
    for {set bit 0} {$bit < 4} {incr bit} {
        set before [expr {($version_before >> $bit) & 1}]
        set after  [expr {($version_after >> $bit) & 1}]
        if {$before == $after} continue
        set from [pin_net $version_ties.u_bit${bit}_[expr {$before ? "high" : "low"}] [expr {$before ? "L_HI" : "L_LO"}]]
        set to   [pin_net $version_ties.u_bit${bit}_[expr {$after ? "high" : "low"}] [expr {$after ? "L_HI" : "L_LO"}]]
        foreach iterm [$from getITerms] {
            if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} continue
            lappend edits [list move [$from getName] [$to getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }

    set file [open $edit_file w]
    puts $file "# generated by flow/revision.tcl from release 1.1's final database"
    puts $file "set edits {"
    foreach edit $edits { puts $file "    [list $edit]" }
    puts $file "}"
    puts $file "set distances [list $distances]"
    close $file
} else {
    source $edit_file
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

if {$step eq "layout"} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
    global_route -start_incremental
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "revision: net $name exists" }
    return $net
}

# Spare cells and their tie nets are marked dont_touch from placement on.
# The mark is lifted for the edit and put back on the cell.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} { $old setDoNotTouch 0 }
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
}

proc attach {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $kept
}

# Scan successors on Q's net: the scan data pin of the next flop, or the
# data pin of a lockup latch
proc chain_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SCD" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} { lappend loads $iterm }
    }
    return $loads
}

set changes {}
foreach edit $edits {
    set kind [lindex $edit 0]
    if {$kind eq "invert_d"} {
        lassign $edit kind flop spare input output
        regexp {\[(\d+)\\?\]} $flop -> bit
        set old [pin_net $flop D]
        set net [new_net revision_mon_threshold_${bit}_d]
        set tie [pin_net $spare $input]
        reconnect [find_pin $spare $input] $old
        attach [find_pin $spare $output] $net
        reconnect [find_pin $flop D] $net
        lappend changes [list $flop D $spare $input $output [$old getName] [$net getName] [$tie getName] {}]
    } elseif {$kind eq "invert_q"} {
        lassign $edit kind flop spare input output
        regexp {\[(\d+)\\?\]} $flop -> bit
        set old [pin_net $flop Q]
        set net [new_net revision_mon_threshold_${bit}_q]
        set tie [pin_net $spare $input]
        set successors [chain_loads $old]
        if {[llength $successors] != 1} { error "revision: $flop has [llength $successors] scan successors on [$old getName]" }
        reconnect [find_pin $flop Q] $net
        reconnect [find_pin $spare $input] $net
        attach [find_pin $spare $output] $old
        set successor [lindex $successors 0]
        reconnect $successor $net
        lappend changes [list $flop Q $spare $input $output [$net getName] [$old getName] [$tie getName] \
            [[$successor getInst] getName]/[[$successor getMTerm] getName]]
    } elseif {$kind eq "move"} {
        lassign $edit kind from to pin
        lassign [split $pin /] inst_name pin_name
        set to_net [[ord::get_db_block] findNet $to]
        if {$to_net eq "NULL"} { error "revision: no net $to" }
        set iterm [find_pin $inst_name $pin_name]
        if {[[$iterm getNet] getName] ne $from} { error "revision: $pin is not on $from" }
        reconnect $iterm $to_net
        lappend changes [list $inst_name $pin_name {} {} {} $from $to {} {}]
    } else {
        error "revision: unknown edit $kind"
    }
}

# Nets whose pins changed, the new ones among them
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        lappend touched $net
    }
}
puts "revision: [llength $edits] edits, [llength $touched] nets changed"
elapsed "edits"

# ----------------------------------------------------------------------------
# Reference netlist
# ----------------------------------------------------------------------------

if {$step eq "scan"} {
    write_db $build_dir/scanned.odb
    write_verilog $build_dir/scanned.v
    exit
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# The changed nets lose their wires, and global routing in incremental mode
# gives guides to them alone. Detailed routing keeps every other wire.
set wire_before [dict create]
foreach net $touched {
    dict set wire_before [$net getName] [routed_length $net]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
elapsed "global route"

file delete $reports/revision_drc.rpt
detailed_route -output_drc $reports/revision_drc.rpt -verbose 1
elapsed "detailed route"

set violations 0
if {[file exists $reports/revision_drc.rpt]} {
    foreach line [split [exec cat $reports/revision_drc.rpt] \n] {
        if {[regexp {violation type:} $line]} { incr violations }
    }
}
set antennas [check_antennas -report_file $reports/revision_antennas.txt]
set unrouted {}
foreach net $touched {
    if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
global_connect
write_db $build_dir/eco.odb

# Nets whose wires differ from release 1.1's, the changed ones and any
# neighbour that the router moved to clear spacing to the new wires
write_def $build_dir/revision/routed.def
set rerouted [split [string trim [exec python3 [file dirname [info script]]/net_routes.py \
    $base_build/final/final.def $build_dir/revision/routed.def]] \n]
file delete $build_dir/revision/routed.def
set touched_names [lmap net $touched {$net getName}]
set neighbours {}
foreach name $rerouted {
    if {$name ni $touched_names} { lappend neighbours $name }
}

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------

set list [open $reports/revision_changes.rst w]
puts $list ".. generated by flow/revision.tcl from release 1.1's final database"
puts $list ""
puts $list "Threshold reset value $threshold_before to $threshold_after, IDCODE version $version_before to $version_after."
puts $list ""
set rows {}
foreach change $changes {
    lassign $change inst pin spare input output from to tie successor
    if {$spare eq ""} {
        lappend rows [list "``$inst/$pin``" "--" "--" "``$from`` to ``$to``" "--"]
        continue
    }
    set side [string tolower $pin]
    set d [format %.1f [dict get $distances "$inst $side"]]
    set cell [[[find_inst $spare] getMaster] getName]
    if {$pin eq "D"} {
        set wiring "``$spare/$input`` from ``$tie`` to ``$from``, ``$spare/$output`` drives ``$to`` to ``$inst/D``"
    } else {
        set wiring "``$inst/Q`` drives ``$from`` to ``$spare/$input`` (off ``$tie``) and ``$successor``, ``$spare/$output`` drives ``$to``"
    }
    lappend rows [list "``$inst/$pin``" "``$spare`` (``$cell``)" $d $wiring "--"]
}
set widths {0 0 0 0}
foreach row $rows {
    foreach column {0 1 2 3} {
        lset widths $column [expr {max([lindex $widths $column], [string length [lindex $row $column]])}]
    }
}
set headings {Pin Spare {Distance (um)} Wiring}
foreach column {0 1 2 3} {
    lset widths $column [expr {max([lindex $widths $column], [string length [lindex $headings $column]])}]
}
set rule [join [lmap w $widths {string repeat = $w}] "  "]
puts $list $rule
puts $list [join [lmap w $widths h $headings {format "%-${w}s" $h}] "  "]
puts $list $rule
foreach row $rows {
    puts $list [string trimright [join [lmap w $widths v [lrange $row 0 3] {format "%-${w}s" $v}] "  "]]
}
puts $list $rule
puts $list ""
puts $list "Nets whose pins changed, with their routed length before and after:"
puts $list ""
set net_rows {}
foreach net $touched {
    set name [$net getName]
    set after [routed_length $net]
    lappend net_rows [list "``$name``" [llength [$net getITerms]] [format %.1f [dict get $wire_before $name]] [format %.1f $after]]
}
set name_width [expr {max(3, [tcl::mathfunc::max {*}[lmap row $net_rows {string length [lindex $row 0]}]])}]
set rule "[string repeat = $name_width]  ====  ===========  ==========="
puts $list $rule
puts $list [format "%-${name_width}s  %4s  %11s  %11s" Net Pins "Before (um)" "After (um)"]
puts $list $rule
foreach row [lsort -index 0 $net_rows] {
    puts $list [format "%-${name_width}s  %4d  %11s  %11s" {*}$row]
}
puts $list $rule
puts $list ""
if {[llength $neighbours]} {
    puts $list "Nets that the router moved to clear spacing to the new wires, with no pin changed:"
    puts $list ""
    foreach name $neighbours {
        set net [$block findNet $name]
        puts $list "- ``$name`` ([llength [$net getITerms]] pins, [format %.1f [routed_length $net]] um)"
    }
} else {
    puts $list "The router moved no other net."
}
close $list

set report [open $reports/revision.txt w]
puts $report [format "%-34s %10d" "edits" [llength $edits]]
puts $report [format "%-34s %10d" "nets changed" [llength $touched]]
puts $report [format "%-34s %10d" "nets rerouted" [llength $rerouted]]
puts $report [format "%-34s %10d" "neighbours moved by the router" [llength $neighbours]]
puts $report [format "%-34s %10d" "router violations" $violations]
puts $report [format "%-34s %10d" "antenna violations" $antennas]
puts $report [format "%-34s %10d" "changed nets left unrouted" [llength $unrouted]]
close $report
puts [exec cat $reports/revision.txt]
puts [exec cat $reports/revision_changes.rst]

if {$violations || $antennas || [llength $unrouted]} {
    error "revision: $violations router violations, $antennas antenna violations, unrouted: $unrouted"
}
