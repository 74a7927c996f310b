# ----------------------------------------------------------------------------
# scan_chains.tcl
# Scan chain trace, rule check and tester description
# ----------------------------------------------------------------------------

set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/shrikebill/scanned.odb"}]
read_db $odb_file

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 8

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
}

# ----------------------------------------------------------------------------
# Net tracing
# ----------------------------------------------------------------------------

proc driver_of {net} {
    set driver [$net getFirstOutput]
    return [expr {$driver eq "NULL" ? "" : $driver}]
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# Hold repair puts delay cells into the scan paths, which pass data as a buffer does
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [master_of $inst]]
}

proc buffer_root {net} {
    while {[set driver [driver_of $net]] ne "" && [is_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Root net of a clock pin and the inversions between them
proc clock_root {iterm} {
    set net [$iterm getNet]
    set inversions 0
    while {[set driver [driver_of $net]] ne ""} {
        set inst [$driver getInst]
        switch -glob [master_of $inst] {
            sg13g2_inv_*   { incr inversions; set net [[$inst findITerm A] getNet] }
            sg13g2_buf_*   { set net [[$inst findITerm A] getNet] }
            sg13g2_slgcp_1 { set net [[$inst findITerm CLK] getNet] }
            default        break
        }
    }
    return [list $net $inversions]
}

# A tree takes the name of its functional source pad. Buffers do not count
# as levels, since the clock tree stage adds them ahead of the switches.
proc tree_name {root} {
    set nets [list $root]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            set net [buffer_root $net]
            set driver [driver_of $net]
            if {$driver eq ""} continue
            set inst [$driver getInst]
            if {[master_of $inst] eq "sg13g2_IOPadIn" && [$inst getName] ne "pad_clk.u_cell"} {
                return [regsub {^pad_(.*)\.u_cell$} [$inst getName] {\1}]
            }
            if {[$inst findITerm CLK] ne "NULL"} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend next [$input getNet]
                }
            }
        }
        set nets $next
    }
    return clk
}

# Scan loads of a net, through buffers: flop SCD pins and lockup D pins
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getIoType] ne "INPUT"} continue
        if {[is_buffer $inst]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend loads {*}[scan_loads $output]
            }
        } elseif {$pin eq "SCD" || ($pin eq "D" && [master_of $inst] eq "sg13g2_dllrq_1")} {
            lappend loads $inst
        }
    }
    return $loads
}

# Whether a net reaches a pin through at most a few gates. Buffers and the
# delay cells of the DAC hold do not count.
proc reaches {net target depth} {
    foreach iterm [$net getITerms] {
        if {$iterm eq $target} { return 1 }
    }
    if {$depth == 0} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL" || [$inst isPad] || [$inst isBlock]} continue
        set output [$inst getFirstOutput]
        set left [expr {[is_buffer $inst] ? $depth : $depth - 1}]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [reaches [$output getNet] $target $left]} {
            return 1
        }
    }
    return 0
}

proc location {inst} {
    global units
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
}

# ----------------------------------------------------------------------------
# Scan enable and registers
# ----------------------------------------------------------------------------

