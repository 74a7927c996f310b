# ----------------------------------------------------------------------------
# Makefile
# Build flow of the shrikebill chip
# ----------------------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := all

BUILD_DIR     ?= build/shrikebill
THREADS       ?= 8
SDC_FILE      := flow/sdc/flow.sdc
RTL_FILES      = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_DIR     := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/1_synth.v

export BUILD_DIR SDC_FILE SYNTH_NETLIST

# The final database comes from the timing ECO of a full build. A metal-only
# revision of a release takes it from the revision stage instead
# (LAYOUT_FROM=revision), and so do the placement checks.
LAYOUT_FROM  ?= eco
PLACED_FROM  := $(if $(filter revision,$(LAYOUT_FROM)),revision,place)
SCANNED_FROM := $(if $(filter revision,$(LAYOUT_FROM)),revision,scan)

# The revision's edit list, which the chain descriptions read
REVISION_EDITS := $(if $(filter revision,$(LAYOUT_FROM)),$(BUILD_DIR)/revision/edits.tcl)
export REVISION_EDITS

export QT_QPA_PLATFORM := offscreen

ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
           RESULTS_DIR=$(SYNTH_DIR) LOG_DIR=$(SYNTH_DIR)/logs REPORTS_DIR=$(SYNTH_DIR)/reports \
           OBJECTS_DIR=$(SYNTH_DIR)/objects NUM_CORES=$(THREADS) \
           OPENROAD_EXE=$$(command -v openroad) YOSYS_EXE=$$(command -v yosys)
OPENROAD = openroad -exit -no_init -threads $(THREADS)

.PHONY: all base acceptance monitor-margin bist-ports decap-figures synth floorplan pads macros pdn place scan check-scan check-macro-observe check-floorplan reset-xcheck \
        cts global-route route eco revision final gds views handoff check-skew check-hold-buffers check-scan-final \
        check-top-layer mask-list reset-xcheck-final test-final bench-random bench-random-fault check-handoff sdf test-sdf check-scan-enable signoff clean

all: place

