# ----------------------------------------------------------------------------
# converter.sdc
# ADC and DAC buses, double data rate
# ----------------------------------------------------------------------------

set adc_inputs  [get_ports {adc_data[*]}]
set dac_outputs [get_ports {dac_data[*]}]

# ADC, per edge
set_input_delay -clock adc_clk -max 24.0 $adc_inputs
set_input_delay -clock adc_clk -min 0.0  $adc_inputs
set_input_delay -clock adc_clk -clock_fall -max 24.0 -add_delay $adc_inputs
set_input_delay -clock adc_clk -clock_fall -min 0.0  -add_delay $adc_inputs

# The DAC captures each half on the next dac_clk edge. A minimum output delay
# of -3 ns makes the data hold for 3 ns after the edge that launches the next
# half, so hold repair puts delay cells into the data paths.
set_output_delay -clock dac_clk -max 25.0 $dac_outputs
set_output_delay -clock dac_clk -min -3.0 $dac_outputs
set_output_delay -clock dac_clk -clock_fall -max 25.0 -add_delay $dac_outputs
set_output_delay -clock dac_clk -clock_fall -min -3.0 -add_delay $dac_outputs

# With both corners in one session the flow gives the forwarded clock the
# slow corner's latency, so it balances this hold by hand, one corner at a
# time, and drops the check. Sign-off times each corner on its own.
if {[info exists ::flow_balances_dac_hold] && $::flow_balances_dac_hold} {
  set_false_path -hold -to $dac_outputs
}

# Outside test mode the scan inputs reach the chain heads on other trees only
# through scan data pins, which scan enable ignores, so they are bounded like
# a crossing.
set scan_inputs [get_ports {adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5] adc_data[6] adc_data[7]}]
set_max_delay 40.0 -ignore_clock_latency -from $scan_inputs -to [get_clocks {clk ring_clk tck}]
# hold is not checked against those unrelated trees
set_false_path -hold -from $scan_inputs -to [get_clocks {clk ring_clk tck}]
