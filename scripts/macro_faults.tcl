# ----------------------------------------------------------------------------
# macro_faults.tcl
# Macro input faults for the scan observation run
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Observers and faults
# ----------------------------------------------------------------------------

# Observer, flops, word from bit 0 as field and width, macros that it serves
set macro_observers {
    write     {u_core.u_delay_line.u_write_observer          8 {A_WEN 1 A_ADDR 9 A_DIN 24}
               {u_core.u_delay_line.dl_copy[0].u_sram.u_macro u_core.u_delay_line.dl_copy[1].u_sram.u_macro
                u_core.u_delay_line.dl_copy[2].u_sram.u_macro}}
    read0     {u_core.u_delay_line.dl_copy[0].u_read_observer 4 {B_REN 1 B_ADDR 9}
               {u_core.u_delay_line.dl_copy[0].u_sram.u_macro}}
    read1     {u_core.u_delay_line.dl_copy[1].u_read_observer 4 {B_REN 1 B_ADDR 9}
               {u_core.u_delay_line.dl_copy[1].u_sram.u_macro}}
    read2     {u_core.u_delay_line.dl_copy[2].u_read_observer 4 {B_REN 1 B_ADDR 9}
               {u_core.u_delay_line.dl_copy[2].u_sram.u_macro}}
    corr_even {u_core.u_path_estimator.u_corr_even_observer   8 {A_MEN 1 A_WEN 1 A_REN 1 A_ADDR 8 A_DIN 48}
               {u_core.u_path_estimator.corr_even.u_macro}}
    corr_odd  {u_core.u_path_estimator.u_corr_odd_observer    8 {A_MEN 1 A_WEN 1 A_REN 1 A_ADDR 8 A_DIN 48}
               {u_core.u_path_estimator.corr_odd.u_macro}}
    mag_store {u_core.u_path_estimator.u_mag_store_observer   8 {A_MEN 1 A_WEN 1 A_REN 1 A_ADDR 9 A_DIN 32}
               {u_core.u_path_estimator.mag_store.u_macro}}
}

# One address, data and enable bit of every macro. Port B of a copy has no
# data input in use, and its data comes through the shared port A.
set macro_fault_list {
    write     A_WEN  0
    write     A_ADDR 0
    write     A_DIN  13
    read0     B_REN  0
    read0     B_ADDR 0
    read1     B_REN  0
    read1     B_ADDR 5
    read2     B_REN  0
    read2     B_ADDR 8
    corr_even A_MEN  0
    corr_even A_ADDR 0
    corr_even A_DIN  22
    corr_odd  A_WEN  0
    corr_odd  A_ADDR 7
    corr_odd  A_DIN  40
    mag_store A_REN  0
    mag_store A_ADDR 4
    mag_store A_DIN  17
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

proc plain_name {name} {
    return [string trim [string trimleft [string trim $name] \\]]
}

proc verilog_name {name} {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
        return $name
    }
    return "\\$name "
}

# Reads the instances of a flat netlist into cell_master, cell_pins,
# net_loads and net_driver. Bus connections are split into single bits.
proc read_cells {netlist} {
    global cell_master cell_pins net_loads net_driver
    array unset cell_master
    array unset cell_pins
    array unset net_loads
    array unset net_driver
    set handle [open $netlist]
    set text [read $handle]
    close $handle

    foreach statement [split $text ";"] {
        if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> master name body]} continue
        if {$master in {module input output wire}} continue
        set inst [plain_name $name]
        set cell_master($inst) $master
        set pins {}
        foreach {match pin value} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $body] {
            set value [string trim $value]
            if {[string index $value 0] eq "\{"} {
                set bits [split [string trim $value "{}"] ,]
                set index [llength $bits]
                foreach bit $bits {
                    incr index -1
                    dict set pins "$pin\[$index\]" [plain_name $bit]
                }
            } elseif {$value ne ""} {
                dict set pins $pin [plain_name $value]
            }
        }
        dict for {pin net} $pins {
            if {[regexp {^(X|Y|Q|Q_N|GCLK|L_HI|L_LO|p2c|\w+_DOUT\[\d+\])$} $pin]} {
                set net_driver($net) [list $inst $pin]
            } else {
                lappend net_loads($net) $inst $pin
            }
        }
        set cell_pins($inst) $pins
    }
}

