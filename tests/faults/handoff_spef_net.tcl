# ----------------------------------------------------------------------------
# handoff_spef_net.tcl
# Slow hand-off SPEF with one input net ten times heavier
# ----------------------------------------------------------------------------

# The net from the adc_data[6] pad into the core lies on the worst setup
# path of shift and capture at the slow corner
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/shrikebill/handoff"}]
set spef  $handoff_dir/shrikebill_slow.spef
set net   {pad_adc_data_6\.p2c}
set scale 10.0

set source [open $spef]
set lines [split [read $source] \n]
close $source

set pattern "^(\\*\\d+) [string map {\\ \\\\ . \\.} $net]$"
set key ""
foreach line $lines {
    if {[regexp $pattern $line -> key]} break
}
if {$key eq ""} { error "handoff_spef_net: $net is not in $spef" }

# Total and grounded capacitances of the net
set start [lsearch -regexp $lines "^\\*D_NET \\$key "]
if {$start < 0} { error "handoff_spef_net: $spef holds no D_NET $key" }
set section ""
for {set line $start} {[lindex $lines $line] ne "*END"} {incr line} {
    set fields [lindex $lines $line]
    if {$line == $start} {
        lset lines $line "*D_NET $key [expr {[lindex $fields 2] * $scale}]"
    } elseif {[string match {\*[A-Z]*} [lindex $fields 0]] && [llength $fields] == 1} {
        set section [lindex $fields 0]
    } elseif {$section eq "*CAP" && [llength $fields] == 3} {
        lset lines $line "[lindex $fields 0] [lindex $fields 1] [expr {[lindex $fields 2] * $scale}]"
    }
}

set temporary $spef.fault
set file [open $temporary w]
puts -nonewline $file [join $lines \n]
close $file
file rename -force $temporary $spef
puts "handoff_spef_net: $net ($key) of [file tail $spef] scaled by $scale"
