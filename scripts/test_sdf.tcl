#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# test_sdf.tcl
# Production test on the final netlist with layout delays
# ----------------------------------------------------------------------------

set jobs   1
set idcode ""
while {[lindex $argv 0] in {-jobs -idcode}} {
    set argv [lassign $argv option value]
    set [string range $option 1 end] $value
}
if {[llength $argv] != 3} {
    puts "usage: test_sdf.tcl \[-jobs N\] -idcode HEX final_dir work reference_netlist"
    exit 1
}
lassign $argv final_dir work reference

set scripts [file dirname [info script]]
source $scripts/sdf_models.tcl

proc fail {message} {
    puts "test-sdf: FAIL, $message"
    exit 1
}

set netlist     $final_dir/final.v
set description $final_dir/scan_chains.txt
set corners     {slow fast}
foreach input [list $netlist $description $reference $work/final_slow.sdf $work/final_fast.sdf] {
    if {![file exists $input]} {
        fail "no file $input"
    }
}
if {![regexp {^[0-9A-Fa-f]{8}$} $idcode]} {
    fail "no IDCODE given (-idcode with eight hex digits)"
}

# ----------------------------------------------------------------------------
# Models, netlist and delays
# ----------------------------------------------------------------------------

set started [clock seconds]
set models [timing_models $work]
if {[catch {sdf_netlist $netlist $work $models 256} result]} {
    fail $result
}
lassign $result sim_netlist names

# The slow corner runs on the late delays and the fast corner on the early
# ones, as sign-off times setup and hold
set sides {slow max fast min}
foreach corner $corners {
    file mkdir $work/$corner
    if {[catch {sdf_rewrite $work/final_$corner.sdf $names [dict get $sides $corner] $work/$corner/annotate.sdf} counts]} {
        fail "final_$corner.sdf: $counts"
    }
    set rewrite($corner) $counts
}
puts "models, netlist and SDF prepared in [expr {[clock seconds] - $started}] s"

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

