# ----------------------------------------------------------------------------
# sim_models.tcl
# Cell and macro models for netlist simulation in Icarus
# ----------------------------------------------------------------------------

# Writes the models that a netlist needs into work and returns their files,
# which must be compiled with FUNCTIONAL defined. The macros are empty shells
# for "shells" and the kit's behavioral models for "functional".
proc netlist_models {netlist work srams} {
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
    file mkdir $work

    # Standard cells and pads from the functions in the kit's Liberty
    set script "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib\n"
    append script "read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib\n"
    if {$srams eq "shells"} {
        foreach macro $macros {
            append script "read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib\n"
        }
    }
    append script "write_verilog -noattr $work/cells.v\n"
    append script "write_verilog -noattr -blackboxes $work/srams.v\n"
    set handle [open $work/cells.ys w]
    puts $handle $script
    close $handle
    exec yosys -q -s $work/cells.ys > $work/cells.log 2>@1

    set files [list $work/cells.v $work/extra_cells.v]
    if {$srams eq "shells"} {
        lappend files $work/srams.v
    } else {
        foreach macro $macros {
            lappend files $kit/sg13g2_sram/verilog/$macro.v
        }
        lappend files {*}[glob $kit/sg13g2_sram/verilog/RM_IHPSG13_*_core_behavioral_bm_bist*.v]
    }

    # The clock gate's Liberty has a state table, which read_liberty leaves out
    set models [open $work/extra_cells.v w]
    puts $models {module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule}

    # Physical cells without a function get empty shells
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    set defined [concat $macros sg13g2_slgcp_1 shrikebill]
    foreach file [list $work/cells.v $work/srams.v] {
        set handle [open $file]
        lappend defined {*}[lmap {match name} [regexp -all -inline -line {^module\s+(\w+)} [read $handle]] {set name}]
        close $handle
    }
    set shells {}
    foreach {match master} [regexp -all -inline -line {^[ \t]*(\w+)[ \t]+\\?\S+[ \t]*\(} $text] {
        if {$master in $defined || $master eq "module" || [dict exists $shells $master]} continue
        if {![regexp {^(sg13g2_Filler\d+|sg13g2_Corner|bondpad_\w+)$} $master]} {
            error "no model for $master"
        }
        dict set shells $master 1
        regexp "\\n\\s*$master\\s+\\S+\\s*\\((\[^;\]*)\\);" $text -> connections
        set ports [lmap {match port} [regexp -all -inline {\.(\w+)\(} $connections] {set port}]
        puts $models "module $master ([join $ports {, }]);"
        foreach port $ports { puts $models "  inout $port;" }
        puts $models "endmodule"
    }
    close $models

    return $files
}

# Verilog forbids an instance and a net of one name in a module, and the flow
# names some delay cells after their output nets. Such instances are renamed
# with a suffix in a copy of the netlist, whose path is returned.
proc legal_netlist {netlist work} {
    set handle [open $netlist]
    set lines [split [read $handle] \n]
    close $handle

    set nets {}
    foreach line $lines {
        if {[regexp {^\s*wire\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;} $line -> name]} {
            dict set nets $name 1
        }
    }
    set renamed 0
    set index 0
    foreach line $lines {
        if {[regexp {^(\s*\w+\s+)(\S+)(\s+\(.*)$} $line -> head name tail] && [dict exists $nets $name]} {
            lset lines $index "$head${name}_cell$tail"
            incr renamed
        }
        incr index
    }
    if {$renamed == 0} {
        return $netlist
    }

    file mkdir $work
    set copy [file join $work [file rootname [file tail $netlist]]_sim.v]
    set handle [open $copy w]
    puts -nonewline $handle [join $lines \n]
    close $handle
    puts "$renamed instances named like a net are renamed in $copy"
    return $copy
}
