# ----------------------------------------------------------------------------
# manifest.tcl
# File list of the hand-off folder with checksums
# ----------------------------------------------------------------------------

set folder [lindex $argv 0]
if {$folder eq "" || ![file isdirectory $folder]} {
    puts "usage: tclsh scripts/manifest.tcl FOLDER"
    exit 1
}

set corner_names {
    slow slow_1p08V_125C
    typ  typ_1p20V_25C
    fast fast_1p32V_m40C
}

# ----------------------------------------------------------------------------
# Checkout
# ----------------------------------------------------------------------------

set commit [exec git rev-parse HEAD]
set changes [exec git status --porcelain]
set dirty [expr {$changes eq "" ? "false" : "true"}]

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

proc json_string {value} {
    if {$value eq ""} { return null }
    return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}

set entries {}
foreach path [lsort [glob -nocomplain -type f -directory $folder *]] {
    set name [file tail $path]
    if {$name eq "manifest.json"} continue
    set corner ""
    set mode ""
    switch -regexp -matchvar match -- $name {
        {^shrikebill\.gds$}                 { set kind gds }
        {^shrikebill\.lef$}                 { set kind lef }
        {^shrikebill_(slow|typ|fast)\.lib$} { set kind liberty; set corner [dict get $corner_names [lindex $match 1]] }
        {^shrikebill_(slow|typ|fast)\.spef$} { set kind spef; set corner [dict get $corner_names [lindex $match 1]] }
        {^shrikebill\.v$}                   { set kind netlist }
        {^shrikebill_pg\.v$}                { set kind netlist_with_supplies }
        {^shrikebill_(\w+)\.sdc$}           { set kind sdc; set mode [lindex $match 1] }
        {^pad_list\.rst$}                   { set kind pad_list }
        {^spare_list\.rst$}                 { set kind spare_list }
        {^scan_chains\.txt$}                { set kind scan_chains }
        default { error "manifest: no kind for $name" }
    }
    set sha256 [lindex [exec sha256sum $path] 0]
    lappend entries [format {    {"file": %s, "kind": %s, "corner": %s, "mode": %s, "bytes": %d, "sha256": %s}} \
        [json_string $name] [json_string $kind] [json_string $corner] [json_string $mode] \
        [file size $path] [json_string $sha256]]
}

set manifest [open [file join $folder manifest.json] w]
puts $manifest "{"
puts $manifest "  \"design\": \"shrikebill\","
puts $manifest "  \"commit\": [json_string $commit],"
puts $manifest "  \"dirty\": $dirty,"
puts $manifest "  \"files\": \["
puts $manifest [join $entries ",\n"]
puts $manifest "  \]"
puts $manifest "}"
close $manifest

puts "manifest: [llength $entries] files, commit [string range $commit 0 6][expr {$dirty ? " (dirty)" : ""}]"