set scan_enable ""
set registers {}
set spare_flops {}
foreach inst [$block getInsts] {
    set master [master_of $inst]
    if {$master eq "sg13g2_slgcp_1"} {
        set root [buffer_root [[$inst findITerm SCE] getNet]]
        if {$scan_enable eq ""} { set scan_enable $root }
        if {$root ne $scan_enable} { fail "clock gate [$inst getName] has its test enable on [$root getName]" }
    }
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL"} continue
    if {[string match {u_core.u_test_ctrl.u_*_switch.u_*} [$inst getName]]} continue

    # Spare flops wait for a metal-only change with their inputs tied low
    if {[string match spare_* [$inst getName]]} {
        lappend spare_flops [$inst getName]
        continue
    }
    dict set registers [$inst getName] 0
}
if {$scan_enable eq ""} {
    error "scan chains: no clock gate shows the scan enable"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set trees {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[[$block findInst pad_adc_data_$chain.u_cell] findITerm p2c] getNet]
    set entries {}
    set wire 0.0
    set longest 0.0
    set previous_place ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] == 0} break
        if {[llength $loads] > 1} {
            fail "chain $chain forks at [$net getName] into [llength $loads] scan loads"
            break
        }
        set inst [lindex $loads 0]
        set name [$inst getName]
        set place [location $inst]
        if {$previous_place ne ""} {
            set hop [expr {abs([lindex $place 0] - [lindex $previous_place 0]) + abs([lindex $place 1] - [lindex $previous_place 1])}]
            set wire [expr {$wire + $hop}]
            set longest [expr {max($longest, $hop)}]
        }
        set previous_place $place

        if {[master_of $inst] eq "sg13g2_dllrq_1"} {
            lassign [clock_root [$inst findITerm GATE_N]] root inversions
            set reset [driver_of [[$inst findITerm RESET_B] getNet]]
            if {$reset eq "" || [master_of [$reset getInst]] ne "sg13g2_tiehi"} {
                fail "lockup latch $name has no tie on RESET_B"
            }
            lappend entries [list latch $name $root $inversions]
        } else {
            if {![dict exists $registers $name]} {
                fail "chain $chain passes $name, which is no scan register"
                break
            }
            if {[dict get $registers $name]} {
                fail "chain $chain passes $name a second time"
                break
            }
            dict set registers $name 1
            if {[buffer_root [[$inst findITerm SCE] getNet]] ne $scan_enable} {
                fail "$name has SCE off the scan enable"
            }
            lassign [clock_root [$inst findITerm CLK]] root inversions
            set reset [driver_of [[$inst findITerm RESET_B] getNet]]
            set reset_kind [expr {$reset ne "" && [master_of [$reset getInst]] eq "sg13g2_tiehi" ? "none" : "rst_n"}]
            lappend entries [list flop $name $root $inversions $reset_kind]
        }
        set net [[$inst findITerm Q] getNet]
    }
    set chain_entries($chain) $entries
    set chain_wire($chain) [list $wire $longest]

    set last [lindex $entries end]
    if {![llength $entries]} {
        fail "chain $chain holds no cells"
    }
    set output [[$block findInst pad_dac_data_$chain.u_cell] findITerm c2p]
    if {[lindex $last 0] ne "flop" || ![reaches $net $output 8]} {
        fail "chain $chain does not end on dac_data\[$chain\]"
    }
}

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

dict for {name seen} $registers {
    if {!$seen} { fail "register $name is in no chain" }
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lsearch -all -inline -index 0 $chain_entries($chain) flop]
    lappend lengths [llength $flops]
    set rising_seen 0
    set previous ""
    set pending_latch ""
    foreach entry $chain_entries($chain) {
        lassign $entry kind name root inversions
        if {![dict exists $trees $root]} {
            dict set trees $root [tree_name $root]
        }
        if {$kind eq "latch"} {
            set pending_latch $entry
            continue
        }
        set falling [expr {$inversions % 2}]
        if {$falling && $rising_seen} {
            fail "chain $chain has falling-edge $name behind a rising-edge cell"
        }
        if {!$falling} { set rising_seen 1 }

        if {$previous ne ""} {
            lassign $previous previous_kind previous_name previous_root previous_inversions
            set changes [expr {$previous_root ne $root}]
            if {$changes && $pending_latch eq ""} {
                fail "chain $chain changes tree from $previous_name to $name without a lockup latch"
            }
            if {!$changes && $pending_latch ne ""} {
                fail "chain $chain has lockup latch [lindex $pending_latch 1] inside one tree"
            }
            if {$pending_latch ne ""} {
                # Open in the half cycle before the next cell captures
                lassign $pending_latch - latch_name latch_root latch_inversions
                if {$latch_root ne $previous_root || $latch_inversions % 2 != $falling} {
                    fail "lockup latch $latch_name has the wrong clock or phase"
                }
                if {[string match *.first_stage* $previous_name]} {
                    fail "synchronizer first stage $previous_name feeds lockup latch $latch_name"
                }
            }
        }
        set previous $entry
        set pending_latch ""
    }
    if {[string match *.first_stage* [lindex $previous 1]]} {
        fail "chain $chain ends on synchronizer first stage [lindex $previous 1]"
    }
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chain lengths $lengths differ by more than one cell"
}

# ----------------------------------------------------------------------------
# Description
# ----------------------------------------------------------------------------

# A register that resets to 1 is held inverted in a flop that resets to 0.
# A metal-only revision that moves such a reset value to 0 keeps the name and
# makes the flop hold the bit itself. Its edit list names those flops.
set revised {}
if {[info exists ::env(REVISION_EDITS)] && $::env(REVISION_EDITS) ne ""} {
    source $::env(REVISION_EDITS)
    foreach edit $edits {
        if {[lindex $edit 0] eq "invert_d"} { lappend revised [lindex $edit 1] }
    }
}

