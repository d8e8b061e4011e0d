# Wadena-BPU

SHELL := /bin/bash
.DEFAULT_GOAL := place

include flow/config.mk

# Tool commands and the synthesis rule
# The thread count is set first, because the tool commands take it when they are defined.
PNR_THREADS := $(THREADS)
include tools/tools.mk

REVS := a b
NETLIST ?= build/synth/wadena_bpu.v
BUILD ?= build
SDC_FUNC ?= constraints/wadena_bpu_func.sdc
SDC_SHIFT ?= constraints/wadena_bpu_shift.sdc
STAMPS := build/flow/stamps

# Stub netlists for floorplan trials at other table counts
ifneq ($(STUB_TABLES),)
NETLIST := build/flow/stub/wadena_bpu_t$(STUB_TABLES).v
BUILD := build/flow/stub/t$(STUB_TABLES)
export FLOOR_CELL_AREA := $(FLOOR_ASSUMED_CELL_AREA)
endif

.SECONDARY:

build/flow/stub/wadena_bpu_t%.v: $(STAMPS)/tests/cases/stub_netlist.py.md5
	$(PYTHON) tests/cases/stub_netlist.py --tables $* --output $@

# Content stamps
# A stamp is renewed only when the content of its file changes, so that a fresh checkout
# with new dates does not redo a stage whose inputs are the same.
.PHONY: FORCE
FORCE:

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

stamps = $(foreach file,$(1),$(STAMPS)/$(file).md5)

# Settings stamps, one for each stage's variables
SETTINGS_floorplan := THREADS PLATFORM_DIR VT_FLAVORS CORNER $(filter FLOOR_%,$(.VARIABLES))
SETTINGS_power_grid := $(filter PDN_%,$(.VARIABLES))
SETTINGS_scan_swap := $(filter SCAN_%,$(.VARIABLES))
SETTINGS_global_place := $(filter SCAN_% PLACE_%,$(.VARIABLES))
SETTINGS_detail_place := $(filter PLACE_%,$(.VARIABLES))
SETTINGS_clock_tree := $(filter PLACE_% CTS_%,$(.VARIABLES))

$(STAMPS)/settings/%.txt: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(foreach name,$(sort $(SETTINGS_$*)),'$(name)=$($(name))') | cmp -s - $@ || \
	    printf '%s\n' $(foreach name,$(sort $(SETTINGS_$*)),'$(name)=$($(name))') > $@

# Run one stage script for one revision
# $(1) revision, $(2) script, $(3) stage output, $(4) stage input
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "stage: $(2) for revision $(1)"
	@REV=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(NETLIST) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) \
	    STAGE_INPUT=$(BUILD)/$(1)/$(4).odb \
	    $(PNR) flow/$(2).tcl > $(BUILD)/$(1)/logs/$(3).log 2>&1 && test -s $(BUILD)/$(1)/$(3).odb || \
	    { tail -n 30 $(BUILD)/$(1)/logs/$(3).log; echo "stage: $(2) for revision $(1) failed"; exit 1; }
endef

# Stages
define stages
$(BUILD)/$(1)/1_floorplan.odb: $(call stamps,$(NETLIST) flow/common.tcl flow/floorplan.tcl) \
        $(STAMPS)/settings/floorplan.txt
	$(call run_stage,$(1),floorplan,1_floorplan,none)

$(BUILD)/$(1)/2_power_grid.odb: $(BUILD)/$(1)/1_floorplan.odb $(call stamps,flow/common.tcl flow/power_grid.tcl) \
        $(STAMPS)/settings/power_grid.txt
	$(call run_stage,$(1),power_grid,2_power_grid,1_floorplan)

$(BUILD)/$(1)/3_scan.odb: $(BUILD)/$(1)/2_power_grid.odb $(call stamps,flow/common.tcl flow/scan_swap.tcl) \
        $(STAMPS)/settings/scan_swap.txt
	$(call run_stage,$(1),scan_swap,3_scan,2_power_grid)

$(BUILD)/$(1)/4_global_place.odb: $(BUILD)/$(1)/3_scan.odb \
        $(call stamps,flow/common.tcl flow/global_place.tcl $(SDC_FUNC)) $(STAMPS)/settings/global_place.txt
	$(call run_stage,$(1),global_place,4_global_place,3_scan)

$(BUILD)/$(1)/5_place.odb: $(BUILD)/$(1)/4_global_place.odb \
        $(call stamps,flow/common.tcl flow/detail_place.tcl $(SDC_FUNC)) \
        $(STAMPS)/settings/detail_place.txt
	$(call run_stage,$(1),detail_place,5_place,4_global_place)

# Report the placed timing in each mode at the slow corner
$(BUILD)/$(1)/reports/5_place_func.txt $(BUILD)/$(1)/reports/5_place_shift.txt: $(BUILD)/$(1)/reports/5_place_%.txt: \
        $(BUILD)/$(1)/5_place.odb $(call stamps,flow/report_timing.tcl $(SDC_FUNC) $(SDC_SHIFT))
	@mkdir -p $(BUILD)/$(1)/reports
	@REV=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE_INPUT=$(BUILD)/$(1)/5_place.odb MODE=$$* \
	    SDC_MODE=constraints/wadena_bpu_$$*.sdc REPORT=$$@ REPORT_PATHS=$(BUILD)/$(1)/reports/5_place_$$*_paths.txt \
	    $(PNR) flow/report_timing.tcl > $(BUILD)/$(1)/logs/5_place_$$*_report.log 2>&1 && test -s $$@ || \
	    { tail -n 30 $(BUILD)/$(1)/logs/5_place_$$*_report.log; exit 1; }
	@cat $$@

