# ----------------------------------------------------------------------------
# flow.sdc
# Flow constraints for synthesis and placement
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 8.51    [get_ports clk]
create_clock -name adc_clk  -period 109.375 [get_ports adc_clk]
create_clock -name ring_clk -period 50.0    [get_ports ring_clk]
create_clock -name tck      -period 100.0   [get_ports tck]

# dac_clk is the adc_clk tree forwarded through its output pad
create_generated_clock -name dac_clk -source [get_ports adc_clk] \
    -master_clock adc_clk -divide_by 1 [get_ports dac_clk]

set_clock_uncertainty -setup 0.256 [get_clocks clk]
set_clock_uncertainty -setup 3.282 [get_clocks {adc_clk dac_clk}]
set_clock_uncertainty -setup 1.5   [get_clocks ring_clk]
set_clock_uncertainty -setup 3.0   [get_clocks tck]
set_clock_uncertainty -hold  0.05  [all_clocks]

# test_mode and the scan enable stay free, so that shift paths get hold
# repair. The test side of each clock switch is held off, because its enable
# is a register that case analysis on test_mode cannot pass, and clk would
# otherwise also time the converter, ring and TAP ports.
set_case_analysis 0 [get_pins {*u_adc_switch.u_test_enable/Q
                               *u_ring_switch.u_test_enable/Q
                               *u_tck_switch.u_test_enable/Q}]

# ----------------------------------------------------------------------------
# Crossings between the asynchronous sources
# ----------------------------------------------------------------------------

# Every crossing goes through a synchronizer or a toggle handshake. Bound the
# data path to one period of the faster clock and drop the hold check.
set domains {clk 8.51 adc_clk 109.375 dac_clk 109.375 ring_clk 50.0 tck 100.0}
foreach {from from_period} $domains {
    foreach {to to_period} $domains {
        if {$from eq $to} continue
        if {[lsort [list $from $to]] eq {adc_clk dac_clk}} continue
        set_max_delay -ignore_clock_latency [expr {min($from_period, $to_period)}] \
            -from [get_clocks $from] -to [get_clocks $to]
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

# The port delays are those of the sign-off modes, counted from each clock at
# its pin, so that repair after the tree sees the same port paths
source flow/sdc/converter.sdc
source flow/sdc/ring.sdc
source flow/sdc/jtag.sdc

# ----------------------------------------------------------------------------
# Resets and test mode
# ----------------------------------------------------------------------------

set_input_delay -clock clk 0.0 [get_ports {rst_n test_mode}]
set_input_delay -clock tck 0.0 [get_ports trst_n]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# test_mode only changes while rst_n holds the chip in reset. Its path
# through the scan output mux to the DAC pins crosses into dac_clk.
set_false_path -from [get_ports test_mode] -to [get_ports {dac_data[*]}]

# adc_data[8] is the scan enable in test mode, where it is timed against the
# 40 ns shift clock in the scan modes, not against the functional clocks
set_false_path -from [get_ports {adc_data[8]}] -to [get_clocks {clk ring_clk tck}]

# The last flops of the chains on the clk trees drive the DAC pins only in
# test mode, where the 40 ns scan modes time them
set_false_path -from [get_clocks {clk ring_clk tck}] -to [get_ports {dac_data[0] dac_data[1] dac_data[2] dac_data[3] dac_data[4] dac_data[5] dac_data[6] dac_data[7]}]

# ----------------------------------------------------------------------------
# Board environment and design rules
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

set_max_fanout 8 [current_design]

# Several of the kit's gates come in one size only, and one of them driving
# a few hundred microns of wire reaches 2 ns of slew at the slow corner. A
# tighter slew limit than the kit's 2.5 ns makes design repair buffer such
# nets while cells can still move.
set_max_transition 1.0 [current_design]

set_timing_derate -early 0.95
set_timing_derate -late  1.05
