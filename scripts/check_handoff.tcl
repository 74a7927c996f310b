# ----------------------------------------------------------------------------
# check_handoff.tcl
# Hand-off views read back as an integrator would
# ----------------------------------------------------------------------------

package require json

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set build_dir   [setting BUILD_DIR build/shrikebill]
set handoff_dir [setting HANDOFF_DIR $build_dir/handoff]
set report_file [setting SIGNOFF_REPORT build/signoff/shrikebill/report.json]
set work_dir    [setting WORK_DIR $build_dir/check_handoff]
set jobs        [setting JOBS 2]
set timeout_s   1800

set modes   {func bist tap shift capture}
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}

# Tolerances in ns
set signoff_tolerance 0.005
set view_tolerance    0.010
set output_share      0.02
set fast_share        0.7

set findings {}
proc finding {text} {
    lappend ::findings $text
    puts "FAIL  $text"
}

file mkdir $work_dir
file delete {*}[glob -nocomplain -directory $work_dir *]
set started [clock seconds]
puts "check-handoff: $handoff_dir [expr {$report_file eq "none" ? "alone" : "against $report_file"}]"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set views {shrikebill.gds shrikebill.lef shrikebill.v shrikebill_pg.v}
foreach corner {slow typ fast} {
    lappend views shrikebill_$corner.lib shrikebill_$corner.spef
}
foreach mode $modes {
    lappend views shrikebill_$mode.sdc
}
foreach view $views {
    if {![file isfile $handoff_dir/$view]} { finding "no view $handoff_dir/$view" }
}

