# ----------------------------------------------------------------------------
# spare_table.tcl
# Spare clusters and revision ties of a placed database
# ----------------------------------------------------------------------------

set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/shrikebill/final/final.odb"}]
read_db $odb_file

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    global units
    return [format %.2f [expr {$value / double($units)}]]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

set clusters {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_(.+)$} [$inst getName] -> cluster role]} continue
    dict lappend clusters $cluster $inst
}
if {[dict size $clusters] == 0} {
    error "spare table: no spare cells in $odb_file"
}

set rows {}
set contents {}
foreach cluster [lsort [dict keys $clusters]] {
    set x0 ""
    set x1 ""
    set masters {}
    set used {}
    foreach inst [dict get $clusters $cluster] {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && ![string match *tie* [[$inst getMaster] getName]]} {
            lappend used "``[regsub {^spare_\d+_} [$inst getName] {}]``"
        }
        set box [$inst getBBox]
        if {$x0 eq "" || [$box xMin] < $x0} { set x0 [$box xMin] }
        if {$x1 eq "" || [$box xMax] > $x1} { set x1 [$box xMax] }
        set y0 [$box yMin]
        dict incr masters [[$inst getMaster] getName]
    }
    if {$contents eq ""} { set contents $masters }
    if {$masters ne $contents} { error "spare table: $cluster holds other cells than the first cluster" }
    lappend rows [list "``$cluster``" [microns $x0] [microns $y0] [microns [expr {$x1 - $x0}]] \
        [expr {[llength $used] ? [join [lsort $used] ", "] : "--"}]]
}

set content_rows {}
dict for {master count} $contents {
    set names {}
    foreach inst [dict get $clusters [lindex [lsort [dict keys $clusters]] 0]] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names "``[regsub {^spare_\d+_} [$inst getName] {}]``"
        }
    }
    lappend content_rows [list "``$master``" $count [join [lsort $names] ", "]]
}

# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------

set tie_rows {}
for {set bit 0} {$bit < 4} {incr bit} {
    foreach value {high low} {
        set inst [$block findInst u_core.u_jtag_tap.u_revision.u_bit${bit}_$value]
        if {$inst eq "NULL"} { error "spare table: no $value tie cell for version bit $bit" }
        set output [$inst getFirstOutput]
        set loads 0
        if {[$output getNet] ne "NULL"} {
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
        }
        set box [$inst getBBox]
        lappend tie_rows [list [expr {28 + $bit}] "``[$inst getName]``" "``[[$inst getMaster] getName]``" \
            [expr {$loads ? "drives the TAP" : "spare"}] [microns [$box xMin]] [microns [$box yMin]]]
    }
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

set table_file [expr {[info exists ::env(TABLE)] ? $::env(TABLE) \
    : [file join [file dirname $odb_file] spare_list.rst]}]
set file [open $table_file w]
puts $file [table {Cell Count Instances} [lsort -index 0 $content_rows]]
puts $file ""
puts $file [table {Cluster "X (um)" "Y (um)" "Width (um)" "In use"} $rows]
puts $file ""
puts $file [table {"IDCODE bit" Instance Cell Use "X (um)" "Y (um)"} $tie_rows]
close $file
puts "spare table: [dict size $clusters] clusters from [file tail $odb_file] in $table_file"
