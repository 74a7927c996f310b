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
# Power at the workload
# ----------------------------------------------------------------------------

# Power-up, the register loads and the clear pass are over when the output
# aligns, 25.4 us into the run, so the window holds full tracking alone.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = 26000
to_ns    = 462000

# Feed points lie on the TopMetal2 straps where they land on the pad ring's
# core supply bus. No strap lands on a VDD pad or on pad_vss_s0, so these
# pads are fed at the nearest strap on each side of them. The bus between
# pad and strap is left out, which adds about 0.4 mV to the VDD drop. The
# points come from run 006's layout, and ir stops on any point that a new
# grid leaves off its net's wires.
sources.VDD = [
    ["TopMetal2", 2084.000, 1813.495],    # pad_vdd_e0
    ["TopMetal2", 2084.000, 1982.995],    # pad_vdd_e0
    ["TopMetal2", 1814.495, 2084.000],    # pad_vdd_n0
    ["TopMetal2", 1982.995, 2084.000],    # pad_vdd_n0
    ["TopMetal2",  522.495,  289.000],    # pad_vdd_s0
    ["TopMetal2", 1292.995,  289.000],    # pad_vdd_s1
    ["TopMetal2", 1482.995,  289.000],    # pad_vdd_s1
    ["TopMetal2",  289.000, 1245.995],    # pad_vdd_w0
    ["TopMetal2",  289.000, 1435.995],    # pad_vdd_w0
]

sources.VSS = [
    ["TopMetal2", 2064.000, 2009.655],    # pad_vss_e0
    ["TopMetal2", 2009.655, 2064.000],    # pad_vss_n0
    ["TopMetal2",  539.155,  309.000],    # pad_vss_s0
    ["TopMetal2", 1509.655,  309.000],    # pad_vss_s1
    ["TopMetal2",  309.000, 1022.655],    # pad_vss_w0
]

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

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist", "tap"]
reason = "rst_n is released through a two-flop reset synchronizer in each domain, and clears the test-side enable synchronizers of the three clock switches"

[[crossing]]
scheme = "reset"
from   = ["trst_n"]
modes  = ["bist", "tap"]
reason = "trst_n is released through the TAP's own reset synchronizer on tck, and presets the functional enables of the tck clock switch"

# In test mode the reset synchronizers are bypassed and rst_n drives every
# flop directly. Only the functional enables of the clock switches, on the
# idle pad clocks, take it across a domain, so this entry names them alone.
# The shift mode is searched too, since the falling-edge scan enable branch
# stays timed there.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core.u_test_ctrl.u_adc_switch.u_func_*", "u_core.u_test_ctrl.u_ring_switch.u_func_*", "u_core.u_test_ctrl.u_tck_switch.u_func_*"]
modes  = ["shift", "capture"]
reason = "rst_n clears the deselected functional enable synchronizers of the clock switches in test mode"

# Input FIFO
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_conv_if.u_input_fifo.write_gray", "u_core.u_conv_if.u_input_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_conv_if.u_input_fifo.words"]
to     = ["u_core.u_slot_sequencer.r_data"]
reason = "FIFO words are taken only while the synchronized write pointer shows the entry written"

# Output buffer and DAC launch
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_conv_if.u_output_buffer.write_toggle"]
reason = "entry valid toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_conv_if.u_output_buffer.entries"]
to     = ["u_core.u_conv_if.u_ddr_launch.held_q", "u_core.u_conv_if.u_ddr_launch.rise_launch"]
reason = "output buffer entries reach the DDR launch only while the synchronized write toggle marks the entry valid"

# Converter status
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_slot_sequencer.ready"]
reason = "datapath ready level into the converter domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_conv_if.overflow_flag", "u_core.u_conv_if.underflow_flag", "u_core.u_conv_if.clear_toggle"]
reason = "sticky overflow and underflow levels and their clear toggles, each through a two-flop synchronizer"

# Register ring
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_reg_ring.u_ring_shifter.request_toggle", "u_core.u_reg_ring.acknowledge_toggle"]
reason = "ring command request and acknowledge toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_reg_ring.u_ring_shifter.frame"]
to     = ["u_core.u_reg_ring.address", "u_core.u_reg_ring.command_read", "u_core.u_reg_ring.write_value"]
reason = "the frame stands still while ring_load is high, at least eight ring_clk cycles, and is sampled on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_reg_ring.read_data"]
to     = ["u_core.u_reg_ring.u_ring_shifter.frame"]
reason = "read data is held until the next command and loaded into the frame on the synchronized acknowledge toggle"

# TAP and memory BIST
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_jtag_tap.bist_start_toggle"]
reason = "BIST start toggle from tck through a two-flop synchronizer"

