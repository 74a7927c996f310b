#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# bench_random.tcl
# Testbench on the RTL from random initial states
# ----------------------------------------------------------------------------

# Usage: bench_random.tcl [-jobs N] WORK "TESTS" "SEEDS", from the root of the
# sources to be simulated

set jobs 1
if {[lindex $argv 0] eq "-jobs"} {
    set jobs [lindex $argv 1]
    set argv [lrange $argv 2 end]
}
if {[llength $argv] != 3} {
    puts "bench random: FAIL, usage: bench_random.tcl \[-jobs N\] WORK \"TESTS\" \"SEEDS\""
    exit 1
}
lassign $argv work tests seeds

proc fail {text} {
    puts "bench random: FAIL, $text"
    exit 1
}

foreach tool {verilator yosys python3} {
    if {[auto_execok $tool] eq ""} {
        fail "$tool is not on PATH"
    }
}
if {![info exists ::env(PDK_ROOT)]} {
    fail "PDK_ROOT is not set"
}
if {[llength $tests] == 0 || [llength $seeds] == 0} {
    fail "no tests or no seeds given"
}
file mkdir $work
set work [file normalize $work]

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set listing [exec python3 -c {
import json
design = json.load(open("design.json"))
print(design["bench"]["top"])
print(" ".join(design["files"]))
print(" ".join(design["bench"]["files"]))
print(" ".join(design["macros"]))
}]
lassign [split $listing \n] bench_top rtl_files bench_files macros

# ----------------------------------------------------------------------------
# Cell, pad and macro models
# ----------------------------------------------------------------------------

# Cells and pads take their functions from the kit's Liberty. Verilator loses
# the high impedance of the tristate pad behind Yosys's intermediate nets, so
# the pad models are cleaned up before they are written. The clock gate's
# state table is not read, so that cell gets a model of its own.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set models $work/models
file mkdir $models

set handle [open $models/cells.ys w]
puts $handle "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
delete sg13g2_slgcp_1
write_verilog -noattr $models/cells.v
design -reset
read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
opt_clean -purge
opt_expr
opt_clean -purge
write_verilog -noattr $models/pads.v"
close $handle
if {[catch {exec yosys -q -s $models/cells.ys > $models/cells.log 2>@1}]} {
    fail "Yosys did not write the cell models, see $models/cells.log"
}

set handle [open $models/clock_gate.v w]
puts $handle "// Written by scripts/bench_random.tcl"
puts $handle {module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule}
close $handle

set model_files [list $models/clock_gate.v $models/cells.v $models/pads.v]
foreach macro $macros {
    lappend model_files $kit/sg13g2_sram/verilog/$macro.v
}
lappend model_files {*}[glob $kit/sg13g2_sram/verilog/RM_IHPSG13_*_core_behavioral_bm_bist*.v]
foreach file [concat $model_files $rtl_files $bench_files] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Unique initial values follow +verilator+rand+reset at run time, and every
# run below asks for random ones.
set command [list verilator --binary --timing --assert --timescale 1ns/1ps \
    --x-initial unique --x-assign unique -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --top-module $bench_top --Mdir $work/obj -o bench -j $jobs \
    {*}$model_files {*}$rtl_files {*}$bench_files]
set handle [open $work/build.cmd w]
puts $handle $command
close $handle

set start [clock seconds]
if {[catch {exec {*}$command > $work/build.log 2>@1}]} {
    catch {puts [exec grep -m 5 {^%Error} $work/build.log]}
    fail "the bench does not build, see $work/build.log"
}
puts "bench random: built in [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes when the bench prints BENCH PASS and the simulator reports no
# error, failed assertion or crash.
set failed {}
set results {}
foreach test $tests {
    foreach seed $seeds {
        set run "test=$test seed=$seed"
        set log $work/$test.seed$seed.log
        set arguments [list +verilator+rand+reset+2 +verilator+seed+$seed +test=$test]
        set start [clock milliseconds]
        set status [catch {exec timeout 300 $work/obj/bench {*}$arguments > $log 2>@1}]
        set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

        set handle [open $log]
        set output [read $handle]
        close $handle
        set problems [regexp -all -inline -line {^.*(?:%Error|Assertion failed|BENCH FAIL).*$} $output]
        set verdict PASS
        if {$status != 0 || [llength $problems] > 0 || ![regexp -line {^BENCH PASS$} $output]} {
            set verdict FAIL
            lappend failed $run
            if {[llength $problems] == 0} {
                set problems [list "no BENCH PASS, exit status $status"]
            }
        }
        lappend results [format "%-28s %-5s %6.2f s  %s" $run $verdict $seconds [lindex $problems 0]]
    }
}

puts [format "%-28s %-5s %8s" run result time]
foreach line $results {
    puts [string trimright $line]
}
if {[llength $failed] > 0} {
    fail "[llength $failed] of [llength $results] runs, see $work"
}
puts "bench random: PASS, [llength $results] runs from random initial states"