proc is_buffer_cell {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} $::cell_master($inst)]
}

proc is_logic_cell {inst} {
    set master $::cell_master($inst)
    return [expr {[regexp {^sg13g2_} $master] && ![regexp {^sg13g2_(sdf|df|dll|slgcp|IOPad)} $master]}]
}

proc cell_output {inst} {
    set pins $::cell_pins($inst)
    foreach pin {X Y} {
        if {[dict exists $pins $pin]} { return [dict get $pins $pin] }
    }
    return ""
}

# Buffers on the way from a net to a macro pin, or "none" where the pin is
# not reached. A memory enable passes one gate more, the test_mode gate.
proc path_to_pin {net macro pin} {
    set frontier [list [list $net {} [string match *_MEN $pin]]]
    set seen {}
    while {[llength $frontier]} {
        set frontier [lassign $frontier head]
        lassign $head net buffers gates
        if {[dict exists $seen $net] || ![info exists ::net_loads($net)]} continue
        dict set seen $net 1
        foreach {inst load} $::net_loads($net) {
            if {$inst eq $macro && $load eq $pin} {
                return $buffers
            }
            if {[is_buffer_cell $inst] && $load eq "A"} {
                lappend frontier [list [cell_output $inst] [concat $buffers $inst] $gates]
            } elseif {$gates > 0 && [is_logic_cell $inst] && [cell_output $inst] ne "" && [test_mode_gate $inst $load]} {
                lappend frontier [list [cell_output $inst] $buffers [expr {$gates - 1}]]
            }
        }
    }
    return none
}

