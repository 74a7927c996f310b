# ----------------------------------------------------------------------------
# scan_enable_timing.tcl
# Setup and hold of the scan enable in test mode
# ----------------------------------------------------------------------------

# The scan modes hold the scan enable constant where its rising-edge tree
# starts, so sign-off times neither of its changes at those pins. Here the
# case is lifted, the scan enable changes anywhere in the tester window of
# every scan input, 0 to 16 ns after the rising edge of clk, and every path
# from it must meet setup and hold in the capture mode. One corner a session,
# as in sign-off.
set corner     $::env(CORNER)
set final_dir  $::env(FINAL_DIR)
set enable_min 0.0
set enable_max 16.0

set corner_names {
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_names $corner]} {
    puts "scan enable: FAIL, unknown corner $corner"
    exit 1
}
lassign [dict get $corner_names $corner] cell_corner pad_corner sram_corner

proc fail {message} {
    puts "scan enable $::corner: FAIL, $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Netlist, libraries and parasitics
# ----------------------------------------------------------------------------

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {[catch {
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
    foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
        read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
    }
    read_verilog $final_dir/final.v
    link_design shrikebill
    set ::clock_tree_built 1
    read_sdc flow/sdc/capture.sdc
    read_spef $final_dir/final_$corner.spef
} message]} {
    fail "inputs do not read: $message"
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set enable [get_ports {adc_data[8]}]
set held [get_pins -quiet -of_objects [get_nets -quiet u_core.scan_en] -filter "direction == output"]
if {[llength $held] != 1} { fail "no single driver of u_core.scan_en" }
unset_case_analysis $held
set_input_delay -clock clk -max $enable_max $enable
set_input_delay -clock clk -min $enable_min $enable

set failed 0
foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -from $enable -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $paths] == 0} { fail "no $check path from the scan enable" }
    set worst ""
    set endpoint ""
    set enables 0
    foreach path $paths {
        set slack [get_property $path slack]
        set pin [get_full_name [get_property $path endpoint]]
        if {[string match */SCE $pin]} { incr enables }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set endpoint $pin
        }
    }
    if {$enables < 3900} { fail "only $enables scan enable pins reached in $check" }
    set verdict [expr {$worst >= 0.0 ? "PASS" : "FAIL"}]
    if {$worst < 0.0} { set failed 1 }
    puts [format "%-4s  %s %s: %d endpoints, %d of them SCE, worst %.3f ns at %s" \
        $verdict $corner $check [llength $paths] $enables $worst $endpoint]
}
puts [format "scan enable %s: %s, changes %.1f to %.1f ns after the rising edge of clk" \
    $corner [expr {$failed ? "FAIL" : "PASS"}] $enable_min $enable_max]
exit $failed
