#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# scan_outputs_tied.tcl
# Planted fault: scan outputs of final.v tied to 0
# ----------------------------------------------------------------------------

# Scan stitching hands each scan output placeholder's loads to the last cell
# of its chain. Tying those pins back to 0 gives a final netlist that looks
# like one without chains. The pins are found on the placeholder nets of the
# synthesized netlist that the layout was built from, since instance names
# survive to the final netlist. A metal revision's layout comes from release
# 1.1's synthesis, which the first argument names.

set synthesized [expr {$argc > 0 ? [lindex $argv 0] : "build/shrikebill/synth/1_synth.v"}]
set netlist     build/shrikebill/final/final.v

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# ----------------------------------------------------------------------------
# Placeholder loads
# ----------------------------------------------------------------------------

set loads {}
foreach statement [split [read_text $synthesized] ";"] {
    if {![regexp {^\s*(?:\(\*[^*]*\*\)\s*)*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> master name body]} continue
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)} $body] {
        if {![regexp {^\\u_core\.u_test_ctrl\.scan_out_tie\[(\d+)\]\.u_tie\.low$} $net -> chain]} continue
        if {$master eq "sg13g2_tielo"} continue
        lappend loads $chain $name $pin
    }
}
if {[llength $loads] != 24} {
    puts "scan_outputs_tied: [expr {[llength $loads] / 3}] placeholder loads in $synthesized, not 8"
    exit 1
}

# ----------------------------------------------------------------------------
# Tie in the final netlist
# ----------------------------------------------------------------------------

set text [read_text $netlist]
foreach {chain name pin} $loads {
    set instance [string map {\\ \\\\ . \\. [ \\[ ] \\] $ \\$} $name]
    set pattern "(\\n\\s*\\w+\\s+$instance\\s*\\(\[^;\]*?\\.$pin\\()\[^()\]*(\\))"
    if {![regsub $pattern $text "\\11'b0\\2" text]} {
        puts "scan_outputs_tied: no pin $pin on $name in $netlist"
        exit 1
    }
    puts "chain $chain: $name $pin tied to 0"
}

# Replace the file, so that a linked build is left alone
set handle [open $netlist.fault w]
puts -nonewline $handle $text
close $handle
file rename -force $netlist.fault $netlist
