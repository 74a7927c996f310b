# ----------------------------------------------------------------------------
# capture.sdc
# Scan capture at 25 MHz on the core clock pad
# ----------------------------------------------------------------------------

set mode capture

source flow/sdc/clocks.sdc
source flow/sdc/environment.sdc
source flow/sdc/test_clocks.sdc

# test mode, clk feeds every tree
set_case_analysis 1 [get_ports test_mode]
# The scan enable is held where its rising-edge tree starts, behind the
# delay cells of flow/scan_enable.tcl. The converter capture flops of
# adc_data[8] and the falling-edge enable branch stay timed in the tester
# window, and make check-scan-enable times the rest.
set_case_analysis 0 [get_pins -of_objects [get_nets u_core.scan_en] -filter "direction == output"]
# the tester holds trst_n low, and test mode masks it, since rst_n resets
# the TAP there
set_case_analysis 0 [get_ports trst_n]

source flow/sdc/scan.sdc

# The functional clocks still reach their own halves of the clock switches
source flow/sdc/crossings.sdc
