# ----------------------------------------------------------------------------
# shift.sdc
# Scan shift at 25 MHz on the core clock pad
# ----------------------------------------------------------------------------

set mode shift

source flow/sdc/clocks.sdc
source flow/sdc/environment.sdc
source flow/sdc/test_clocks.sdc

# test mode, clk feeds every tree
set_case_analysis 1 [get_ports test_mode]
# scan enable from the tester
set_case_analysis 1 [get_ports {adc_data[8]}]
# the tester holds trst_n low, and test mode masks it, since rst_n resets
# the TAP there
set_case_analysis 0 [get_ports trst_n]

source flow/sdc/scan.sdc

# The functional clocks still reach their own halves of the clock switches
source flow/sdc/crossings.sdc