# Icarus evaluates no timing check, so the compile warns once for every
# check in the models, and it drops the ifnone paths on an edge
foreach bench {scan_shift_sim tap_bist_sim} {
    set failed [catch {exec iverilog -g2012 -gspecify -ginterconnect -DSDF -o $work/$bench.vvp -s $bench \
            $scripts/$bench.sv $sim_netlist {*}$models > $work/$bench.compile.log 2>@1}]
    set handle [open $work/$bench.compile.log]
    set compile_log [read $handle]
    close $handle
    set known {warning: Timing checks are not supported|sorry: ifnone with an edge-sensitive path is not supported}
    set timing_checks [regexp -all -line {warning: Timing checks are not supported} $compile_log]
    set ifnone [regexp -all -line {sorry: ifnone with an edge-sensitive path is not supported} $compile_log]
    set other [lsearch -all -inline -not -regexp [split [string trim $compile_log] \n] $known]
    if {$failed || [llength $other] > 0} {
        puts [join [lrange $other 0 19] \n]
        fail "$bench does not compile cleanly"
    }
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

set handle [open $description]
set chain_arguments {}
foreach line [split [read $handle] \n] {
    if {[regexp {^(\d+)\s+(\d+)\s+(\d+)\s+adc_data} $line -> chain cells cycles]} {
        lappend chain_arguments +length$chain=$cells +cycles$chain=$cycles
    }
}
close $handle
if {[llength $chain_arguments] != 16} {
    fail "$description lists [expr {[llength $chain_arguments] / 2}] chains, not 8"
}

# The slow corner drives the tester inputs at the late end of their window
# (16 ns after the rising clk edge, 45 ns after the falling tck edge) and the
# fast corner at its early end, on the edge itself
set drives {slow {16 45} fast {0 0}}

# The zero-delay capture of the netlist before layout is the expected one,
# and the scan runs wait for it. The longest runs start first.
set runs [dict create reference [list tclsh $scripts/scan_shift_sim.tcl $reference $description $work/reference]]
foreach kind {bist scan tap} {
    foreach corner $corners {
        lassign [dict get $drives $corner] scan_drive jtag_drive
        set annotate +sdf=$work/$corner/annotate.sdf
        switch $kind {
            bist - tap {
                dict set runs $corner/$kind [list vvp -n $work/tap_bist_sim.vvp -sdf-warn $annotate +part=$kind \
                    +idcode=$idcode +jtag_drive=$jtag_drive]
            }
            scan {
                dict set runs $corner/scan [list vvp -n $work/scan_shift_sim.vvp -sdf-warn $annotate \
                    {*}$chain_arguments +drive=$scan_drive +capture_write=$work/$corner/capture.txt \
                    +capture_expect=$work/reference/capture.txt]
            }
        }
    }
}

set waiting [dict keys $runs]
set running {}
array set seconds {}
array set output {}

# The annotator's own errors go to stderr, which is kept apart so that its
# lines do not break into those of the run
proc start_run {run} {
    global runs running work output
    set command [dict get $runs $run]
    set errors $work/[string map {/ _} $run].stderr
    set pipe [open "|timeout 5400 [join $command { }] 2> $errors" r]
    fconfigure $pipe -blocking 0
    fileevent $pipe readable [list read_run $run $pipe [clock seconds]]
    set output($run) ""
    lappend running $run
}

proc read_run {run pipe started} {
    global running seconds output
    append output($run) [read $pipe]
    if {![eof $pipe]} return
    fconfigure $pipe -blocking 1
    catch {close $pipe}
    set seconds($run) [expr {[clock seconds] - $started}]
    set running [lsearch -all -inline -not -exact $running $run]
    set handle [open $::work/[string map {/ _} $run].log w]
    puts $handle [string trimright $output($run)]
    close $handle
    puts "[format %-12s $run] ended after $seconds($run) s"
    start_next
}

# A scan run starts only when the reference has ended
proc start_next {} {
    global waiting running jobs
    while {[llength $running] < $jobs && [llength $waiting] > 0} {
        set next ""
        foreach run $waiting {
            if {[string match */scan $run] && ("reference" in $running || "reference" in $waiting)} continue
            set next $run
            break
        }
        if {$next eq ""} break
        set waiting [lsearch -all -inline -not -exact $waiting $next]
        start_run $next
    }
    if {[llength $running] == 0 && [llength $waiting] == 0} {
        set ::done 1
    }
}

start_next
vwait done

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Each message of the annotator and simulator, by its class. Three classes
# are known and counted: a wire to an SRAM input bit whose net also reaches
# another pin of the same macro, which Icarus cannot tell apart, the tdo
# pad's enable arc, which the kit's pad model lacks, and the single delay of
# an SRAM read bus. Any other message fails the run.
proc annotation_messages {text errors corner} {
    global work names sdf_lines instance_of
    if {![info exists sdf_lines($corner)]} {
        set handle [open $work/$corner/annotate.sdf]
        set sdf_lines($corner) [split [read $handle] \n]
        close $handle
    }
    if {![info exists instance_of]} {
        set instance_of {}
        dict for {instance path} [dict get $names paths] {
            dict set instance_of $path $instance
            dict set instance_of [file tail $path] $instance
        }
    }
    set classes {}
    set unknown {}
    set missing 0
    foreach line [split $text \n] {
        if {[regexp {^SDF ERROR: \S+:(\d+): Could not find intermodpath!$} $line -> number]} {
            incr missing
            set entry [lindex $sdf_lines($corner) [expr {$number - 1}]]
            set class ""
            if {[regexp {\(INTERCONNECT \S+ (\S+)/(\w+)\[(\d+)\] } $entry -> path pin bit]} {
                set instance [dict get $instance_of $path]
                set net [dict get $names nets $instance/$pin\[$bit\]]
                set pattern [regsub -all {[][*?\\]} $instance/ {\\&}]*
                set pins [dict keys [dict filter [dict get $names nets] key $pattern] ]
                set shared [llength [lmap key $pins {expr {[dict get $names nets $key] eq $net ? $key : [continue]}}]]
                if {[string match RM_IHPSG13_* [dict get $names masters $instance]] && $shared > 1} {
                    set class "INTERCONNECT to an SRAM input bit whose net has another pin on the macro"
                }
            }
            if {$class eq ""} {
                lappend unknown $line
            } else {
                dict incr classes $class
            }
            continue
        }
        if {[regexp {^SDF ERROR: \S+ Unable to match ModPath c2p_en -> pad in \S+\.(\w+)$} $line -> path] &&
                [string match sg13g2_IOPadTriOut* [dict get $names masters [dict get $instance_of $path]]]} {
            dict incr classes "IOPATH c2p_en to pad of a tristate pad without a model path"
            continue
        }
        if {[regexp {^(SDF |VPI |Error:|ERROR:)} $line]} {
            lappend unknown $line
        }
    }

    # Icarus repeats each missing wire on stderr. It also gives an SRAM read
    # bus one delay for all bits, the one of the LSB's edge, and says so.
    set repeated 0
    foreach line [split [string trim $errors] \n] {
        if {[regexp {^VPI error: Could not insert intermodpath!$} $line]} {
            incr repeated
        } elseif {[regexp {^sorry: multi-bit module path delays are currently not fully supported\.$} $line]} {
            dict incr classes "SRAM read bus given the delay of its LSB edge for all bits (messages)"
        } elseif {![regexp {^(\tport[12] = |\s+: using the LSB delay for all bits\.$)} $line] && $line ne ""} {
            lappend unknown $line
        }
    }
    if {$repeated != $missing} {
        lappend unknown "$repeated wires missing on stderr, $missing in the SDF messages"
    }
    return [list $classes $unknown]
}

set failed {}
set summary {}
foreach run [dict keys $runs] {
    set text [string trimright $output($run)]

    if {$run eq "reference"} {
        if {![regexp -line {^scan shift: PASS$} $text] || ![file exists $work/reference/capture.txt]} {
            lappend failed reference
            lappend summary "test-sdf reference: FAIL, the netlist before layout does not shift ($seconds($run) s)"
        } else {
            lappend summary "test-sdf reference: PASS, zero-delay capture of [file tail $reference] ($seconds($run) s)"
        }
        continue
    }

    lassign [split $run /] corner kind
    set handle [open $work/[string map {/ _} $run].stderr]
    set errors [read $handle]
    close $handle
    lassign [annotation_messages $text $errors $corner] classes unknown
    dict for {class count} $classes {
        if {![info exists annotation($corner)] || ![dict exists $annotation($corner) $class] ||
                [dict get $annotation($corner) $class] < $count} {
            dict set annotation($corner) $class $count
        }
    }
    set problems {}
    if {[llength $unknown] > 0} {
        lappend problems "[llength $unknown] annotator messages not understood, first: [lindex $unknown 0]"
    }

    if {$kind eq "scan"} {
        set verdicts {}
        foreach name {"scan shift" "scan capture" "scan window"} {
            if {![regexp -line "^$name: (PASS|FAIL)(.*)\$" $text -> verdict detail]} {
                lappend problems "no $name result"
            } elseif {$verdict ne "PASS"} {
                lappend problems "$name: [string trimleft $detail {, }]"
            }
        }
        regexp -line {^scan capture: PASS, (.*)$} $text -> detail
        regexp -line {^scan window: PASS, (\d+) strobe windows} $text -> windows
        set result [expr {[llength $problems] == 0 ? "8 chains flushed, capture $detail, $windows strobe windows held" : ""}]
    } else {
        if {![regexp -line {^tap bist: (PASS|FAIL), (.*)$} $text -> verdict detail]} {
            lappend problems "no tap bist result"
        } elseif {$verdict ne "PASS"} {
            foreach line [regexp -all -inline -line {^FAIL  .*$} $text] {
                lappend problems [string range $line 6 end]
            }
            if {[llength $problems] == 0} {
                lappend problems $detail
            }
        }
        set result "$detail"
        if {[regexp -line {^BIST_RESULT ([01]+) read at ([0-9.]+) us} $text -> word time]} {
            append result ", BIST_RESULT $word at $time us"
        }
    }

    if {[llength $problems] > 0} {
        lappend failed $run
        lappend summary "test-sdf $corner $kind: FAIL, [join $problems {; }] ($seconds($run) s)"
    } else {
        lappend summary "test-sdf $corner $kind: PASS, $result ($seconds($run) s)"
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $work/report.txt w]
puts $report "Production test with layout delays"
puts $report "netlist    $netlist"
puts $report "reference  $reference"
puts $report ""
foreach corner $corners {
    set counts $rewrite($corner)
    puts $report "$corner corner, [dict get $sides $corner] delays of final_$corner.sdf"
    puts $report [format "  %-58s %8d" "IOPATH entries read" [dict get $counts iopath]]
    puts $report [format "  %-58s %8d" "  of them under COND, folded with the others" [dict get $counts cond]]
    puts $report [format "  %-58s %8d" "  of them to one bit of an SRAM bus, folded" [dict get $counts bits]]
    puts $report [format "  %-58s %8d" "IOPATH entries added for the SRAM BIST clocks" [dict get $counts bist_clock]]
    puts $report [format "  %-58s %8d" "INTERCONNECT entries written" [dict get $counts interconnect]]
    puts $report [format "  %-58s %8d" "INTERCONNECT entries on the board side of a pad, left out" [dict get $counts board]]
    dict for {check count} [dict get $counts checks] {
        puts $report [format "  %-58s %8d" "TIMINGCHECK $check entries, not evaluated" $count]
    }
    if {[info exists annotation($corner)]} {
        dict for {class count} $annotation($corner) {
            puts $report [format "  %-58s %8d" "Icarus: $class" $count]
        }
    }
    puts $report ""
}
puts $report [format "%-60s %8d" "timing checks in the models, parsed and not evaluated" $timing_checks]
puts $report [format "%-60s %8d" "ifnone paths on an edge in the models, dropped" $ifnone]
puts $report ""
puts $report [join $summary \n]
close $report

foreach line $summary {
    puts $line
}
puts "report in $work/report.txt, [expr {[clock seconds] - $started}] s in all"
if {[llength $failed] > 0} {
    puts "test-sdf: FAIL in [join $failed {, }]"
    exit 1
}
puts "test-sdf: PASS"