# Whether every other input of a gate comes from the test_mode pad
proc test_mode_gate {inst load} {
    dict for {pin net} $::cell_pins($inst) {
        if {$pin eq $load || $net eq [cell_output $inst]} continue
        while {[info exists ::net_driver($net)] && [is_buffer_cell [lindex $::net_driver($net) 0]]} {
            set net [dict get $::cell_pins([lindex $::net_driver($net) 0]) A]
        }
        if {![info exists ::net_driver($net)] || [lindex $::net_driver($net) 0] ne "pad_test_mode.u_cell"} {
            return 0
        }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Fault table
# ----------------------------------------------------------------------------

# Cells of a chain description, keyed by chain and position
proc chain_cells {description} {
    set handle [open $description]
    set cells {}
    set chain ""
    foreach line [split [read $handle] \n] {
        if {[regexp {^chain (\d+)$} $line -> number]} {
            set chain $number
        } elseif {$chain ne "" && [regexp {^(\d+)\s+\S+\s+\S+\s+\S+\s+(\S+)$} $line -> position name]} {
            dict set cells "$chain $position" $name
        }
    }
    close $handle
    return $cells
}

# Traces every observed input from the observer mapping to its macro pins.
# Returns one dict an input, keyed by observer, field and index, or stops
# with a message where the netlist does not match the mapping.
proc trace_observed_inputs {netlist description} {
    global macro_observers cell_master cell_pins net_driver
    read_cells $netlist
    set cells [chain_cells $description]
    set inputs {}
    dict for {observer entry} $macro_observers {
        lassign $entry path flops layout macros
        set macro [expr {[llength $macros] > 1 ? "dl_copy\[*\]" : [lindex [split [lindex $macros 0] .] 2]}]
        set bit 0
        foreach {field width} $layout {
            for {set index 0} {$index < $width} {incr index; incr bit} {

                # XOR cell pin that reads the bit
                set tree [expr {$bit % $flops}]
                set leaf [expr {$bit / $flops}]
                set cell "$path.chain\[$tree\].link\[[expr {max($leaf, 1)}]\].u_cell"
                set input [expr {$leaf == 0 ? "A" : "B"}]
                if {![info exists cell_pins($cell)] || ![dict exists $cell_pins($cell) $input]} {
                    error "no XOR cell $cell for bit $bit of $observer"
                }
                set read [dict get $cell_pins($cell) $input]

                # The fault net is where the paths to the observer and to every
                # pin part, which is the read net itself unless buffers lie between.
                set pin [expr {$width > 1 ? "$field\[$index\]" : $field}]
                set net $read
                set observed {}
                while {1} {
                    set paths [lmap target $macros {path_to_pin $net $target $pin}]
                    if {"none" ni $paths} break
                    set driver [expr {[info exists net_driver($net)] ? [lindex $net_driver($net) 0] : ""}]
                    if {$driver eq "" || ![is_buffer_cell $driver]} {
                        error "$observer bit $bit reads $read, which does not reach $pin of [lindex $macros [lsearch $paths none]]"
                    }
                    lappend observed $driver
                    set net [dict get $cell_pins($driver) A]
                }
                if {[info exists net_driver($net)] && [regexp {tie} $cell_master([lindex $net_driver($net) 0])]} {
                    error "$observer bit $bit reads $net, which is tied"
                }

                # Buffers that only the pins see
                set unobserved {}
                foreach route $paths {
                    set count 0
                    foreach buffer $route {
                        if {$buffer ni $observed} {
                            incr count
                        }
                    }
                    lappend unobserved $count
                }

                set flop "$path.parity\[$tree\]"
                set place ""
                dict for {key name} $cells {
                    if {[lindex [split $name \$] 0] eq $flop} {
                        set place $key
                        break
                    }
                }
                if {$place eq ""} {
                    error "observation flop $flop is in no chain of $description"
                }
                dict set inputs [list $observer $field $index] [dict create label "$macro $pin" bit $bit \
                    net $net unobserved $unobserved flop $flop tree $tree \
                    chain [lindex $place 0] position [lindex $place 1]]
            }
        }
    }
    return $inputs
}

# Writes the testbench part that names, forces and releases each fault net
proc write_fault_include {faults file} {
    set handle [open $file w]
    puts $handle "localparam int FAULTS = [llength $faults];"
    puts $handle ""
    foreach {name key} {fault_chain chain fault_position position} {
        puts $handle "function automatic int $name (input int fault);"
        puts $handle "  case (fault)"
        set index 0
        foreach fault $faults {
            puts $handle "    $index: return [dict get $fault $key];"
            incr index
        }
        puts $handle "    default: return -1;"
        puts $handle "  endcase"
        puts $handle "endfunction"
        puts $handle ""
    }
    puts $handle "function automatic string fault_label (input int fault);"
    puts $handle "  case (fault)"
    set index 0
    foreach fault $faults {
        puts $handle "    $index: return \"[dict get $fault label]\";"
        incr index
    }
    puts $handle "    default: return \"\";"
    puts $handle "  endcase"
    puts $handle "endfunction"
    puts $handle ""
    puts $handle "function automatic logic fault_value (input int fault);"
    puts $handle "  case (fault)"
    set index 0
    foreach fault $faults {
        puts $handle "    $index: return dut.[verilog_name [dict get $fault net]];"
        incr index
    }
    puts $handle "    default: return 1'bx;"
    puts $handle "  endcase"
    puts $handle "endfunction"
    puts $handle ""
    puts $handle "task automatic fault_force (input int fault, input logic value);"
    puts $handle "  case (fault)"
    set index 0
    foreach fault $faults {
        set net dut.[verilog_name [dict get $fault net]]
        puts $handle "    $index: if (value) force $net = 1'b1; else force $net = 1'b0;"
        incr index
    }
    puts $handle "  endcase"
    puts $handle "endtask"
    puts $handle ""
    puts $handle "task automatic fault_release (input int fault);"
    puts $handle "  case (fault)"
    set index 0
    foreach fault $faults {
        puts $handle "    $index: release dut.[verilog_name [dict get $fault net]];"
        incr index
    }
    puts $handle "  endcase"
    puts $handle "endtask"
    close $handle
}
