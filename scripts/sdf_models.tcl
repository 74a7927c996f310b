# ----------------------------------------------------------------------------
# sdf_models.tcl
# Timed kit models, netlist and SDF for Icarus
# ----------------------------------------------------------------------------

# Copies the kit's cell, pad and SRAM models with their specify blocks into
# work/models and returns the files. The copies run at 1 ps precision, since
# the kit's 10 ps would round every annotated delay. The bond pads have no
# model and get an empty shell.
proc timing_models {work} {
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set models $work/models
    file mkdir $models

    set sources [list $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
        $kit/sg13g2_io/verilog/sg13g2_io.v]
    foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
        lappend sources $kit/sg13g2_sram/verilog/$macro.v
    }
    lappend sources {*}[lsort [glob $kit/sg13g2_sram/verilog/RM_IHPSG13_*_core_behavioral_bm_bist*.v]]

    set files {}
    foreach source $sources {
        set handle [open $source]
        set text [read $handle]
        close $handle
        set changed [regsub -all {`timescale\s+1ns\s*/\s*10ps} $text {`timescale 1ns/1ps} text]
        if {$changed == 0} {
            set text "`timescale 1ns/1ps\n$text"
        }
        set copy $models/[file tail $source]
        set handle [open $copy w]
        puts -nonewline $handle $text
        close $handle
        lappend files $copy
    }

    set handle [open $models/bondpad_shell.v w]
    puts $handle "`timescale 1ns/1ps\nmodule bondpad_70x70 (pad);\n  inout pad;\nendmodule"
    close $handle
    lappend files $models/bondpad_shell.v
    return $files
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Port directions of every model, as a dictionary of module and port
proc model_ports {files} {
    set ports {}
    foreach file $files {
        set handle [open $file]
        set text [read $handle]
        close $handle
        set name ""
        foreach line [split $text \n] {
            if {[regexp {^\s*module\s+(\w+)} $line -> name]} {
                dict set ports $name {}
                continue
            }
            if {[regexp {^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);} $line -> direction names] && $name ne ""} {
                foreach port [split $names ,] {
                    dict set ports $name [string trim $port] $direction
                }
            }
        }
    }
    return $ports
}

proc dict_or_empty {dictionary key} {
    return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : {}}]
}

# A net as the netlist writes it, from its plain name
proc net_token {name} {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
        return $name
    }
    return "\\$name "
}

