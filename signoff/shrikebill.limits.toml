# ----------------------------------------------------------------------------
# shrikebill.limits.toml
# Specification limits for the Shrikebill-EC chip
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000                      # ceiling, twice the 31,000-cell estimate

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# ----------------------------------------------------------------------------
# Power, routing and decks
# ----------------------------------------------------------------------------

# 2% per rail at 1.25 times the full-tracking workload
[limits]
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# ----------------------------------------------------------------------------
# Clocks (setup uncertainty 3%, hold uncertainty 50 ps)
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func", "bist", "tap"]
period_ns      = 8.51
uncertainty_ns = [0.05, 0.256]

# scan shift and capture at 25 MHz on the core clock pad
[[timing.clock]]
name           = "clk"
modes          = ["shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = "adc_clk"
modes          = ["func", "bist", "tap", "shift", "capture"]
period_ns      = 109.375
uncertainty_ns = [0.05, 3.282]

[[timing.clock]]
name           = "dac_clk"
modes          = ["func", "bist", "tap"]
period_ns      = 109.375
uncertainty_ns = [0.05, 3.282]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "bist", "tap", "shift", "capture"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name           = "tck"
modes          = ["func", "bist", "tap", "shift", "capture"]
period_ns      = 100.0
uncertainty_ns = [0.05, 3.0]

# ----------------------------------------------------------------------------
# Scan pins on the converter buses
# ----------------------------------------------------------------------------

[[timing.port]]
name     = "adc_data*"
modes    = ["shift", "capture"]
input_ns = [0.0, 16.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = "dac_data*"
modes     = ["shift", "capture"]
output_ns = [0.0, 16.0]
load_ff   = 5000

# ----------------------------------------------------------------------------
# Converter buses, per DDR edge
# ----------------------------------------------------------------------------

[[timing.port]]
name       = "adc_data*"
modes      = ["func", "bist", "tap"]
input_ns   = [0.0, 24.0]
both_edges = true
driver     = "sg13g2_buf_4"

[[timing.port]]
name       = "dac_data*"
modes      = ["func", "bist", "tap"]
output_ns  = [0.0, 25.0]
both_edges = true
load_ff    = 5000

# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------

[[timing.port]]
name     = "ring_in"
modes    = ["func", "bist", "tap"]
input_ns = [0.0, 22.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name     = "ring_load"
modes    = ["func", "bist", "tap"]
input_ns = [0.0, 22.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = "ring_out"
modes     = ["func", "bist", "tap"]
output_ns = [0.0, 24.0]
load_ff   = 5000

# ----------------------------------------------------------------------------
# JTAG
# ----------------------------------------------------------------------------

[[timing.port]]
name     = "tdi"
modes    = ["bist", "tap"]
input_ns = [0.0, 45.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name     = "tms"
modes    = ["bist", "tap"]
input_ns = [0.0, 45.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = "tdo"
modes     = ["bist", "tap"]
output_ns = [0.0, 45.0]
load_ff   = 5000

# ----------------------------------------------------------------------------
# Board environment of every other port
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 5000

# ----------------------------------------------------------------------------
# Throughput, sustained with every sample checked
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_throughput_ksps"
min    = 9142

# ----------------------------------------------------------------------------
# Outline, from 53% utilization of the L at RTL freeze
# ----------------------------------------------------------------------------

# The north pad row must end at the notch, so the die follows the core's
# width: 2,379 um square holds the core that 53% of the L gives with the cell
# area after the tree plus 3% for the changes of closure.
[[goal]]
figure = "die_area_um2"
max    = 5660000