# Done and the fail bits are synchronized bit by bit. The fail bits settle
# before done rises and both hold until the next start or rst_n, so the TAP
# reads a settled result once it sees done.
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_mbist.bist_done", "u_core.u_mbist.bist_fail"]
reason = "BIST done and fail levels into tck through a two-flop synchronizer"

# ----------------------------------------------------------------------------
# Faults planted for the own checks
# ----------------------------------------------------------------------------

# Each command runs one own check with CHECK_ONLY=1, on the built files of the
# copy as they stand, so that no stage is remade there. The damage scripts
# replace the file that they break rather than write into it, because a build
# folder may hold links to another build. The two faults planted only at a
# release take longest and come first, so that they start at once.

# A final netlist whose chain ends no longer reach the scan outputs, as in a
# netlist without chains, must fail the shift of every chain (design review,
# CR-18). A clean run takes about an hour with one BIST run at a time.
[[fault]]
name    = "scan_outputs_tied"
build   = "tclsh tests/faults/scan_outputs_tied.tcl build/shrikebill/synth/1_synth.v"
command = "make test-final CHECK_ONLY=1 THREADS=1 BIST_JOBS=1"
says    = "mismatches, 0 strobes with dac_data[11:8] not 0"
needs   = ["build/shrikebill/final/final.odb", "build/shrikebill/final/final.v", "build/shrikebill/scanned.v",
           "build/shrikebill/synth/1_synth.v"]
release = true

# The clean run of the macro input observation takes about 15 minutes
[[fault]]
name    = "observer_input_tied"
build   = '''tclsh tests/faults/pin_tied.tcl build/shrikebill/scanned.v 'u_core.u_delay_line.dl_copy[2].u_sram.u_port_a.u_observer.parity[12]$_DFF_PN0_' D "1'b0"'''
command = "make check-macro-observe CHECK_ONLY=1 THREADS=1"
says    = "17 of 18 faults change their observation flop"
needs   = ["build/shrikebill/scanned.odb", "build/shrikebill/scanned.v"]
release = true

[[fault]]
name    = "notch_intruder"
build   = "openroad -exit -no_init -threads 1 tests/faults/notch_intruder.tcl"
command = "make check-floorplan CHECK_ONLY=1 THREADS=1"
says    = "FAIL  notch_instances        1 instances inside"
needs   = ["build/shrikebill/placed.odb"]

[[fault]]
name    = "lockup_removed"
build   = "openroad -exit -no_init -threads 1 tests/faults/lockup_removed.tcl"
command = "make check-scan-final CHECK_ONLY=1 THREADS=1"
says    = "without a lockup latch"
needs   = ["build/shrikebill/final/final.odb", "build/shrikebill/final/final.v"]

[[fault]]
name    = "scan_enable_tied"
build   = '''tclsh tests/faults/pin_tied.tcl build/shrikebill/final/final.v 'u_core.u_coeff_bank.taps[2].coef[17]$_DFF_PN0_' SCE "1'b0"'''
command = "make check-scan-final CHECK_ONLY=1 THREADS=1"
says    = "mismatches, 0 strobes with dac_data[11:8] not 0"
needs   = ["build/shrikebill/final/final.odb", "build/shrikebill/final/final.v"]

# The slowed buffers sit in the clk tree of every mode, so the functional
# mode alone shows them
[[fault]]
name    = "clock_buffers_slowed"
build   = "openroad -exit -no_init -threads 1 tests/faults/clock_buffers_slowed.tcl"
command = "make check-skew CHECK_ONLY=1 THREADS=1 MODES=func"
says    = "domain and corner pairs spread over 0.6 ns"
needs   = ["build/shrikebill/final/final.odb", "build/shrikebill/final/final_slow.spef", "build/shrikebill/final/final_fast.spef"]

[[fault]]
name    = "hold_cells_renamed"
build   = "openroad -exit -no_init -threads 1 tests/faults/hold_cells_renamed.tcl"
command = "make check-hold-buffers CHECK_ONLY=1 THREADS=1"
says    = "FAIL  hold cells take"
needs   = ["build/shrikebill/final/final.odb"]

[[fault]]
name    = "top_layer_wire"
build   = "openroad -exit -no_init -threads 1 tests/faults/top_layer_wire.tcl"
command = "make check-top-layer CHECK_ONLY=1 THREADS=1"
says    = "FAIL  1 signal wire or via shapes above Metal5"
needs   = ["build/shrikebill/final/final.odb"]

