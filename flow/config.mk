# ----------------------------------------------------------------------------
# config.mk
# ORFS synthesis settings for shrikebill
# ----------------------------------------------------------------------------

export DESIGN_NAME        = shrikebill
export PLATFORM           = ihp-sg13g2

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES     ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export SDC_FILE           = flow/sdc/flow.sdc

# ----------------------------------------------------------------------------
# Libraries at the slow corner: cells from the ORFS platform and pads from the
# kit, the copies that sign-off times with (CR-24)
# ----------------------------------------------------------------------------

SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_LIB    = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_NAMES = RM_IHPSG13_2P_512x32_c2_bm_bist \
             RM_IHPSG13_1P_256x48_c2_bm_bist \
             RM_IHPSG13_1P_512x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef) \
                         $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib) \
                         $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export LIB_FILES       = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# The delay script of ABC gives slower logic on this kit than the area script
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510

# ABC would otherwise use input pads as buffers
export DONT_USE_CELLS += sg13g2_IOPad*

# Skip the generic ABC pass inside synth. The mapping pass below repeats its
# work, and the generic pass took ten times as long as all the rest.
export SYNTH_ARGS = -noabc

export SYNTH_HIERARCHICAL = 0
