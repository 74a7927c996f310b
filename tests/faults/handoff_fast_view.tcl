# ----------------------------------------------------------------------------
# handoff_fast_view.tcl
# Fast timing view with the slow output times
# ----------------------------------------------------------------------------

# A views session with several corners writes the fast view this way
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/shrikebill/handoff"}]

proc read_view {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Start and end of the pin group that starts at index
proc pin_group {text start} {
    set depth 0
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return [list $start $index] } }
        }
    }
    error "unbalanced pin group at $start"
}

proc output_groups {text} {
    set groups {}
    foreach match [regexp -all -inline -indices {pin\("[^"]+"\)} $text] {
        lassign [pin_group $text [lindex $match 0]] start end
        set group [string range $text $start $end]
        if {[regexp {direction : output;} $group]} {
            dict set groups [lindex [regexp -inline {pin\("([^"]+)"\)} $group] 1] [list $start $end]
        }
    }
    return $groups
}

set slow [read_view $handoff_dir/shrikebill_slow.lib]
set fast [read_view $handoff_dir/shrikebill_fast.lib]
set slow_groups [output_groups $slow]

# Replace from the end so that earlier indices stay valid
set replaced 0
set ranges {}
dict for {pin range} [output_groups $fast] { lappend ranges [list {*}$range $pin] }
foreach item [lsort -integer -decreasing -index 0 $ranges] {
    lassign $item start end pin
    lassign [dict get $slow_groups $pin] slow_start slow_end
    set fast [string replace $fast $start $end [string range $slow $slow_start $slow_end]]
    incr replaced
}

set temporary $handoff_dir/shrikebill_fast.lib.fault
set file [open $temporary w]
puts -nonewline $file $fast
close $file
file rename -force $temporary $handoff_dir/shrikebill_fast.lib
puts "handoff_fast_view: $replaced output pins of shrikebill_fast.lib carry the slow times"