# With CHECK_ONLY=1 an own check reads the built files as they stand, and no
# stage is remade first. The faults planted by the sign-off run rely on this.
CHECK_ONLY ?=
after = $(if $(CHECK_ONLY),,$(1))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# A stage runs again only when the content of its inputs changes.
# $(call stage,NAME,OUTPUT,INPUTS,COMMAND)
define stage
	@mkdir -p $(BUILD_DIR)/logs
	@hash=$$(for file in $(3); do echo "$$file"; cat "$$file"; done | sha256sum | cut -c1-16); \
	if [ -f $(2) ] && [ "$$hash" = "$$(cat $(BUILD_DIR)/$(1).hash 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(BUILD_DIR)/$(1).hash; \
	    start=$$(date +%s); \
	    if ! { $(4); } > $(BUILD_DIR)/logs/$(1).log 2>&1; then \
	        tail -n 25 $(BUILD_DIR)/logs/$(1).log; \
	        echo "$(1): failed, see $(BUILD_DIR)/logs/$(1).log"; \
	        exit 1; \
	    fi; \
	    echo "$$hash" > $(BUILD_DIR)/$(1).hash; \
	    echo "$(1): $$(( $$(date +%s) - start )) s"; \
	fi
endef

STAGE_FILES = flow/common.tcl $(sort $(wildcard flow/sdc/*.sdc))

synth:
	$(call stage,synth,$(SYNTH_NETLIST),design.json $(RTL_FILES) flow/config.mk $(SDC_FILE),\
	    $(ORFS) do-yosys-canonicalize do-yosys && cp $(SYNTH_DIR)/1_2_yosys.v $(SYNTH_NETLIST))
	@grep -E "cells$$|Chip area" $(SYNTH_DIR)/reports/synth_stat.txt

floorplan: synth
	$(call stage,floorplan,$(BUILD_DIR)/floorplan.odb,$(SYNTH_NETLIST) $(STAGE_FILES) flow/floorplan.tcl,\
	    $(OPENROAD) flow/floorplan.tcl)

pads: floorplan
	$(call stage,pads,$(BUILD_DIR)/pads.odb,$(BUILD_DIR)/floorplan.odb $(STAGE_FILES) flow/pads.tcl,\
	    $(OPENROAD) flow/pads.tcl)

macros: pads
	$(call stage,macros,$(BUILD_DIR)/macros.odb,$(BUILD_DIR)/pads.odb $(STAGE_FILES) flow/macros.tcl,\
	    $(OPENROAD) flow/macros.tcl)

pdn: macros
	$(call stage,pdn,$(BUILD_DIR)/pdn.odb,$(BUILD_DIR)/macros.odb $(STAGE_FILES) flow/pdn.tcl,\
	    $(OPENROAD) flow/pdn.tcl)

place: pdn
	$(call stage,place,$(BUILD_DIR)/placed.odb,$(BUILD_DIR)/pdn.odb $(STAGE_FILES) flow/place.tcl,\
	    $(OPENROAD) flow/place.tcl)
	@cat $(BUILD_DIR)/reports/place.txt

check-floorplan: $(call after,$(PLACED_FROM))
	$(OPENROAD) scripts/check_floorplan.tcl

scan: place
	$(call stage,scan,$(BUILD_DIR)/scanned.odb,$(BUILD_DIR)/placed.odb $(STAGE_FILES) flow/scan.tcl,\
	    $(OPENROAD) flow/scan.tcl)
	@cat $(BUILD_DIR)/reports/scan.txt

check-scan: $(call after,scan)
	ODB=$(BUILD_DIR)/scanned.odb $(OPENROAD) scripts/scan_chains.tcl
	tclsh scripts/scan_shift_sim.tcl $(BUILD_DIR)/scanned.v

# Cells on the SRAM input paths that neither BIST nor scan reads, which must
# be none, and one capture for each of 18 stuck faults on the functional leg
# of a BIST switch, which must change the observation flop that reads the
# switch. Both parts run even when the first fails.
check-macro-observe: $(call after,$(SCANNED_FROM))
	@failed=""; \
	tclsh scripts/macro_paths.tcl $(BUILD_DIR)/scanned.v || failed="$$failed macro-paths"; \
	ODB=$(BUILD_DIR)/scanned.odb $(OPENROAD) scripts/scan_chains.tcl || failed="$$failed scan-chains"; \
	tclsh scripts/scan_shift_sim.tcl -observe $(BUILD_DIR)/scanned.v $(BUILD_DIR)/scan_chains.txt \
	    $(BUILD_DIR)/macro_observe || failed="$$failed capture"; \
	if [ -n "$$failed" ]; then echo "check-macro-observe failed:$$failed"; exit 1; fi; \
	echo "check-macro-observe passed"

# Four-state reset check on the RTL and the synthesized netlist
reset-xcheck: $(call after,synth)
	scripts/reset_xcheck.sh rtl $(BUILD_DIR)/reset_xcheck/rtl
	scripts/reset_xcheck.sh $(SYNTH_NETLIST) $(BUILD_DIR)/reset_xcheck/synth

# Capacitance and leakage of the kit's decap cells, from its cell netlists,
# models and Liberty
decap-figures:
	scripts/decap_figures.sh $(BUILD_DIR)/decap_figures

# The testbench from random initial states on the short runs, with
# assertions on. The three selection runs take ten times as long and are left
# to the sign-off bench.
RANDOM_TESTS := workload back_to_back reset reset_min ring tap_bist bist_ports monitor runaway_reset runaway_datapath_reset \
                workload_reset_threshold test_entry datapath_reset
RANDOM_SEEDS := 1 2 3 4 5

bench-random:
	tclsh scripts/bench_random.tcl -jobs $(THREADS) $(BUILD_DIR)/bench_random "$(RANDOM_TESTS)" "$(RANDOM_SEEDS)"

# A copy of the sources with a read and a write on one correlator bank in the
# same cycle, which the runs must fail on with this assertion
FAULT_DIR   := $(BUILD_DIR)/bench_random_fault
FAULT_PATCH := tests/faults/corr_bank_collision.patch
FAULT_SAYS  := Assertion failed in shrikebill_tb.dut.u_core.u_path_estimator.corr_even_one_access

bench-random-fault:
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)/source
	cp -r design.json rtl tb tests scripts $(FAULT_DIR)/source
	patch -p1 -d $(FAULT_DIR)/source < $(FAULT_PATCH)
	@cd $(FAULT_DIR)/source; \
	if tclsh scripts/bench_random.tcl -jobs $(THREADS) ../work workload 3 > ../bench_random.log 2>&1; then \
	    cat ../bench_random.log; echo "bench-random-fault: FAIL, the runs passed with $(FAULT_PATCH)"; exit 1; \
	fi; \
	cat ../bench_random.log; \
	grep -q "$(FAULT_SAYS)" ../bench_random.log || { echo "bench-random-fault: FAIL, no report of the assertion"; exit 1; }; \
	echo "bench-random-fault: PASS, $(FAULT_PATCH) is reported"

# Reset threshold of the stability monitor against the highest level of
# every valid run and the level of a clipped input (about 8 minutes on 3
# processes)
monitor-margin:
	cd model && python3 monitor_margin.py --jobs $(THREADS)

# Memory BIST on the RTL with one macro input pin stuck at a time, which must
# set that macro's fail bit alone (about 3 minutes on 3 processes)
bist-ports:
	tclsh scripts/bist_ports_sim.tcl -jobs $(THREADS) $(BUILD_DIR)/bist_ports

# Echo cancellation of the reference model against the specification over
# stimulus seeds 1 to 32 (about 7 minutes on 3 processes)
acceptance:
	cd model && python3 acceptance.py

# ----------------------------------------------------------------------------
# Back end
# ----------------------------------------------------------------------------

# A metal-only revision starts from a release's layout, rebuilt from its own
# commit in a folder of its own with the thread count that made it. The
# rebuilt layout must then hold the stage input hashes and the databases
# that the release's run recorded (flow/base_RELEASE.hashes, whose commit
# and threads lines name the build). Release 1.2 is the revision of 1.1.
BASE_RELEASE ?= 2.0
BASE_HASHES  := flow/base_$(BASE_RELEASE).hashes
BASE_COMMIT   = $(shell awk '$$1 == "commit" {print $$2}' $(BASE_HASHES) 2>/dev/null)
BASE_THREADS  = $(shell awk '$$1 == "threads" {print $$2}' $(BASE_HASHES) 2>/dev/null)
BASE_DIR     := build/base_$(BASE_RELEASE)
BASE_BUILD   := $(BASE_DIR)/build/shrikebill

export BASE_BUILD

base:
	@[ -f $(BASE_HASHES) ] || { echo "base: FAIL, no $(BASE_HASHES) for release $(BASE_RELEASE)"; exit 1; }
	@if [ "$$(cat $(BASE_DIR)/commit 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
	    rm -rf $(BASE_DIR) && mkdir -p $(BASE_DIR) && \
	    git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR) && \
	    echo "$(BASE_COMMIT)" > $(BASE_DIR)/commit; \
	fi
	$(MAKE) --no-print-directory -C $(BASE_DIR) gds THREADS=$(BASE_THREADS) BUILD_DIR=build/shrikebill LAYOUT_FROM=eco
	@failed=0; checked=0; listed=0; while read -r kind name hash; do \
	    [ -z "$$kind" ] || [ "$${kind:0:1}" = "#" ] || [ "$$kind" = commit ] || [ "$$kind" = threads ] && continue; \
	    listed=$$((listed + 1)); \
	    if [ "$$kind" = database ]; then \
	        found=$$(sha256sum $(BASE_BUILD)/$$name 2>/dev/null | cut -d' ' -f1); \
	    else \
	        hash=$$name; name=$$kind; found=$$(cat $(BASE_BUILD)/$$name.hash 2>/dev/null); \
	    fi; \
	    checked=$$((checked + 1)); \
	    if [ "$$found" != "$$hash" ]; then echo "base: $$name is $${found:-missing}, recorded $$hash"; failed=1; fi; \
	done < $(BASE_HASHES); \
	if [ $$failed = 1 ] || [ $$checked = 0 ]; then echo "base: FAIL, not release $(BASE_RELEASE)'s layout ($$checked of $$listed read)"; exit 1; fi; \
	echo "base: $$checked stage hashes and databases equal release $(BASE_RELEASE)'s"

# Database that the clock tree starts from
CTS_INPUT ?= scanned

# Repair after the tree, one mode at a time, the test modes first since their
# hold repair puts the most delay into shared paths
REPAIR_MODES := shift capture func tap bist
FINAL_DIR := $(BUILD_DIR)/final
VIEWS_DIR := $(BUILD_DIR)/views
MODES     := func bist tap shift capture

export CTS_INPUT FINAL_DIR VIEWS_DIR

cts: $(if $(filter scanned,$(CTS_INPUT)),scan,place)
	$(call stage,cts,$(BUILD_DIR)/cts.odb,$(BUILD_DIR)/$(CTS_INPUT).odb $(STAGE_FILES) flow/cts.tcl flow/scan_enable.tcl \
	        flow/cts_repair.tcl,\
	    $(OPENROAD) flow/cts.tcl && $(OPENROAD) flow/scan_enable.tcl && input=cts_enable && \
	    for mode in $(REPAIR_MODES); do \
	        MODE=$$mode INPUT=$$input OUTPUT=cts_$$mode $(OPENROAD) flow/cts_repair.tcl || exit 1; input=cts_$$mode; \
	    done && \
	    MODE=all INPUT=$$input OUTPUT=cts $(OPENROAD) flow/cts_repair.tcl)
	@cat $(BUILD_DIR)/reports/scan_enable.txt $(BUILD_DIR)/reports/cts.txt

global-route: cts
	$(call stage,global_route,$(BUILD_DIR)/route_global.odb,$(BUILD_DIR)/cts.odb $(STAGE_FILES) flow/global_route.tcl,\
	    $(OPENROAD) flow/global_route.tcl)
	@cat $(BUILD_DIR)/reports/route.txt

route: global-route
	$(call stage,route,$(BUILD_DIR)/routed.odb,$(BUILD_DIR)/route_global.odb $(STAGE_FILES) flow/route.tcl,\
	    $(OPENROAD) flow/route.tcl)
	@cat $(BUILD_DIR)/reports/route.txt

# Extraction drops the router's patches from the database in memory, so it
# runs in sessions of its own before and after the repair
eco: route
	$(call stage,eco,$(BUILD_DIR)/eco.odb,$(BUILD_DIR)/routed.odb $(STAGE_FILES) flow/eco.tcl,\
	    for step in extract repair check; do ECO_STEP=$$step $(OPENROAD) flow/eco.tcl || exit 1; done)
	@cat $(BUILD_DIR)/reports/eco.txt

# The edits of flow/revision.tcl on the base release's final database, and
# the same edits in its scanned netlist, the production test's reference.
# The placement checks read the base release's placement.
revision: base
	$(call stage,revision,$(BUILD_DIR)/eco.odb,$(BASE_BUILD)/final/final.odb $(BASE_BUILD)/scanned.odb \
	        $(BASE_BUILD)/placed.odb $(STAGE_FILES) flow/revision.tcl,\
	    REVISION_DB=layout $(OPENROAD) flow/revision.tcl && REVISION_DB=scan $(OPENROAD) flow/revision.tcl && \
	    cp $(BASE_BUILD)/placed.odb $(BUILD_DIR)/placed.odb)
	@cat $(BUILD_DIR)/reports/revision.txt

final: $(LAYOUT_FROM)
	$(call stage,final,$(FINAL_DIR)/final.odb,$(BUILD_DIR)/eco.odb $(STAGE_FILES) flow/final.tcl,\
	    $(OPENROAD) flow/final.tcl)
	@cat $(BUILD_DIR)/reports/final.txt

# The kit's scripts draw the seal ring over the whole die and fill the metals
# inside it. Their Activ and GatPoly fill takes far longer than the rest on a
# die this size, so flow/fill.py draws those two layers in tiles instead. The
# kit's fixed metal grid leaves the routing channels under the density floor,
# so flow/fill.py also fills Metal2 to Metal5 first, tile by tile.
KLAYOUT     = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts

gds: final
	$(call stage,gds,$(FINAL_DIR)/final.gds,$(FINAL_DIR)/final.def flow/gds.py flow/fill.py,\
	    die=$$(awk '/^UNITS/ {units = $$4} /^DIEAREA/ {print $$7 / units}' $(FINAL_DIR)/final.def) && \
	    $(KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$die -rd height=$$die \
	        -rd output=$(FINAL_DIR)/sealring.gds && \
	    $(KLAYOUT) -r flow/gds.py -rd in_def=$(FINAL_DIR)/final.def -rd top=shrikebill \
	        -rd seal=$(FINAL_DIR)/sealring.gds -rd gds=$(FINAL_DIR)/unfilled.gds && \
	    $(KLAYOUT) -r flow/fill.py -rd input=$(FINAL_DIR)/unfilled.gds \
	        -rd output=$(FINAL_DIR)/feol_filled.gds && \
	    $(KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(FINAL_DIR)/final.gds -rd no_activ \
	        $(FINAL_DIR)/feol_filled.gds)

# One session a mode for the flat constraints, then one a corner, so that
# each timing view holds its own corner's delays
views: final
	$(call stage,views,$(VIEWS_DIR)/shrikebill_fast.lib,$(FINAL_DIR)/final.odb $(FINAL_DIR)/final_typ.spef \
	        $(STAGE_FILES) $(wildcard flow/sdc/*.sdc) flow/mode_sdc.tcl flow/views.tcl,\
	    for mode in $(MODES); do MODE=$$mode $(OPENROAD) flow/mode_sdc.tcl || exit 1; done && \
	    for corner in slow typ fast; do CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; done)
	@ls $(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

HANDOFF_DIR := $(BUILD_DIR)/handoff

handoff: gds views
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_DIR)/final.gds $(HANDOFF_DIR)/shrikebill.gds
	cp $(VIEWS_DIR)/shrikebill.lef $(VIEWS_DIR)/shrikebill.v $(VIEWS_DIR)/shrikebill_pg.v $(HANDOFF_DIR)
	cp $(foreach corner,slow typ fast,$(VIEWS_DIR)/shrikebill_$(corner).lib $(VIEWS_DIR)/shrikebill_$(corner).spef) $(HANDOFF_DIR)
	cp $(foreach mode,$(MODES),$(VIEWS_DIR)/shrikebill_$(mode).sdc) $(HANDOFF_DIR)
	ODB=$(FINAL_DIR)/final.odb TABLE=$(HANDOFF_DIR)/pad_list.rst $(OPENROAD) scripts/pad_table.tcl
	ODB=$(FINAL_DIR)/final.odb TABLE=$(HANDOFF_DIR)/spare_list.rst $(OPENROAD) scripts/spare_table.tcl
	ODB=$(FINAL_DIR)/final.odb DESCRIPTION=$(HANDOFF_DIR)/scan_chains.txt $(OPENROAD) scripts/scan_chains.tcl
	tclsh scripts/manifest.tcl $(HANDOFF_DIR)

# The views read back as an integrator would: flat timing of every mode
# against the sign-off report of the same build, the timing views as cells
# of a notional top, and the LEF pins on the GDS. It needs the report, so
# it runs after the sign-off command.
SIGNOFF_REPORT := build/signoff/shrikebill/report.json
CHECK_HANDOFF   = SIGNOFF_REPORT=$(SIGNOFF_REPORT) JOBS=$(THREADS) tclsh scripts/check_handoff.tcl

check-handoff: handoff
	$(CHECK_HANDOFF)

# ----------------------------------------------------------------------------
# Own checks on the final layout
# ----------------------------------------------------------------------------

check-skew: $(call after,final)
	@failed=0; \
	for mode in $(MODES); do \
	    { MODE=$$mode $(OPENROAD) scripts/clock_skew.tcl 2>&1 || true; } | grep -v "^\[INFO ODB" | tee $(BUILD_DIR)/reports/skew_$$mode.txt; \
	    grep -q "^PASS" $(BUILD_DIR)/reports/skew_$$mode.txt || failed=1; \
	done; \
	exit $$failed

check-hold-buffers: $(call after,final)
	$(OPENROAD) scripts/hold_buffers.tcl

check-top-layer: $(call after,final)
	$(OPENROAD) scripts/check_top_layer.tcl

# Layers of the revised GDS that differ from the base release's, which must
# all be metals or vias from Metal1 up
PYTHON_EXE ?= python3

mask-list: $(call after,gds)
	$(PYTHON_EXE) scripts/mask_list.py $(BASE_BUILD)/final/final.gds $(FINAL_DIR)/final.gds \
	    $(BUILD_DIR)/reports/mask_list.txt

# The scan enable's setup and hold in its tester window, which the scan
# modes leave untimed at the flops, since they hold it constant
check-scan-enable: $(call after,final)
	@failed=0; \
	for corner in slow fast; do \
	    CORNER=$$corner FINAL_DIR=$(FINAL_DIR) sta -no_splash -exit scripts/scan_enable_timing.tcl \
	        2>&1 | grep -v "^Warning" || failed=1; \
	done; \
	exit $$failed

check-scan-final: $(call after,final)
	ODB=$(FINAL_DIR)/final.odb $(OPENROAD) scripts/scan_chains.tcl
	tclsh scripts/scan_shift_sim.tcl $(FINAL_DIR)/final.v $(FINAL_DIR)/scan_chains.txt $(BUILD_DIR)/scan_sim_final

reset-xcheck-final: $(call after,final)
	scripts/reset_xcheck.sh $(FINAL_DIR)/final.v $(BUILD_DIR)/reset_xcheck/final

# ----------------------------------------------------------------------------
# Production test on the final netlist
# ----------------------------------------------------------------------------

# The SRAM input paths are counted as in check-macro-observe, where hold
# repair has added its delay cells. The capture response of the scanned
# netlist before layout is the expected one. The TAP and BIST run once clean
# and once for each stuck read-data bit, on every macro and on both ports of
# each delay-line copy. Each part runs even when an earlier one fails.
BIST_FAULTS := dl_copy0_a dl_copy0_b dl_copy1_a dl_copy1_b dl_copy2_a dl_copy2_b corr_even corr_odd mag_store

# Stuck inputs between a BIST switch and the macro pin (MACRO.PIN@VALUE): one
# in each path class, and every test_mode gate on MEN at 0 and at 1. The
# script runs them in seven groups, with one fault on each macro in a group.
BIST_INPUTS := dl_copy0.A_DIN13@0 dl_copy1.A_ADDR5@1 dl_copy2.A_WEN@0 \
               dl_copy0.B_ADDR0@1 dl_copy1.B_ADDR5@0 dl_copy2.B_ADDR8@1 \
               dl_copy0.B_REN@0 dl_copy1.B_REN@1 dl_copy2.B_REN@0 \
               corr_even.A_ADDR0@1 corr_even.A_WEN@0 corr_even.A_REN@1 corr_even.A_DIN22@0 corr_even.A_BM7@1 \
               corr_odd.A_ADDR7@0 corr_odd.A_WEN@1 corr_odd.A_REN@0 corr_odd.A_DIN40@1 corr_odd.A_BM40@0 \
               mag_store.A_ADDR4@1 mag_store.A_WEN@0 mag_store.A_REN@1 mag_store.A_DIN17@0 mag_store.A_BM9@1 \
               $(foreach macro,dl_copy0 dl_copy1 dl_copy2,$(macro).A_MEN@0 $(macro).A_MEN@1 $(macro).B_MEN@0 $(macro).B_MEN@1) \
               $(foreach macro,corr_even corr_odd mag_store,$(macro).A_MEN@0 $(macro).A_MEN@1)
BIST_JOBS   := 3

# IDCODE that the TAP sessions expect
IDCODE      := 4EC00001

test-final: $(call after,final)
	@failed=""; \
	tclsh scripts/macro_paths.tcl $(FINAL_DIR)/final.v || failed="$$failed macro-paths"; \
	ODB=$(FINAL_DIR)/final.odb $(OPENROAD) scripts/scan_chains.tcl || failed="$$failed scan-chains"; \
	tclsh scripts/scan_shift_sim.tcl $(FINAL_DIR)/final.v $(FINAL_DIR)/scan_chains.txt \
	    $(BUILD_DIR)/scan_capture_final $(BUILD_DIR)/scanned.v || failed="$$failed scan"; \
	tclsh scripts/tap_bist_sim.tcl -jobs $(BIST_JOBS) -idcode $(IDCODE) $(FINAL_DIR)/final.v $(BUILD_DIR)/tap_bist_final \
	    $(BIST_FAULTS) $(BIST_INPUTS) || failed="$$failed tap-bist"; \
	if [ -n "$$failed" ]; then echo "test-final failed:$$failed"; exit 1; fi; \
	echo "test-final passed"

# The same sequences on the kit's timed models with the delays of the
# extracted layout at the slow and fast corners. The SDF is a stage of its
# own, so that a run repeats the simulation without writing it again.
SDF_DIR  := $(BUILD_DIR)/test_sdf
SDF_JOBS := 3

sdf: $(call after,final)
	$(call stage,sdf,$(SDF_DIR)/final_fast.sdf,$(FINAL_DIR)/final.v $(FINAL_DIR)/final_slow.spef \
	        $(FINAL_DIR)/final_fast.spef $(STAGE_FILES) scripts/write_sdf.tcl,\
	    for corner in slow fast; do \
	        CORNER=$$corner FINAL_DIR=$(FINAL_DIR) SDF_DIR=$(SDF_DIR) sta -no_splash -exit scripts/write_sdf.tcl || exit 1; \
	    done)

test-sdf: sdf
	tclsh scripts/test_sdf.tcl -jobs $(SDF_JOBS) -idcode $(IDCODE) $(FINAL_DIR) $(SDF_DIR) $(BUILD_DIR)/scanned.v

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every result from the sources to GDS, the sign-off command and the
# project's own checks. Each check runs even when an earlier one fails.
# The own checks are single-threaded simulations and run beside the
# sign-off command, whose log is printed when it ends. The hand-off folder
# is built first, since the command's faults read it, and the hand-off check
# runs last, on the report that the command has then written.
OWN_CHECKS := monitor-margin bist-ports check-floorplan check-macro-observe test-final test-sdf bench-random reset-xcheck reset-xcheck-final check-skew check-hold-buffers \
              check-top-layer check-scan-enable
SIGNOFF_LOG := $(BUILD_DIR)/logs/signoff.log

# Only a release run plants the faults marked for a release. It takes no
# --only, so it runs whole, beside the main run and into a folder of its own
# (CR-30). Its verdict fails on the open rows, so make signoff judges its
# faults check alone.
RELEASE_LOG := $(BUILD_DIR)/logs/signoff_release.log

signoff: handoff synth
	@failed=""; \
	signoff run signoff/shrikebill.toml -j $(THREADS) --record > $(SIGNOFF_LOG) 2>&1 & signoff_pid=$$!; \
	signoff run signoff/shrikebill.toml --release -j 3 --out build/signoff/release \
	    > $(RELEASE_LOG) 2>&1 & release_pid=$$!; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	wait $$signoff_pid || failed="$$failed signoff"; \
	cat $(SIGNOFF_LOG); \
	wait $$release_pid || true; \
	cat $(RELEASE_LOG); \
	grep -q "^PASS  *faults" $(RELEASE_LOG) || failed="$$failed release-faults"; \
	$(CHECK_HANDOFF) || failed="$$failed check-handoff"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "sign-off and own checks passed"

clean:
	rm -rf $(BUILD_DIR)