# Route the placed design globally and count the overflow
$(BUILD)/$(1)/reports/5_place_congestion.txt: $(BUILD)/$(1)/5_place.odb $(call stamps,flow/congestion.tcl)
	@mkdir -p $(BUILD)/$(1)/reports
	@REV=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE_INPUT=$(BUILD)/$(1)/5_place.odb REPORT=$$@ \
	    $(PNR) flow/congestion.tcl > $(BUILD)/$(1)/logs/5_place_congestion.log 2>&1 && test -s $$@ || \
	    { tail -n 30 $(BUILD)/$(1)/logs/5_place_congestion.log; exit 1; }
	@cat $$@

congestion-$(1): $(BUILD)/$(1)/reports/5_place_congestion.txt

# Estimate the static drop on the placed design
$(BUILD)/$(1)/reports/5_place_ir.txt: $(BUILD)/$(1)/5_place.odb $(call stamps,flow/power_report.tcl $(SDC_FUNC))
	@mkdir -p $(BUILD)/$(1)/reports
	@REV=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE_INPUT=$(BUILD)/$(1)/5_place.odb SDC_FUNC=$(SDC_FUNC) REPORT=$$@ \
	    $(PNR) flow/power_report.tcl > $(BUILD)/$(1)/logs/5_place_ir.log 2>&1 && test -s $$@ || \
	    { tail -n 30 $(BUILD)/$(1)/logs/5_place_ir.log; exit 1; }
	@cat $$@

ir-$(1): $(BUILD)/$(1)/reports/5_place_ir.txt

$(BUILD)/$(1)/6_tree.odb: $(BUILD)/$(1)/5_place.odb $(call stamps,flow/common.tcl flow/clock_tree.tcl $(SDC_FUNC)) \
        $(STAMPS)/settings/clock_tree.txt
	@mkdir -p $(BUILD)/$(1)/reports
	$(call run_stage,$(1),clock_tree,6_tree,5_place)

floorplan-$(1): $(BUILD)/$(1)/1_floorplan.odb
place-$(1): $(BUILD)/$(1)/5_place.odb $(BUILD)/$(1)/reports/5_place_func.txt $(BUILD)/$(1)/reports/5_place_shift.txt
tree-$(1): $(BUILD)/$(1)/6_tree.odb

# Judge the constraints and taps on the placed design
early-$(1): $(BUILD)/$(1)/5_place.odb
	$(SIGNOFF) run -j $(THREADS) signoff/wadena_bpu_$(1).toml --early $(BUILD)/$(1)/5_place.def \
	    --out build/flow/early/$(1)

# Draw the placed layout
$(BUILD)/$(1)/wadena_bpu_$(1).png: $(BUILD)/$(1)/5_place.odb scripts/picture.tcl
	@REV=$(1) DEF=$(BUILD)/$(1)/5_place.def PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init scripts/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1 || \
	    { tail -n 30 $(BUILD)/$(1)/logs/picture.log; exit 1; }
	@echo "picture: $$@"

picture-$(1): $(BUILD)/$(1)/wadena_bpu_$(1).png
endef

$(foreach rev,$(REVS),$(eval $(call stages,$(rev))))

.PHONY: floorplan place tree early picture congestion ir check-floorplan check-floorplan-bad utilization
.PHONY: $(foreach rev,$(REVS),floorplan-$(rev) place-$(rev) early-$(rev) picture-$(rev) congestion-$(rev) ir-$(rev) tree-$(rev))

floorplan: $(foreach rev,$(REVS),floorplan-$(rev))
place: $(foreach rev,$(REVS),place-$(rev))
early: $(foreach rev,$(REVS),early-$(rev))
picture: $(foreach rev,$(REVS),picture-$(rev))
congestion: $(foreach rev,$(REVS),congestion-$(rev))
ir: $(foreach rev,$(REVS),ir-$(rev))
tree: $(foreach rev,$(REVS),tree-$(rev))

# Hold the placed revisions to the floorplan and scan targets
check-floorplan: $(foreach rev,$(REVS),$(BUILD)/$(rev)/5_place.odb)
	$(OPENROAD) -no_init -python scripts/check_floorplan.py --config flow/config.mk \
	    --revision-a $(BUILD)/a/5_place.def --revision-b $(BUILD)/b/5_place.def

# Show the check failing on a broken copy of the placed revisions
check-floorplan-bad: $(foreach rev,$(REVS),$(BUILD)/$(rev)/5_place.odb)
	$(OPENROAD) -no_init -python tests/cases/bad_floorplan.py --config flow/config.mk \
	    --revision-a $(BUILD)/a/5_place.def --revision-b $(BUILD)/b/5_place.def --out build/flow/bad

# Report the utilization on the notched outline
utilization: $(foreach rev,$(REVS),$(BUILD)/$(rev)/5_place.odb)
	$(OPENROAD) -no_init -python scripts/utilization.py $(BUILD)/a/5_place.def $(BUILD)/b/5_place.def

# Continuous integration, on a clean checkout
.PHONY: ci
ci:
	bash scripts/ci.sh
