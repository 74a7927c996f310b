#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# pin_tied.tcl
# Planted fault: one cell pin of a netlist tied
# ----------------------------------------------------------------------------

# tclsh tests/faults/pin_tied.tcl NETLIST INSTANCE PIN VALUE
# The instance is named as in the netlist, without the escape.
lassign $argv netlist name pin value

set handle [open $netlist]
set text [read $handle]
close $handle

set instance [string map {\\ \\\\ . \\. [ \\[ ] \\] $ \\$} \\$name]
set pattern "(\\n\\s*\\w+\\s+$instance\\s*\\(\[^;\]*?\\.$pin\\()\[^()\]*(\\))"
if {![regsub $pattern $text "\\1$value\\2" text]} {
    puts "pin_tied: no pin $pin on $name in $netlist"
    exit 1
}
puts "$name $pin tied to $value in $netlist"

# Replace the file, so that a linked build is left alone
set handle [open $netlist.fault w]
puts -nonewline $handle $text
close $handle
file rename -force $netlist.fault $netlist
