# ----------------------------------------------------------------------------
# scan.sdc
# Tester pins in shift and capture
# ----------------------------------------------------------------------------

# Every signal pin is a tester pin at 25 MHz in test mode
set tester_inputs [get_ports {adc_data[*] ring_in ring_load rst_n}]
set tester_outputs [get_ports {dac_data[*] ring_out}]

set_input_delay  -clock clk -max 16.0 $tester_inputs
set_input_delay  -clock clk -min 0.0  $tester_inputs
set_output_delay -clock clk -max 16.0 $tester_outputs
set_output_delay -clock clk -min 0.0  $tester_outputs

# The TAP keeps its own edges on the test clock. The tester drives tdi and
# tms from the falling edge of clk and strobes tdo, which the TAP launches on
# a falling edge, on the next falling edge, as in a TAP session.
set_input_delay  -clock clk -clock_fall -max 16.0 [get_ports {tdi tms}]
set_input_delay  -clock clk -clock_fall -min 0.0  [get_ports {tdi tms}]
set_output_delay -clock clk -clock_fall -max 16.0 [get_ports tdo]
set_output_delay -clock clk -clock_fall -min 0.0  [get_ports tdo]
