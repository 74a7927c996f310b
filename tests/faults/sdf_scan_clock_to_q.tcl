#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# sdf_scan_clock_to_q.tcl
# Deliberate test bug: one scan flop 40 ns slower
# ----------------------------------------------------------------------------

# The clock-to-output delay of chain 3's cell 200 grows by 40 ns in the SDF
# of both corners, so at the slow corner the cell passes its bit on one shift
# cycle late and make test-sdf must fail in the slow scan run. At the fast
# corner 40 ns is one shift period, and the clock skew to the next cell lets
# the bit through.
set build build/shrikebill

# SDF stage, with the final layout taken as it stands
exec make --no-print-directory -o final sdf >@ stdout 2>@ stderr

set handle [open $build/final/scan_chains.txt]
set cell ""
set chain ""
foreach line [split [read $handle] \n] {
    regexp {^chain (\d+)$} $line -> chain
    if {$chain eq "3" && [regexp {^200\s+\S+\s+\S+\s+\S+\s+(\S+)$} $line -> cell]} break
}
close $handle
if {$cell eq ""} {
    puts "no cell 200 in chain 3"
    exit 1
}
set escaped [regsub -all {[^A-Za-z0-9_]} $cell {\\&}]

foreach corner {slow fast} {
    set file $build/test_sdf/final_$corner.sdf
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set index [lsearch -exact $lines "  (INSTANCE $escaped)"]
    set stretched 0
    for {set at $index} {$index >= 0 && $at < $index + 8} {incr at} {
        set line [lindex $lines $at]
        if {[regexp {^(\s*\(IOPATH CLK Q )(.*)\)$} $line -> head delays]} {
            set delays [regsub -all {[0-9]+\.[0-9]+} $delays {[expr {\0 + 40.0}]}]
            lset lines $at "$head[subst $delays])"
            set stretched 1
            break
        }
    }
    if {!$stretched} {
        puts "no clock-to-output delay of $cell in $file"
        exit 1
    }
    set handle [open $file w]
    puts -nonewline $handle [join $lines \n]
    close $handle
    puts "$file: $cell clock to Q 40 ns longer"
}
