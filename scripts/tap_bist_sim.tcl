#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# tap_bist_sim.tcl
# TAP and memory BIST simulation of a chip netlist
# ----------------------------------------------------------------------------

set netlist   [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/shrikebill/final/final.v"}]
set work      [expr {[llength $argv] > 1 ? [lindex $argv 1] : [file join [file dirname $netlist] tap_bist_sim]}]
set faults    [expr {[llength $argv] > 2 ? [lrange $argv 2 end] : "dl_copy1_b"}]
set testbench [file join [file dirname [info script]] tap_bist_sim.sv]
source [file join [file dirname [info script]] sim_models.tcl]

if {![file exists $netlist]} {
    puts "tap bist: FAIL, no file $netlist"
    exit 1
}

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

if {[catch {netlist_models $netlist $work functional} models]} {
    puts "tap bist: FAIL, $models"
    exit 1
}
set source [legal_netlist $netlist $work]
if {[catch {exec iverilog -g2012 -DFUNCTIONAL -o $work/tap_bist_sim.vvp -s tap_bist_sim $testbench \
        $source {*}$models > $work/compile.log 2>@1}]} {
    puts [exec head -n 20 $work/compile.log]
    puts "tap bist: FAIL, $netlist does not compile"
    exit 1
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One run without a fault, then one for each fault named
set failed {}
foreach run [concat none $faults] {
    set started [clock seconds]
    set arguments [expr {$run eq "none" ? "" : "+fault=$run"}]
    catch {exec timeout 3600 vvp -n $work/tap_bist_sim.vvp {*}$arguments 2>@1} output
    set handle [open $work/$run.log w]
    puts $handle $output
    close $handle
    puts "== run $run"
    puts $output
    puts "run $run took [expr {[clock seconds] - $started}] s"
    if {![regexp -line {^tap bist: PASS} $output]} {
        if {![regexp -line {^tap bist: FAIL} $output]} {
            puts "tap bist: FAIL, run $run stopped without a result"
        }
        lappend failed $run
    }
}

if {[llength $failed] > 0} {
    puts "tap bist: FAIL in [join $failed {, }]"
    exit 1
}
puts "tap bist: PASS in [join [concat none $faults] {, }]"
