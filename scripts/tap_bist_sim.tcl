#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# tap_bist_sim.tcl
# TAP and memory BIST simulation of a chip netlist
# ----------------------------------------------------------------------------

set jobs 1
set idcode ""
while {[lindex $argv 0] in {-jobs -idcode}} {
    set argv [lassign $argv option value]
    set [string range $option 1 end] $value
}
set netlist   [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/shrikebill/final/final.v"}]
set work      [expr {[llength $argv] > 1 ? [lindex $argv 1] : [file join [file dirname $netlist] tap_bist_sim]}]
set faults    [expr {[llength $argv] > 2 ? [lrange $argv 2 end] : "dl_copy1_b"}]
set testbench [file join [file dirname [info script]] tap_bist_sim.sv]
source [file join [file dirname [info script]] sim_models.tcl]

if {![file exists $netlist]} {
    puts "tap bist: FAIL, no file $netlist"
    exit 1
}
if {![regexp {^[0-9A-Fa-f]{8}$} $idcode]} {
    puts "tap bist: FAIL, no IDCODE given (-idcode with eight hex digits)"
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

# One run without a fault, then one for each fault named, up to jobs at once.
# A run named no_force:FAULT expects the fault without forcing it and must fail.
set macro_names {dl_copy[0] dl_copy[1] dl_copy[2] corr_even corr_odd mag_store}
set runs    [concat none $faults]
set waiting $runs
set running 0
set failed  {}
array set summary {}

proc start_run {run} {
    global work running
    set arguments [expr {$run eq "none" ? "" : "+fault=$run"}]
    regsub {^\+fault=no_force:(\w+)$} $arguments {+fault=\1 +no_force} arguments
    append arguments " +idcode=$::idcode"
    set pipe [open "|timeout 3600 vvp -n $work/tap_bist_sim.vvp $arguments 2>@1" r]
    fconfigure $pipe -blocking 0
    fileevent $pipe readable [list read_run $run $pipe [clock seconds]]
    set ::output($run) ""
    incr running
}

proc read_run {run pipe started} {
    append ::output($run) [read $pipe]
    if {![eof $pipe]} return
    fconfigure $pipe -blocking 1
    catch {close $pipe}
    finish_run $run [expr {[clock seconds] - $started}]
    incr ::running -1
    if {[llength $::waiting] > 0} {
        set ::waiting [lassign $::waiting next]
        start_run $next
    } elseif {$::running == 0} {
        set ::done 1
    }
}

proc finish_run {run seconds} {
    global work failed summary macro_names
    set output [string trimright $::output($run)]
    set handle [open $work/[string map {: _} $run].log w]
    puts $handle $output
    close $handle
    puts "== run $run"
    puts $output
    puts "run $run took $seconds s"

    # Macros whose fail bit is set, bit 1 first
    set word none
    set flagged {}
    if {[regexp -line {^BIST_RESULT ([01]{7}) read} $output -> word]} {
        for {set macro 0} {$macro < [llength $macro_names]} {incr macro} {
            if {[string index $word end-[expr {$macro + 1}]] eq "1"} {
                lappend flagged [lindex $macro_names $macro]
            }
        }
    }
    set verdict PASS
    if {![regexp -line {^tap bist: PASS} $output]} {
        if {![regexp -line {^tap bist: FAIL} $output]} {
            puts "tap bist: FAIL, run $run stopped without a result"
        }
        set verdict FAIL
        lappend failed $run
    }
    if {[llength $flagged] == 0} {
        set flagged none
    }
    set summary($run) [format "%-20s %-8s %-11s %-5s %4d s" $run $word [join $flagged ,] $verdict $seconds]
}

set waiting [lassign $waiting first]
start_run $first
while {[llength $waiting] > 0 && $running < $jobs} {
    set waiting [lassign $waiting next]
    start_run $next
}
vwait done

puts ""
puts [format "%-20s %-8s %-11s %-5s %6s" run result flagged check time]
foreach run $runs {
    puts $summary($run)
}
if {[llength $failed] > 0} {
    puts "tap bist: FAIL in [join $failed {, }]"
    exit 1
}
puts "tap bist: PASS in [join $runs {, }]"
