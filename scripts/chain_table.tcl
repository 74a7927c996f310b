# ----------------------------------------------------------------------------
# chain_table.tcl
# Scan chain tables for the integration notes
# ----------------------------------------------------------------------------

set description [lindex $argv 0]
if {$description eq "" || ![file readable $description]} {
    puts "usage: tclsh scripts/chain_table.tcl SCAN_CHAINS_TXT"
    exit 1
}

set source [open $description]
set lines [split [read $source] \n]
close $source

# ----------------------------------------------------------------------------
# Description
# ----------------------------------------------------------------------------

set summary {}
set cells {}
set chain ""
foreach line $lines {
    if {[regexp {^(\d+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(rise|fall|-)\s+(\d+)\s*$} $line \
            -> number length cycles scan_in scan_out head lockups]} {
        dict set summary $number [list $length $cycles $scan_in $scan_out $head $lockups]
    } elseif {[regexp {^chain (\d+)$} $line -> chain]} {
        dict set cells $chain {}
    } elseif {$chain ne "" && [regexp {^(\d+|-)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line \
            -> position tree edge reset name]} {
        dict lappend cells $chain [list $position $tree $edge $name]
    }
}
if {[dict size $summary] != 8 || [dict size $cells] != 8} {
    puts "chain table: $description does not describe eight chains"
    exit 1
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

proc table {headings rows} {
    set widths {}
    for {set column 0} {$column < [llength $headings]} {incr column} {
        set width [string length [lindex $headings $column]]
        foreach row $rows {
            set width [expr {max($width, [string length [lindex $row $column]])}]
        }
        lappend widths $width
    }
    set rule {}
    foreach width $widths { lappend rule [string repeat = $width] }
    set text {}
    foreach row [list $rule $headings $rule {*}$rows $rule] {
        set parts {}
        foreach cell $row width $widths { lappend parts [format "%-${width}s" $cell] }
        lappend text [string trimright [join $parts "  "]]
    }
    return [join $text \n]
}

set chain_rows {}
set end_rows {}
set latch_rows {}
dict for {number entry} $summary {
    lassign $entry length cycles scan_in scan_out head lockups
    set flops [lsearch -all -inline -not -index 2 [dict get $cells $number] lockup]

    # Trees in the order that the chain visits them
    set trees {}
    set previous_flop ""
    set pending ""
    foreach cell [dict get $cells $number] {
        lassign $cell position tree edge name
        if {$edge eq "lockup"} {
            set pending $name
            continue
        }
        if {[lindex $trees end] ne $tree} { lappend trees $tree }
        if {$pending ne ""} {
            lassign $previous_flop previous_position previous_tree
            lappend latch_rows [list $number "``$pending``" "$previous_position to $position" \
                "``$previous_tree`` to ``$tree``"]
            set pending ""
        }
        set previous_flop $cell
    }

    lappend chain_rows [list $number "``$scan_in``" "``$scan_out``" $length $cycles \
        [expr {$head eq "fall" ? "falling" : "rising"}] $lockups [join $trees ", "]]
    lappend end_rows [list $number "``[lindex $flops 0 3]``" "``[lindex $flops end 3]``"]
}

puts [table {Chain "Scan in" "Scan out" Flops Cycles "Head edge" Lockups "Trees in order"} $chain_rows]
puts ""
puts [table {Chain "Head flop (next to scan in)" "Tail flop (next to scan out)"} $end_rows]
puts ""
puts [table {Chain "Lockup latch" "Between flops" "Trees"} $latch_rows]
