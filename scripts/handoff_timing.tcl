# ----------------------------------------------------------------------------
# handoff_timing.tcl
# One OpenSTA session on the hand-off timing views
# ----------------------------------------------------------------------------

set session     $::env(SESSION)
set mode        $::env(MODE)
set corner      $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir    $::env(WORK_DIR)
set result_file $::env(RESULT)

set result [open $result_file w]
proc record {args} {
    puts $::result [join $args " "]
    flush $::result
}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

# The sign-off command takes the cell Liberty of the kit from the ORFS
# platform, and the pads and SRAMs from the kit itself. The SRAM kit has no
# -40 C view, so the fast corner takes its -55 C one.
set cell_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set pad_lib_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_masters {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
}
set corner_names {
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_names $corner] cell_corner pad_corner sram_corner

proc read_chip_libraries {} {
    global cell_lib_dir pad_lib_dir sram_lib_dir sram_masters cell_corner pad_corner sram_corner
    read_liberty $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib
    read_liberty $pad_lib_dir/sg13g2_io_$pad_corner.lib
    foreach master $sram_masters {
        read_liberty $sram_lib_dir/${master}_$sram_corner.lib
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Whole commands of a written SDC file, continuation lines joined
proc sdc_commands {file_name} {
    set file [open $file_name]
    set lines [split [read $file] \n]
    close $file
    set commands {}
    set command ""
    foreach line $lines {
        append command $line \n
        if {[string index $line end] eq "\\" || ![info complete $command]} continue
        if {[string trim $command] ne ""} { lappend commands $command }
        set command ""
    }
    return $commands
}

# A warning from the reader means a name that the netlist does not hold
proc read_constraints {name commands} {
    global work_dir mode corner session
    set path $work_dir/${session}_${mode}_$corner.sdc
    set file [open $path w]
    puts $file "# Written by scripts/handoff_timing.tcl from $name"
    puts -nonewline $file [join $commands ""]
    close $file
    sta::redirect_string_begin
    set failed [catch {read_sdc $path} message]
    set log [sta::redirect_string_end]
    foreach line [split $log \n] {
        if {[regexp {^(Warning|Error)} $line]} { record reader $line }
    }
    if {$failed} { error "$name does not read: $message" }
}

# Conditions under which write_timing_model wrote the view. views.tcl reads
# the func constraints without the board driver and turns the scan-input
# bounds that ignore clock latency into false paths, and the model leaves out
# the derates, so the flat figures compared with it are taken the same way.
proc model_conditions {commands} {
    set kept {}
    foreach command $commands {
        if {[regexp {^set_(driving_cell|timing_derate) } $command]} continue
        regsub {^set_max_delay -ignore_clock_latency(\\?\s+-from \[(?:list \[)?get_ports .*\])\s+[0-9.]+\s*$} \
            $command "set_false_path -setup\\1\n" command
        lappend kept $command
    }
    return $kept
}

# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

# Launching clock edge of a path, from its tag
proc launch_time {path_end} {
    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [[$path_end path] tag] -> clock edge]} {
        return 0.0
    }
    return [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
}

# Worst setup and hold slack of every port budget, and the latest and
# earliest output time after the launching clock edge over both edges and
# transitions. A slack set by a path delay exception is marked as such.
# Clock inputs and supplies carry no budget.
proc port_figures {} {
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { dict set clock_sources [get_full_name $source] 1 }
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[dict exists $clock_sources $name]} continue
        set direction [get_property $port direction]
        foreach {side figure time_figure} {max setup latest min hold earliest} {
            if {$direction eq "input"} {
                set path_ends [find_timing_paths -from $port -path_delay $side]
            } else {
                set path_ends [find_timing_paths -to $port -path_delay $side -group_path_count 32 -endpoint_path_count 32]
            }
            if {![llength $path_ends]} continue
            set worst [lindex $path_ends 0]
            set times {}
            foreach path_end $path_ends {
                if {[$path_end slack] < [$worst slack]} { set worst $path_end }
                lappend times [expr {[$path_end data_arrival_time] - [launch_time $path_end]}]
            }
            record port $name $figure [ns [$worst slack]] [expr {[$worst is_path_delay] ? "exception" : "check"}]
            if {$direction ne "input"} {
                set time [expr {$side eq "max" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
                record port $name $time_figure [ns $time] check
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

set sdc_file $handoff_dir/shrikebill_$mode.sdc

switch $session {
    flat - ports {
        read_chip_libraries
        read_verilog $handoff_dir/shrikebill.v
        link_design shrikebill

        set commands [sdc_commands $sdc_file]
        if {$session eq "ports"} { set commands [model_conditions $commands] }
        read_constraints [file tail $sdc_file] $commands

        # As the sign-off command times
        set_propagated_clock [all_clocks]
        set_operating_conditions -analysis_type on_chip_variation
        sta::set_recovery_removal_checks_enabled 1
        sta::set_gated_clk_checks_enabled 1
        read_spef $handoff_dir/shrikebill_$corner.spef

        if {$session eq "flat"} {
            record worst setup [ns [sta::worst_slack_cmd max]]
            record worst hold [ns [sta::worst_slack_cmd min]]
        } else {
            port_figures
        }
    }

    view {
        set view_lib $handoff_dir/shrikebill_$corner.lib
        sta::redirect_string_begin
        set failed [catch {read_liberty $view_lib} message]
        set log [sta::redirect_string_end]
        foreach line [split $log \n] {
            if {[regexp {^(Warning|Error)} $line]} { record reader [string map [list $view_lib [file tail $view_lib]] $line] }
        }
        if {$failed} { error "[file tail $view_lib] does not read: $message" }

        # Notional top: one instance of the view, every pin on a top port
        set library [lindex [get_libs *] 0]
        set pins [get_lib_pins [get_name $library]/shrikebill/*]
        set buses {}
        foreach pin $pins {
            if {[regexp {^(\w+)\[(\d+)\]$} [get_name $pin] -> bus bit]} {
                dict lappend buses $bus $bit
                dict set directions $bus [get_property $pin direction]
            }
        }
        set port_names {}
        set declarations {}
        set connections {}
        foreach pin $pins {
            set name [get_name $pin]
            if {[regexp {\[} $name] || [dict exists $buses $name]} continue
            lappend port_names $name
            lappend declarations "    [get_property $pin direction] $name;"
            lappend connections ".$name\($name\)"
        }
        dict for {bus bits} $buses {
            set bits [lsort -integer $bits]
            lappend port_names $bus
            lappend declarations "    [dict get $directions $bus] \[[lindex $bits end]:[lindex $bits 0]\] $bus;"
            lappend connections ".$bus\($bus\)"
        }
        set top_file $work_dir/handoff_top_$corner.v
        set file [open $top_file w]
        puts $file "// Written by scripts/handoff_timing.tcl around [file tail $view_lib]"
        puts $file "module handoff_top ([join $port_names {, }]);"
        puts $file [join $declarations \n]
        puts $file "    shrikebill u_chip ([join $connections {, }]);"
        puts $file "endmodule"
        close $file
        read_verilog $top_file
        link_design handoff_top

        # Clocks and port budgets only, since the view holds no inside pin
        set commands [model_conditions [sdc_commands $sdc_file]]
        set commands [lsearch -all -inline -not -regexp $commands {get_(pins|cells|nets)|^current_design}]
        read_constraints [file tail $sdc_file] $commands
        set_operating_conditions -analysis_type on_chip_variation
        port_figures
    }

    default {
        error "unknown session $session"
    }
}

record end
close $result