# A fault run of the sign-off command has no report of its own yet, so
# SIGNOFF_REPORT=none leaves out the comparison with it and nothing else
set signoff_figures {}
set compare [expr {$report_file ne "none"}]
if {!$compare} {
    puts "SKIPPED  flat timing against the sign-off report (SIGNOFF_REPORT=none)"
} elseif {![file isfile $report_file]} {
    finding "no sign-off report $report_file"
} elseif {[catch {
    set file [open $report_file]
    set report [json::json2dict [read $file]]
    close $file
    set signoff_figures [dict get $report figures]
} message]} {
    finding "sign-off report $report_file does not read: $message"
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# Each timing session holds one corner. Flat sessions time the netlist with
# the SPEF and SDC of one mode as the sign-off command does. The ports session
# times func flat in the conditions of the timing view, and the view session
# times the view as one cell of a notional top.
set sessions {}
foreach {corner corner_name} $corners {
    foreach mode $modes {
        lappend sessions [list flat $mode $corner]
    }
    lappend sessions [list ports func $corner] [list view func $corner]
}
lappend sessions [list layout - -]

proc start {session} {
    global work_dir handoff_dir timeout_s
    lassign $session kind mode corner
    set name [join [lsearch -all -inline -not $session -] _]
    set log $work_dir/$name.log
    if {$kind eq "layout"} {
        set command [list [setting PYTHON_EXE python3] scripts/handoff_layout.py $handoff_dir]
    } else {
        set ::env(SESSION) $kind
        set ::env(MODE) $mode
        set ::env(CORNER) $corner
        set ::env(HANDOFF_DIR) $handoff_dir
        set ::env(WORK_DIR) $work_dir
        set ::env(RESULT) $work_dir/$name.txt
        set command [list sta -no_splash -threads 1 -exit scripts/handoff_timing.tcl]
    }
    return [open [list | sh -c "exec timeout $timeout_s [join $command] > $log 2>&1"]]
}

# At most JOBS sessions at a time, each on one thread
set waiting $sessions
set running {}
set status {}
while {[llength $waiting] || [llength $running]} {
    while {[llength $running] < $jobs && [llength $waiting]} {
        set waiting [lassign $waiting session]
        lappend running [list $session [start $session]]
    }
    set running [lassign $running oldest]
    lassign $oldest session channel
    set code 0
    if {[catch {close $channel} message options]} {
        set code [lindex [dict get $options -errorcode] end]
    }
    dict set status $session $code
}

# Lines of one result file, which must end with "end"
proc result_lines {session} {
    global work_dir status timeout_s
    set name [join $session _]
    set code [dict get $status $session]
    if {$code == 124} {
        finding "$name session timed out after $timeout_s s"
        return {}
    }
    if {$code != 0 || ![file exists $work_dir/$name.txt]} {
        finding "$name session failed (exit $code), see $work_dir/$name.log"
        return {}
    }
    set file [open $work_dir/$name.txt]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {[lindex $lines end] ne "end"} {
        finding "$name session ended without a result, see $work_dir/$name.log"
        return {}
    }
    return [lrange $lines 0 end-1]
}

# Reader and timer warnings. Pad ring cells without timing are black boxes.
proc warnings {session} {
    global work_dir
    set name [join $session _]
    set file [open $work_dir/$name.log]
    set found {}
    foreach line [split [read $file] \n] {
        if {![regexp {^(Warning|Error)} $line]} continue
        if {[regexp {module (bondpad_70x70|sg13g2_Corner|sg13g2_Filler\d+) not found} $line]} continue
        lappend found $line
    }
    close $file
    return $found
}

# Port figures of a session: figure, value and kind, keyed by port
proc port_results {session} {
    set figures {}
    foreach line [result_lines $session] {
        if {[regexp {^port (\S+) (setup|hold|latest|earliest) (-?[0-9.]+) (check|exception)$} $line -> port figure value kind]} {
            dict set figures $port $figure [list $value $kind]
        } elseif {[regexp {^reader (.*)$} $line -> text]} {
            finding "[join $session _]: $text"
        } else {
            finding "[join $session _]: line not read: $line"
        }
    }
    foreach line [warnings $session] {
        finding "[join $session _]: $line"
    }
    return $figures
}

proc rule {widths} {
    join [lmap width $widths { string repeat = $width }] "  "
}

proc row {widths values} {
    set cells {}
    foreach width $widths value $values { lappend cells [format "%-${width}s" $value] }
    string trimright [join $cells "  "]
}

proc difference_ps {first second} {
    format %+.1f [expr {($first - $second) * 1000.0}]
}

# ----------------------------------------------------------------------------
# 1 Flat timing against sign-off
# ----------------------------------------------------------------------------

set widths {8 16 9 9 7 9 9 7 6}
set flat_rows {}
set flat_misses {}
foreach {corner corner_name} $corners {
    foreach mode $modes {
        set session [list flat $mode $corner]
        set worst {}
        foreach line [result_lines $session] {
            if {[regexp {^worst (setup|hold) (-?[0-9.]+)$} $line -> side value]} {
                dict set worst $side $value
            } elseif {[regexp {^reader (.*)$} $line -> text]} {
                finding "flat $mode $corner: $text"
            } else {
                finding "flat $mode $corner: line not read: $line"
            }
        }
        if {[dict get $status $session] == 0} {
            foreach line [warnings $session] { finding "flat $mode $corner: $line" }
        }
        set cells [list $mode $corner_name]
        set passed 1
        foreach side {setup hold} {
            set key ${side}_slack_${mode}_${corner_name}_ns
            set view [expr {[dict exists $worst $side] ? [dict get $worst $side] : ""}]
            set signoff [expr {[dict exists $signoff_figures $key] ? [dict get $signoff_figures $key] : ""}]
            if {!$compare} {
                if {$view eq ""} {
                    finding "flat $mode $corner_name gave no $side slack"
                    set passed 0
                }
                lappend cells [expr {$view eq "" ? "-" : $view}] - -
                continue
            }
            if {$signoff eq ""} {
                finding "sign-off report holds no $key"
                set passed 0
            }
            if {$view eq ""} {
                set passed 0
            }
            if {$view eq "" || $signoff eq ""} {
                lappend cells [expr {$view eq "" ? "-" : $view}] [expr {$signoff eq "" ? "-" : [format %.4f $signoff]}] -
                continue
            }
            if {abs($view - $signoff) > $signoff_tolerance} { set passed 0 }
            lappend cells $view [format %.4f $signoff] [difference_ps $view $signoff]
        }
        lappend cells [expr {!$passed ? "FAIL" : $compare ? "PASS" : "-"}]
        lappend flat_rows [row $widths $cells]
        if {!$passed && $compare} { lappend flat_misses [lrange $cells 0 end-1] }
    }
}
puts ""
if {$compare} {
    puts "1 Flat timing from the views against the sign-off report (ns, difference in ps)"
} else {
    puts "1 Flat timing from the views, not compared (ns)"
}
puts [rule $widths]
puts [row $widths {Mode Corner Setup Sign-off Diff Hold Sign-off Diff Result}]
puts [rule $widths]
puts [join $flat_rows \n]
puts [rule $widths]
foreach miss $flat_misses {
    lassign $miss mode corner_name setup signoff_setup setup_difference hold signoff_hold hold_difference
    finding "flat $mode $corner_name setup $setup ns, sign-off $signoff_setup ns ($setup_difference ps),\
             hold $hold ns, sign-off $signoff_hold ns ($hold_difference ps)"
}

# ----------------------------------------------------------------------------
# 2 Timing views against the flat netlist
# ----------------------------------------------------------------------------

# The view holds each input check as one number, taken with an ideal input
# edge and without derates, so the flat figures compared with it are taken
# the same way and agree to the printed digit. Each output time is a table
# over the load, rebuilt from the first delay arc of the output pad. Where
# the latest path runs through another arc, as through the enable of the tdo
# tristate pad, the table differs by the arcs' shapes between load points,
# about 1% of the output time. Output times and output setup are therefore
# held to 2% of the output time or the view tolerance, whichever is larger.
# The view keeps only the latest output time, so output hold and the
# earliest time are listed but not judged.
set latest {}
set not_held 0
foreach {corner corner_name} $corners {
    set flat [port_results [list ports func $corner]]
    set view [port_results [list view func $corner]]
    puts ""
    puts "2 Timing view shrikebill_$corner.lib as a cell against the flat netlist, func mode (ns, difference in ps)"
    set widths {14 9 10 10 8 9 6}
    puts [rule $widths]
    puts [row $widths {Port Figure Flat View Diff Limit Result}]
    puts [rule $widths]
    foreach port [lsort -dictionary [lsort -unique [concat [dict keys $flat] [dict keys $view]]]] {
        foreach figure {setup hold latest earliest} {
            set flat_value [expr {[dict exists $flat $port $figure] ? [lindex [dict get $flat $port $figure] 0] : ""}]
            set view_value [expr {[dict exists $view $port $figure] ? [lindex [dict get $view $port $figure] 0] : ""}]
            if {$flat_value eq "" && $view_value eq ""} continue
            set output [expr {[dict exists $flat $port latest] || [dict exists $view $port latest]}]
            if {$figure eq "latest" && $view_value ne ""} { dict set latest $corner $port $view_value }

            set limit $view_tolerance
            if {$output && $figure in {setup latest}} {
                set time [expr {[dict exists $flat $port latest] ? [lindex [dict get $flat $port latest] 0] : 0.0}]
                set limit [expr {max($view_tolerance, $output_share * $time)}]
            }
            set judged [expr {!$output || $figure in {setup latest}}]
            set note ""
            if {[dict exists $flat $port $figure] && [lindex [dict get $flat $port $figure] 1] eq "exception"} {
                set note "path delay exception"
            }
            if {$flat_value eq "" || $view_value eq ""} {
                set result [expr {$judged ? "FAIL" : "-"}]
                set difference [expr {$flat_value eq "" ? "not flat" : "no arc"}]
            } else {
                set difference [difference_ps $view_value $flat_value]
                if {!$judged} {
                    set result -
                } elseif {abs($view_value - $flat_value) > $limit + 1e-9} {
                    set result FAIL
                } else {
                    set result PASS
                }
            }
            puts [row $widths [list $port $figure [expr {$flat_value eq "" ? "-" : $flat_value}] \
                [expr {$view_value eq "" ? "-" : $view_value}] $difference \
                [expr {$judged ? [format %.1f [expr {$limit * 1000.0}]] : "not held"}] "$result $note"]]
            if {$result eq "FAIL"} { lappend findings "$corner view $port $figure" }
            if {!$judged} { incr not_held }
        }
    }
    puts [rule $widths]
}

# A view written in a session with several corners carries the slow output
# times. The chip's own flat output times at the fast corner are about 0.4
# of the slow ones.
puts ""
puts "2.1 Fast view against slow view, latest output time (ns)"
if {[dict exists $latest slow] && [dict exists $latest fast]} {
    dict for {port slow_value} [dict get $latest slow] {
        if {![dict exists $latest fast $port]} {
            finding "fast view has no output time for $port"
            continue
        }
        set fast_value [dict get $latest fast $port]
        set ratio [expr {$fast_value / $slow_value}]
        if {$ratio > $fast_share} {
            finding [format "fast view %s latest %.4f ns is %.2f of the slow view's %.4f ns, above %.2f" \
                $port $fast_value $ratio $slow_value $fast_share]
        } else {
            puts [format "PASS  %-14s fast %.4f  slow %.4f  ratio %.2f" $port $fast_value $slow_value $ratio]
        }
    }
} else {
    finding "no output times from both the slow and the fast view"
}

# ----------------------------------------------------------------------------
# 3 Layout
# ----------------------------------------------------------------------------

puts ""
puts "3 LEF against GDS and the netlists"
set layout_code [dict get $status {layout - -}]
set file [open $work_dir/layout.log]
set layout_lines [split [string trim [read $file]] \n]
close $file
foreach line $layout_lines {
    puts $line
    if {[regexp {^FAIL  (.*)$} $line -> text]} { lappend findings "layout: $text" }
    if {[regexp {^(\S+)\s.*\sFAIL$} $line -> pin]} { lappend findings "layout: pin $pin" }
}
set layout_result [lindex $layout_lines end]
if {$layout_code == 124} {
    finding "layout check timed out after $timeout_s s"
} elseif {!($layout_code == 0 && $layout_result eq "layout: PASS")
          && !($layout_code == 1 && [string match "layout: FAIL (*)" $layout_result])} {
    finding "layout check ended without a result (exit $layout_code), see $work_dir/layout.log"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts ""
set seconds [expr {[clock seconds] - $started}]
set scope "$not_held output hold and earliest figures not held"
if {!$compare} { append scope ", views only, sign-off comparison skipped" }
if {[llength $findings]} {
    puts "check-handoff: FAIL ([llength $findings] findings, $scope, $seconds s)"
    exit 1
}
puts "check-handoff: PASS ($scope, $seconds s)"