proc head_edge {entries} {
    if {![llength $entries]} { return "-" }
    return [expr {[lindex $entries 0 3] % 2 ? "fall" : "rise"}]
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

set description [expr {[info exists ::env(DESCRIPTION)] ? $::env(DESCRIPTION) \
    : [file join [file dirname $odb_file] scan_chains.txt]}]
set file [open $description w]
puts $file "Scan chains of shrikebill, traced from [file tail $odb_file]"
puts $file ""
puts $file "Test mode is entered by raising test_mode and then pulsing rst_n low. In"
puts $file "shift, adc_data\[8\] is 1 and clk runs at 40 ns. The tester drives the scan"
puts $file "inputs, the scan enable among them, 0 to 16 ns after a rising edge of clk,"
puts $file "and strobes the scan outputs in the last 16 ns before the next rising edge."
puts $file "A bit driven in cycle n is strobed in cycle n plus the chain's cycles. That"
puts $file "is one less than its cells where the chain starts with falling-edge cells,"
puts $file "since these take the bit at the falling edge of the cycle in which it is"
puts $file "driven."
puts $file "For a pulse of rst_n between load and unload, clk is held low from the cycle"
puts $file "in which rst_n falls to the cycle in which it rises."
puts $file "Cells are listed from the scan input. A lockup latch holds no cell of its own."
puts $file ""
puts $file [format "%-6s %7s %7s %-12s %-12s %-6s %8s" chain cells cycles "scan in" "scan out" head lockups]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set entries $chain_entries($chain)
    set head [head_edge $entries]
    set latches [llength [lsearch -all -index 0 $entries latch]]
    set cycles [expr {[lindex $lengths $chain] - ($head eq "fall")}]
    puts $file [format "%-6d %7d %7d %-12s %-12s %-6s %8d" $chain [lindex $lengths $chain] $cycles \
        "adc_data\[$chain\]" "dac_data\[$chain\]" $head $latches]
}

if {[llength $revised]} {
    puts $file ""
    puts $file "This layout is a metal-only revision. The cells below hold their register"
    puts $file "bit, where the layout before it held the complement, so a pattern loads and"
    puts $file "unloads the other value in them for the same register state."
    puts $file ""
    puts $file [format "%-6s %-8s %s" chain position cell]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set position 0
        foreach entry $chain_entries($chain) {
            lassign $entry kind name
            if {$kind ne "flop"} continue
            if {$name in $revised} { puts $file [format "%-6d %-8d %s" $chain $position [plain $name]] }
            incr position
        }
    }
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts $file ""
    puts $file "chain $chain"
    puts $file [format "%-8s %-10s %-6s %-6s %s" position tree edge reset cell]
    set position 0
    foreach entry $chain_entries($chain) {
        lassign $entry kind name root inversions reset_kind
        set tree [dict get $trees $root]
        if {$kind eq "latch"} {
            puts $file [format "%-8s %-10s %-6s %-6s %s" - $tree lockup - [plain $name]]
            continue
        }
        puts $file [format "%-8d %-10s %-6s %-6s %s" $position $tree \
            [expr {$inversions % 2 ? "fall" : "rise"}] $reset_kind [plain $name]]
        incr position
    }
}
close $file

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

puts [format "%-6s %7s %-6s %8s %10s %10s  %s" chain cells head lockups "wire um" "longest um" trees]
set total_latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set entries $chain_entries($chain)
    set tree_list {}
    foreach entry [lsearch -all -inline -index 0 $entries flop] {
        set tree [dict get $trees [lindex $entry 2]]
        if {[lindex $tree_list end] ne $tree} { lappend tree_list $tree }
    }
    set latches [llength [lsearch -all -index 0 $entries latch]]
    incr total_latches $latches
    lassign $chain_wire($chain) wire longest
    puts [format "%-6d %7d %-6s %8d %10.0f %10.0f  %s" $chain [lindex $lengths $chain] \
        [head_edge $entries] $latches $wire $longest [join $tree_list " "]]
}
puts "scan cells [dict size $registers], lockup latches $total_latches, description $description"
puts "spare flops outside the chains, tied for metal-only changes: [llength $spare_flops]"

foreach message [lrange $failures 0 19] {
    puts "FAIL  $message"
}
if {[llength $failures] > 20} {
    puts "FAIL  and [expr {[llength $failures] - 20}] more"
}
if {[llength $failures]} {
    puts "scan chains: FAIL ([llength $failures] findings)"
    exit 1
}
puts "scan chains: PASS"
