# ----------------------------------------------------------------------------
# crossings.sdc
# Bounds on paths between unrelated clocks and from asynchronous inputs
# ----------------------------------------------------------------------------

# Every crossing ends in a two-flop synchronizer or is held data qualified by
# one. The bound keeps the bits of a Gray pointer and held data within one
# period of the faster clock, and hold is not checked between unrelated clocks.
proc bound_crossing {from to bound} {
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

bound_crossing adc_clk  clk      8.0
bound_crossing clk      adc_clk  8.0
bound_crossing ring_clk clk      8.0
bound_crossing clk      ring_clk 8.0
bound_crossing tck      clk      8.0
bound_crossing clk      tck      8.0

# Asynchronous resets reach their synchronizers within one core period
if {$mode ni {shift capture}} {
  set_max_delay 8.0 -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
}

# In shift and capture rst_n is a tester pin timed against clk. It also
# clears the functional halves of the clock switches, which test mode holds
# off, so there it is bounded by one test clock period.
if {$mode in {shift capture}} {
  set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks {adc_clk ring_clk tck}]
  set_false_path -hold -from [get_ports rst_n] -to [get_clocks {adc_clk ring_clk tck}]
}