# A spare input off its tie, a spare flop removed and a revision tie moved
# away from its twin
[[fault]]
name    = "spare_cluster_broken"
build   = "openroad -exit -no_init -threads 1 tests/faults/floorplan_spares.tcl"
command = "make check-floorplan CHECK_ONLY=1 THREADS=1"
says    = "not tied low in its cluster"
needs   = ["build/shrikebill/placed.odb"]

[[fault]]
name    = "reset_tied_synth"
build   = '''tclsh tests/faults/pin_tied.tcl build/shrikebill/synth/1_synth.v 'u_core.u_reg_ring.dp_hold$_DFFE_PN0P_' RESET_B "1'b1"'''
command = "make reset-xcheck CHECK_ONLY=1"
says    = "unknown samples"
needs   = ["build/shrikebill/synth/1_synth.v"]

[[fault]]
name    = "reset_tied_final"
build   = '''tclsh tests/faults/pin_tied.tcl build/shrikebill/final/final.v 'u_core.u_reg_ring.dp_hold$_DFFE_PN0P_' RESET_B "1'b1"'''
command = "make reset-xcheck-final CHECK_ONLY=1"
says    = "unknown samples"
needs   = ["build/shrikebill/final/final.v"]

# The port check's reads left uncompared, so that only the faults that the
# March finds set a fail bit (CR-33)
[[fault]]
name    = "port_check_uncompared"
patch   = "tests/faults/port_check_uncompared.patch"
command = "make bist-ports THREADS=1"
says    = "bist ports: FAIL in dl_copy1_b_bm28_1, corr_even_men_1, corr_odd_ren_1"

# A reset threshold of 0x0400 in the model lies under the level of every
# valid run. The check takes about 25 minutes on one process.
[[fault]]
name    = "monitor_threshold_low"
build   = "sh tests/faults/monitor_threshold.sh 0x0400"
command = "make monitor-margin THREADS=1"
says    = "FAIL  acceptance workload mutes (P >> 8 reaches 1447)"

# ----------------------------------------------------------------------------
# Faults planted for the timing simulation and the hand-off check
# ----------------------------------------------------------------------------

# A clock-to-output 40 ns longer on one cell of chain 3 must fail the shift
# at the slow corner. A clean run takes about 45 minutes with one job.
[[fault]]
name    = "sdf_scan_clock_to_q"
build   = "tclsh tests/faults/sdf_scan_clock_to_q.tcl"
command = "make test-sdf CHECK_ONLY=1 SDF_JOBS=1"
says    = "test-sdf slow scan: FAIL, scan shift:"
needs   = ["build/shrikebill/final/final.v", "build/shrikebill/final/final_slow.spef",
           "build/shrikebill/final/final_fast.spef", "build/shrikebill/scanned.v",
           "build/shrikebill/test_sdf/final_slow.sdf", "build/shrikebill/test_sdf/final_fast.sdf"]
release = true

# This run writes its own report only when it ends, so the hand-off check
# runs here without the comparison against that report.
[[fault]]
name    = "handoff_fast_view"
build   = "tclsh tests/faults/handoff_fast_view.tcl"
command = "SIGNOFF_REPORT=none JOBS=1 tclsh scripts/check_handoff.tcl"
says    = "of the slow view's"
needs   = ["build/shrikebill/handoff/shrikebill.gds", "build/shrikebill/handoff/shrikebill.lef",
           "build/shrikebill/handoff/shrikebill.v", "build/shrikebill/handoff/shrikebill_pg.v",
           "build/shrikebill/handoff/shrikebill_slow.spef", "build/shrikebill/handoff/shrikebill_typ.spef",
           "build/shrikebill/handoff/shrikebill_fast.spef"]

[[fault]]
name    = "handoff_lef_pin"
build   = "sh tests/faults/handoff_lef_pin.sh"
command = "SIGNOFF_REPORT=none JOBS=1 tclsh scripts/check_handoff.tcl"
says    = "not covered by metal"
needs   = ["build/shrikebill/handoff/shrikebill.gds", "build/shrikebill/handoff/shrikebill.lef",
           "build/shrikebill/handoff/shrikebill.v", "build/shrikebill/handoff/shrikebill_pg.v",
           "build/shrikebill/handoff/shrikebill_slow.spef", "build/shrikebill/handoff/shrikebill_typ.spef",
           "build/shrikebill/handoff/shrikebill_fast.spef"]

# ----------------------------------------------------------------------------
# Faults planted for the RTL assertions
# ----------------------------------------------------------------------------

# A read and a write on one correlator bank in the same cycle, which the
# one-access assertion must report (design review, CR-19)
[[fault]]
patch = "tests/faults/corr_bank_collision.patch"
fails = "bench"
