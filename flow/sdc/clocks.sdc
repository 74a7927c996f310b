# ----------------------------------------------------------------------------
# clocks.sdc
# Clocks, uncertainty and derates of every mode
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Pad clocks
# ----------------------------------------------------------------------------

if {$mode in {shift capture}} {
  set clk_period       40.0
  set clk_setup_margin 1.2
} else {
  set clk_period       8.51
  set clk_setup_margin 0.256
}

create_clock -name clk      -period $clk_period [get_ports clk]
create_clock -name adc_clk  -period 109.375     [get_ports adc_clk]
create_clock -name ring_clk -period 50.0        [get_ports ring_clk]
create_clock -name tck      -period 100.0       [get_ports tck]

# dac_clk is the converter tree forwarded through its pad, so the DAC data
# are timed against the clock as it leaves the chip. In shift and capture
# that tree carries clk, which the pad forwards as well.
if {$mode ni {shift capture}} {
  create_generated_clock -name dac_clk -source [get_ports adc_clk] -divide_by 1 [get_ports dac_clk]
} else {
  create_generated_clock -name dac_clk -source [get_ports clk] -master_clock clk -divide_by 1 [get_ports dac_clk]
}

# ----------------------------------------------------------------------------
# Uncertainty, 3% of the period for setup
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup $clk_setup_margin [get_clocks clk]
set_clock_uncertainty -setup 3.282 [get_clocks adc_clk]
set_clock_uncertainty -setup 1.5   [get_clocks ring_clk]
set_clock_uncertainty -setup 3.0   [get_clocks tck]
set_clock_uncertainty -hold  0.05  [all_clocks]
if {$mode ni {shift capture}} {
  set_clock_uncertainty -setup 3.282 [get_clocks dac_clk]
} else {
  set_clock_uncertainty -setup $clk_setup_margin [get_clocks dac_clk]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
