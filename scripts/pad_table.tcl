# ----------------------------------------------------------------------------
# pad_table.tcl
# Pad list of the chip from a placed database
# ----------------------------------------------------------------------------

set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/shrikebill/final/final.odb"}]
read_db $odb_file

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

set supply_rails {
    sg13g2_IOPadVdd   VDD
    sg13g2_IOPadVss   VSS
    sg13g2_IOPadIOVdd IOVDD
    sg13g2_IOPadIOVss IOVSS
}

proc box_center {inst} {
    global units
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# ----------------------------------------------------------------------------
# Pads by side
# ----------------------------------------------------------------------------

set die_width  [expr {[$die dx] / double($units)}]
set die_height [expr {[$die dy] / double($units)}]

set sides {north {} east {} south {} west {}}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} continue
    lassign [box_center $inst] x y
    set distances [list north [expr {$die_height - $y}] east [expr {$die_width - $x}] \
                        south $y west $x]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict lappend sides $side [list $inst [expr {$side in {north south} ? $x : $y}]]
}

# ----------------------------------------------------------------------------
# Pad rows
# ----------------------------------------------------------------------------

set rows {}
foreach side {north east south west} {
    set order 0
    foreach entry [lsort -real -index 1 [dict get $sides $side]] {
        set inst [lindex $entry 0]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        incr order

        if {[dict exists $supply_rails $master]} {
            set signal [dict get $supply_rails $master]
            set drive  "-"
            set supply $signal
        } else {
            set net [[$inst findITerm pad] getNet]
            set bterms [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
            if {[llength $bterms] != 1} { error "pad table: $name reaches no single port" }
            set signal "``[[lindex $bterms 0] getName]``"
            set drive  [expr {[regexp {(\d+)mA} $master -> current] ? "$current mA" : "input"}]
            set supply IOVDD
        }

        # Bond pads are placed under the pad cell's own name
        set bond [$block findInst IO_BOND_$name]
        if {$bond eq "NULL"} { error "pad table: $name has no bond pad" }
        lassign [box_center $bond] x y

        lappend rows [list [string toupper [string index $side 0]]$order \
            "``[regsub {\.u_cell$} $name {}]``" $signal "``$master``" $drive $supply \
            [format %.1f $x] [format %.1f $y]]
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

# Supply pads by rail
set rails {}
foreach row $rows {
    lassign $row order - signal
    if {$signal in {VDD VSS IOVDD IOVSS}} { dict lappend rails $signal $order }
}
set rail_rows {}
foreach rail {VDD VSS IOVDD IOVSS} {
    lappend rail_rows [list $rail [llength [dict get $rails $rail]] [join [dict get $rails $rail] ", "]]
}

set table_file [expr {[info exists ::env(TABLE)] ? $::env(TABLE) \
    : [file join [file dirname $odb_file] pad_list.rst]}]
set file [open $table_file w]
puts $file [table {Order Pad Signal Cell Drive Supply "X (um)" "Y (um)"} $rows]
puts $file ""
puts $file [table {Rail Pads Positions} $rail_rows]
close $file
puts "pad table: [llength $rows] pads from [file tail $odb_file] in $table_file"
