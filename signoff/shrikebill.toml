# ----------------------------------------------------------------------------
# shrikebill.toml
# Sign-off configuration of the Shrikebill-EC chip
# ----------------------------------------------------------------------------

include  = "signoff/shrikebill.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/shrikebill/synth/1_synth.v"
odb   = "build/shrikebill/final/final.odb"
gds   = "build/shrikebill/final/final.gds"

# ----------------------------------------------------------------------------
# Corners: pad views beside the kit's cells
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Timing modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/sdc/bist.sdc"]

[[mode]]
name = "tap"
sdc  = ["flow/sdc/tap.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/sdc/capture.sdc"]

# ----------------------------------------------------------------------------
# Tester pins in test mode beside the scan pins
# ----------------------------------------------------------------------------

# In shift and capture every signal pin but the forwarded dac_clk is driven
# or strobed by the tester at 25 MHz, so the pins that the specification
# budgets only in functional modes take the scan pins' 16 ns. tdi, tms and
# tdo count them from the falling edge of clk, as a TAP session does from tck.
[[timing.port]]
name     = "ring_in"
modes    = ["shift", "capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name     = "ring_load"
modes    = ["shift", "capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name     = "tdi"
modes    = ["shift", "capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name     = "tms"
modes    = ["shift", "capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name     = "rst_n"
modes    = ["shift", "capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name      = "ring_out"
modes     = ["shift", "capture"]
output_ns = [0.0, 16.0]

[[timing.port]]
name      = "tdo"
modes     = ["shift", "capture"]
output_ns = [0.0, 16.0]

# The TAP is held in reset in functional mode, but its pins keep the JTAG
# budgets there, so that no path from them is left untimed.
[[timing.port]]
name     = "tdi"
modes    = ["func"]
input_ns = [0.0, 45.0]

[[timing.port]]
name     = "tms"
modes    = ["func"]
input_ns = [0.0, 45.0]

[[timing.port]]
name      = "tdo"
modes     = ["func"]
output_ns = [0.0, 45.0]

# ----------------------------------------------------------------------------
# Pads driving the 5 pF board load
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["pad_dac_*.u_cell/pad", "pad_ring_out.u_cell/pad", "pad_tdo.u_cell/pad"]
reason = "the 5 pF board load lies above the pads' Liberty limit of about 2.2 pF, within their delay tables"

# ----------------------------------------------------------------------------
# Scan, added after placement
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

[[inserted]]
hold   = { test_mode = 0 }
ports  = []
stage  = "layout"
reason = "scan chains are stitched on the placed design and replace the scan-output tie cells; functional mode holds test_mode at 0"