# Icarus looks up every SDF instance by a linear search of its parent's
# children, which takes hours on a flat netlist of 60,000 cells. A copy of the
# netlist therefore places the cells, in netlist order, in group modules of
# at most size cells (u_group_N), and leaves the pad ring at the top. The
# connections are unchanged, and a group has an output port for each net
# that it drives and that is read outside, and an input port for each net
# that it reads and does not drive.
#
# Icarus also splits an SDF path at every dot, escaped or not, so every
# instance name loses its dots and brackets (u_core.u_lms_lane.x[3] becomes
# u_core_u_lms_lane_x_3_). An instance that would then share a name with a
# net or another instance gets the suffix _cell. Returns the copy and a
# dictionary that gives for each instance its SDF path, group and master,
# for each pin its net, and for each group its ports.
proc sdf_netlist {netlist work models size} {
    set directions [model_ports $models]
    set handle [open $netlist]
    set lines [split [read $handle] \n]
    close $handle

    # Top module lines and instance statements
    set head {}
    set statements {}
    set statement ""
    foreach line $lines {
        if {$statement ne ""} {
            append statement " " [string trim $line]
            if {[regexp {\);\s*$} $line]} {
                lappend statements $statement
                set statement ""
            }
        } elseif {[regexp {^\s*\w+\s+\\?\S+\s+\(} $line] && ![regexp {^\s*module\s} $line]} {
            set statement [string trim $line]
            if {[regexp {\);\s*$} $line]} {
                lappend statements $statement
                set statement ""
            }
        } elseif {![regexp {^\s*endmodule} $line]} {
            lappend head $line
        }
    }
    if {$statement ne ""} {
        error "the netlist ends inside an instance statement"
    }

    # Net names, and the chip ports bit by bit
    set taken {}
    set chip_ports {}
    foreach line $head {
        if {![regexp {^\s*(wire|input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);} $line -> kind high low list]} continue
        foreach name [split $list ,] {
            set name [string trimleft [string trim $name] \\]
            dict set taken $name 1
            if {$kind eq "wire"} continue
            if {$high eq ""} {
                dict set chip_ports $name 1
            } else {
                for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                    dict set chip_ports $name\[$bit\] 1
                }
            }
        }
    }

    # Instances, their pins and each net's driving and reading groups
    set instances {}
    set drivers {}
    set readers {}
    set group_count 0
    set in_group 0
    foreach statement $statements {
        if {![regexp {^(\w+)\s+\\?(\S+)\s+\((.*)\);$} $statement -> master name body]} {
            error "cannot read the instance statement: [string range $statement 0 80]"
        }
        if {![dict exists $directions $master]} {
            error "no model for $master"
        }
        set legal [regsub -all {[^A-Za-z0-9_]} $name _]
        if {[regexp {^[0-9]} $legal]} {
            set legal i_$legal
        }
        if {[dict exists $taken $legal]} {
            set legal ${legal}_cell
        }
        if {[dict exists $taken $legal]} {
            error "instance $name has no free name"
        }
        dict set taken $legal 1

        if {[regexp {^(sg13g2_IOPad\w+|sg13g2_Filler\d+|sg13g2_Corner|bondpad_\w+)$} $master]} {
            set group top
        } else {
            if {$in_group == $size} {
                incr group_count
                set in_group 0
            }
            set group $group_count
            incr in_group
        }

        set pins {}
        set expected [regexp -all {\.\w+\(} $body]
        foreach {match pin expression} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
            if {![dict exists $directions $master $pin]} {
                error "$master has no pin $pin"
            }
            set direction [dict get $directions $master $pin]
            set expression [string trim $expression]
            set bus [regexp {^\{(.*)\}$} $expression -> elements]
            if {!$bus} {
                set elements $expression
            }
            set nets {}
            foreach element [split $elements ,] {
                set element [string trim $element]
                if {$element eq "" || [regexp {^\d+'[bh][0-9a-fA-Fxz]+$} $element]} {
                    lappend nets [list constant $element]
                    continue
                }
                set net [string range $element [string equal [string index $element 0] \\] end]
                lappend nets [list net $net]
                if {$direction eq "input"} {
                    dict set readers $net $group 1
                } else {
                    dict set drivers $net $group 1
                }
            }
            lappend pins [list $pin $bus $nets]
        }
        if {[llength $pins] != $expected} {
            error "cannot read the pins of $name"
        }
        lappend instances [list $group $master $name $legal $pins]
    }

    # Ports of each group, named p0, p1 and so on, since an SDF path cannot
    # name a port after a net with dots
    set ports {}
    dict for {net groups} $readers {
        foreach group [dict keys $groups] {
            if {$group ne "top" && ![dict exists $drivers $net $group]} {
                dict set ports $group $net [list input p[dict size [dict_or_empty $ports $group]]]
            }
        }
    }
    dict for {net groups} $drivers {
        foreach group [dict keys $groups] {
            if {$group eq "top"} continue
            set outside [dict exists $chip_ports $net]
            if {[dict exists $readers $net]} {
                foreach reader [dict keys [dict get $readers $net]] {
                    if {$reader ne $group} { set outside 1 }
                }
            }
            if {$outside} {
                dict set ports $group $net [list output p[dict size [dict_or_empty $ports $group]]]
            }
        }
    }

    # Copy of the netlist, and for each instance its SDF path and group, and
    # for each pin its net
    set copy $work/final_sdf.v
    set output [open $copy w]
    set names [dict create paths {} groups {} nets {} ports $ports]
    set texts {}
    foreach instance $instances {
        lassign $instance group master name legal pins
        set text "  $master $legal ("
        set separator ""
        foreach pin $pins {
            lassign $pin port bus nets
            set tokens {}
            set bit [llength $nets]
            foreach item $nets {
                lassign $item kind value
                incr bit -1
                if {$kind ne "net"} {
                    lappend tokens $value
                    continue
                }
                dict set names nets $name/[expr {$bus ? "$port\[$bit\]" : $port}] $value
                if {$group eq "top"} {
                    lappend tokens [expr {[dict exists $chip_ports $value] ? $value : [net_token $value]}]
                } elseif {[dict exists $ports $group $value]} {
                    lappend tokens [lindex [dict get $ports $group $value] 1]
                } else {
                    lappend tokens [net_token $value]
                }
            }
            append text "$separator.${port}([expr {$bus ? "\{[join $tokens {, }]\}" : [lindex $tokens 0]}])"
            set separator ", "
        }
        append text ");"
        dict lappend texts $group $text
        dict set names paths $name [expr {$group eq "top" ? $legal : "u_group_$group/$legal"}]
        dict set names groups $name $group
        dict set names masters $name $master
    }

    for {set group 0} {$group <= $group_count} {incr group} {
        set group_ports [dict_or_empty $ports $group]
        puts $output "module shrikebill_group_$group ([join [lmap {net port} $group_ports {lindex $port 1}] {, }]);"
        dict for {net port} $group_ports {
            puts $output "  [join $port { }];"
        }
        puts $output [join [dict get $texts $group] \n]
        puts $output "endmodule\n"
    }

    foreach line $head {
        puts $output $line
    }
    puts $output [join [dict_or_empty $texts top] \n]
    for {set group 0} {$group <= $group_count} {incr group} {
        set connections {}
        dict for {net port} [dict_or_empty $ports $group] {
            lappend connections ".[lindex $port 1]([expr {[dict exists $chip_ports $net] ? $net : [net_token $net]}])"
        }
        puts $output "  shrikebill_group_$group u_group_$group ([join $connections {, }]);"
    }
    puts $output "endmodule"
    close $output
    return [list $copy $names]
}

# ----------------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------------

# SDF name, with the timer's escapes removed
proc sdf_plain {name} {
    return [string map {\\ {}} $name]
}

# Instance and pin of an SDF port path, or a chip port with no instance
proc sdf_split {path} {
    if {[regexp {^(.*[^\\])/([^/]+)$} $path -> instance pin]} {
        return [list [sdf_plain $instance] $pin]
    }
    return [list "" $path]
}

# Icarus annotates an INTERCONNECT only between two ports on one net. A net
# between two groups therefore takes its delay from the input port of the
# load's group to the load, and a net from a group to a pad from the output
# port of the driver's group. Returns the two ports, or nothing for the
# board side of a pad.
proc sdf_interconnect {from to names} {
    lassign [sdf_split $from] driver driver_pin
    lassign [sdf_split $to] load load_pin
    if {$driver eq "" || $load eq ""} {
        return {}
    }
    foreach instance [list $driver $load] {
        if {![dict exists $names paths $instance]} {
            error "SDF instance $instance is not in the netlist"
        }
    }
    if {[string match bondpad_* [dict get $names masters $load]]} {
        return {}
    }
    set driver_group [dict get $names groups $driver]
    set load_group [dict get $names groups $load]
    set load_path [dict get $names paths $load]/$load_pin
    if {$driver_group eq $load_group} {
        return [list [dict get $names paths $driver]/$driver_pin $load_path]
    }
    set net [dict get $names nets $load/$load_pin]
    set port_group [expr {$load_group eq "top" ? $driver_group : $load_group}]
    set port [lindex [dict get $names ports $port_group $net] 1]
    return [list u_group_$port_group/$port $load_path]
}

# The (min::max) values of an entry, ignoring the closing parentheses
proc sdf_delays {text} {
    return [lmap {match value} [regexp -all -inline {\(([^()]*)\)} $text] {set value}]
}

# One delay of each (min::max) value, or an empty pair where it has none
proc sdf_pick {values side} {
    set picked {}
    foreach value $values {
        if {$value eq ""} {
            lappend picked ""
        } else {
            lassign [split [string map {:: :} $value] :] low high
            lappend picked [expr {$side eq "min" ? $low : $high}]
        }
    }
    if {[llength $picked] == 1} {
        lappend picked [lindex $picked 0]
    }
    return $picked
}

# Rise and fall delays as SDF values
proc sdf_values {pair} {
    return [join [lmap value $pair {expr {$value eq "" ? "()" : "($value)"}}] " "]
}

# Rewrites the timer's SDF for Icarus and returns its counts:
#  * every instance takes its netlist copy name,
#  * each (min::max) value keeps only the side given (min or max), because
#    Icarus selects one side at compile time for the whole run,
#  * Icarus drops every IOPATH under COND, and a cell with state-dependent
#    arcs would then keep the delay of one state only, so the IOPATHs of one
#    cell and one input-output pair are folded into one unconditional IOPATH
#    that takes the smallest (min) or largest (max) delay of any condition,
#  * Icarus reads no bit of a bus in an IOPATH, so the IOPATHs to the bits
#    of an SRAM output bus are folded into one to the bus in the same way,
#  * the SRAM Liberty times read data from A_CLK and B_CLK alone, while the
#    models also have paths from A_BIST_CLK and B_BIST_CLK with 1 ns, which
#    a BIST read would take, so these get the delay of the functional clock,
#  * the board side of each pad (chip pin to pad, pad to bond pad) is left
#    out, because the testbench drives and strobes at the chip pins,
#  * the TIMINGCHECK sections are counted and left out, since Icarus ignores
#    them with one warning each.
proc sdf_rewrite {sdf names side output} {
    set input [open $sdf]
    set result [open $output w]
    set counts [dict create iopath 0 cond 0 merged 0 bits 0 bist_clock 0 interconnect 0 board 0]
    set celltype ""
    set checks {}
    set paths {}
    set order {}
    set section ""
    set conditional 0

    while {[gets $input line] >= 0} {
        if {$section eq "checks"} {
            if {[regexp {^\s*\((\w+)\s} $line -> check]} {
                dict incr checks $check
                continue
            }
            set section ""
            continue
        }
        if {[regexp {^\s*\(TIMINGCHECK\s*$} $line]} {
            set section checks
            continue
        }
        if {[regexp {^(\s*\((?:VOLTAGE|TEMPERATURE) )([^)]*)\)$} $line -> head value]} {
            puts $result "$head[lindex [sdf_pick [list $value] $side] 0])"
            continue
        }
        if {[regexp {^(\s*\(INSTANCE )(.+)\)$} $line -> head name]} {
            set instance [sdf_plain $name]
            if {![dict exists $names paths $instance]} {
                error "SDF instance $instance is not in the netlist"
            }
            puts $result "$head[dict get $names paths $instance])"
            continue
        }
        if {[regexp {^(\s*)\(INTERCONNECT (\S+) (\S+) (.*)$} $line -> indent from to delays]} {
            set ports [sdf_interconnect $from $to $names]
            if {[llength $ports] == 0} {
                dict incr counts board
                continue
            }
            set values [sdf_pick [sdf_delays $delays] $side]
            puts $result "${indent}(INTERCONNECT [join $ports { }] [sdf_values $values])"
            dict incr counts interconnect
            continue
        }
        if {[regexp {^\s*\(COND\s} $line]} {
            set conditional 1
            dict incr counts cond
            continue
        }
        if {[regexp {^\s*\(IOPATH (\([^()]*\)|\S+) (\S+) (.*)$} $line -> from to delays]} {
            if {[regsub {\[\d+\]$} $to {} to]} {
                dict incr counts bits
            }
            set key "$from $to"
            set values [sdf_pick [sdf_delays $delays] $side]
            if {[dict exists $paths $key]} {
                set merged {}
                foreach old [dict get $paths $key] new $values {
                    if {$old eq ""} {
                        lappend merged $new
                    } elseif {$new eq ""} {
                        lappend merged $old
                    } else {
                        lappend merged [tcl::mathfunc::$side $old $new]
                    }
                }
                dict set paths $key $merged
                dict incr counts merged
            } else {
                dict set paths $key $values
                lappend order $key
            }
            dict incr counts iopath
            set conditional 0
            continue
        }

        if {[regexp {^\s*\(CELLTYPE "(\w+)"\)} $line -> celltype]} {
            puts $result $line
            continue
        }

        # The end of an ABSOLUTE block writes the folded IOPATHs
        if {[llength $order] > 0 && [regexp {^\s*\)\s*$} $line]} {
            foreach key $order {
                puts $result "    (IOPATH $key [sdf_values [dict get $paths $key]])"
                if {[string match RM_IHPSG13_* $celltype] && [regexp {^([AB])_CLK (\S+)$} $key -> port output]} {
                    puts $result "    (IOPATH ${port}_BIST_CLK $output [sdf_values [dict get $paths $key]])"
                    dict incr counts bist_clock
                }
            }
            set paths {}
            set order {}
        }
        puts $result $line
    }
    close $input
    close $result
    dict set counts checks $checks
    return $counts
}
