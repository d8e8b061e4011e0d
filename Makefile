# Wadena-BPU

SHELL := /bin/bash
.DEFAULT_GOAL := place

include flow/config.mk

# Speed grade
# make GRADE=1250 builds the 1.25 GHz grade of both revisions in build/grade, from its own
# netlist and constraints. Without GRADE, the grade's settings stay out of every stage's stamp.
GRADE ?=
include grade/settings.mk

# Tool commands and the synthesis rule
# The thread count is set first, because the tool commands take it when they are defined.
PNR_THREADS := $(THREADS)
include tools/tools.mk
include tools/checks.mk

REVS := a b
NETLIST ?= build/synth/wadena_bpu.v
BUILD ?= build
SDC_FUNC ?= constraints/wadena_bpu_func.sdc
SDC_SHIFT ?= constraints/wadena_bpu_shift.sdc
STAMPS ?= build/flow/stamps
NAME_SUFFIX ?=

# Constraints of each mode
SDC_func = $(SDC_FUNC)
SDC_shift = $(SDC_SHIFT)

# Stub netlists for floorplan trials at other table counts
ifneq ($(STUB_TABLES),)
NETLIST := build/flow/stub/wadena_bpu_t$(STUB_TABLES).v
BUILD := build/flow/stub/t$(STUB_TABLES)
export FLOOR_CELL_AREA := $(FLOOR_ASSUMED_CELL_AREA)
endif

# Keep every file that a rule makes
# No file is intermediate. With .SECONDARY, make took a content stamp that it met first below a
# target not yet built for an intermediate file, and then remade every stage that names the stamp.
.NOTINTERMEDIATE:

# Layout views for the GDS merge
# The macros ship no layout, so they stay empty cells in the GDS.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavor,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/$(FLOOR_TABLE_MACRO).lef $(PLATFORM_DIR)/lef/$(FLOOR_CKPT_MACRO).lef
GDS_CELLS = $(foreach flavor,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
GDS_ALLOW_EMPTY = fake.*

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
SETTINGS_route := $(filter PLACE_% ROUTE_% ECO_%,$(.VARIABLES))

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
	    SDC_MODE=$$(SDC_$$*) REPORT=$$@ REPORT_PATHS=$(BUILD)/$(1)/reports/5_place_$$*_paths.txt \
	    $(PNR) flow/report_timing.tcl > $(BUILD)/$(1)/logs/5_place_$$*_report.log 2>&1 && test -s $$@ || \
	    { tail -n 30 $(BUILD)/$(1)/logs/5_place_$$*_report.log; exit 1; }
	@cat $$@

# Route a placed stage globally and count the overflow
# The tree stage's count foretells the routing stage's, which must be zero before detailed routing.
$(BUILD)/$(1)/reports/5_place_congestion.txt $(BUILD)/$(1)/reports/6_tree_congestion.txt: \
        $(BUILD)/$(1)/reports/%_congestion.txt: $(BUILD)/$(1)/%.odb $(call stamps,flow/congestion.tcl)
	@mkdir -p $(BUILD)/$(1)/reports
	@REV=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE_INPUT=$(BUILD)/$(1)/$$*.odb REPORT=$$@ \
	    $(PNR) flow/congestion.tcl > $(BUILD)/$(1)/logs/$$*_congestion.log 2>&1 && test -s $$@ || \
	    { tail -n 30 $(BUILD)/$(1)/logs/$$*_congestion.log; exit 1; }
	@cat $$@

congestion-$(1): $(BUILD)/$(1)/reports/5_place_congestion.txt
congestion-tree-$(1): $(BUILD)/$(1)/reports/6_tree_congestion.txt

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

ifneq ($(GRADE),)
# Bring the clk registers into the skew window, in the grade
$(BUILD)/$(1)/6_skew.odb: $(BUILD)/$(1)/6_tree.odb $(call stamps,flow/common.tcl grade/clock_skew.tcl $(SDC_FUNC)) \
        $(STAMPS)/settings/clock_skew.txt
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "stage: clock_skew for revision $(1)"
	@REV=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FUNC=$(SDC_FUNC) STAGE_INPUT=$(BUILD)/$(1)/6_tree.odb \
	    $(PNR) grade/clock_skew.tcl > $(BUILD)/$(1)/logs/6_skew.log 2>&1 && test -s $(BUILD)/$(1)/6_skew.odb || \
	    { tail -n 30 $(BUILD)/$(1)/logs/6_skew.log; echo "stage: clock_skew for revision $(1) failed"; exit 1; }
endif

$(BUILD)/$(1)/7_route.odb: $(BUILD)/$(1)/$(or $(GRADE_ROUTE_INPUT),6_tree).odb \
        $(call stamps,flow/common.tcl flow/route.tcl $(SDC_FUNC)) $(STAMPS)/settings/route.txt
	$(call run_stage,$(1),route,7_route,$(or $(GRADE_ROUTE_INPUT),6_tree))

# Extract a routed stage's wires
$(BUILD)/$(1)/%.spef: $(BUILD)/$(1)/%.odb $(call stamps,flow/extract.tcl)
	@echo "extract: $$*.odb for revision $(1)"
	@REV=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE_INPUT=$$< SPEF=$$@ \
	    $(PNR) flow/extract.tcl > $(BUILD)/$(1)/logs/$$*_extract.log 2>&1 && test -s $$@ || \
	    { tail -n 30 $(BUILD)/$(1)/logs/$$*_extract.log; exit 1; }

# Repair the last violations on the routed database
$(BUILD)/$(1)/8_eco.odb: $(BUILD)/$(1)/7_route.odb $(BUILD)/$(1)/7_route.spef \
        $(call stamps,flow/common.tcl flow/eco.tcl $(SDC_FUNC)) $(STAMPS)/settings/route.txt
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "stage: eco for revision $(1)"
	@REV=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FUNC=$(SDC_FUNC) STAGE_INPUT=$(BUILD)/$(1)/7_route.odb \
	    SPEF=$(BUILD)/$(1)/7_route.spef $(PNR) flow/eco.tcl > $(BUILD)/$(1)/logs/8_eco.log 2>&1 && \
	    test -s $(BUILD)/$(1)/8_eco.odb || { tail -n 30 $(BUILD)/$(1)/logs/8_eco.log; echo "stage: eco for revision $(1) failed"; exit 1; }

# Write the final database, DEF and netlist
$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v &: $(BUILD)/$(1)/8_eco.odb \
        $(call stamps,flow/final.tcl)
	@echo "stage: final for revision $(1)"
	@REV=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE_INPUT=$(BUILD)/$(1)/8_eco.odb \
	    $(PNR) flow/final.tcl > $(BUILD)/$(1)/logs/final.log 2>&1 && test -s $(BUILD)/$(1)/final.def || \
	    { tail -n 30 $(BUILD)/$(1)/logs/final.log; exit 1; }

# Merge the cell layouts into the final DEF
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def $(call stamps,flow/gds.py)
	@echo "stage: gds for revision $(1)"
	@$(KLAYOUT_PYTHON) flow/gds.py --def $(BUILD)/$(1)/final.def --top $(DESIGN_NAME) \
	    --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --output $$@ > $(BUILD)/$(1)/logs/gds.log 2>&1 || \
	    { tail -n 30 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	@tail -n 1 $(BUILD)/$(1)/logs/gds.log


floorplan-$(1): $(BUILD)/$(1)/1_floorplan.odb
place-$(1): $(BUILD)/$(1)/5_place.odb $(BUILD)/$(1)/reports/5_place_func.txt $(BUILD)/$(1)/reports/5_place_shift.txt
tree-$(1): $(BUILD)/$(1)/6_tree.odb
route-$(1): $(BUILD)/$(1)/7_route.odb
final-$(1): $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.gds \
    $(foreach mode,func shift,$(foreach corner,SS FF,$(BUILD)/$(1)/reports/final_$(mode)_$(corner).txt)) \
    $(foreach corner,SS TT FF,$(BUILD)/$(1)/reports/clock_$(corner).txt)

# Judge the constraints and taps on the placed design
early-$(1): $(BUILD)/$(1)/5_place.odb
	$(SIGNOFF) run -j $(THREADS) signoff/wadena_bpu_$(1)$(NAME_SUFFIX).toml --early $(BUILD)/$(1)/5_place.def \
	    --out build/flow/early/$(1)$(NAME_SUFFIX)

# Draw the final layout at the size that the README shows
$(BUILD)/$(1)/wadena_bpu_$(1)_final.png: $(BUILD)/$(1)/final.odb scripts/picture.tcl
	@REV=$(1) DEF=$(BUILD)/$(1)/final.def PICTURE=$$@ PICTURE_RESOLUTION=0.49 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init scripts/picture.tcl > $(BUILD)/$(1)/logs/picture_final.log 2>&1 || \
	    { tail -n 30 $(BUILD)/$(1)/logs/picture_final.log; exit 1; }
	@echo "picture: $$@"

picture-final-$(1): $(BUILD)/$(1)/wadena_bpu_$(1)_final.png
endef

$(foreach rev,$(REVS),$(eval $(call stages,$(rev))))

# Draw each placed revision with its cell density and its congestion map
# $(1) revision
define pictures
$(BUILD)/$(1)/wadena_bpu_$(1)_placed.png $(BUILD)/$(1)/wadena_bpu_$(1)_congestion.png &: $(BUILD)/$(1)/5_place.odb \
        $(call stamps,scripts/picture.tcl) $(STAMPS)/settings/route.txt
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "pictures: revision $(1)"
	@REV=$(1) DEF=$(BUILD)/$(1)/5_place.def PICTURE=$(BUILD)/$(1)/wadena_bpu_$(1)_placed.png \
	    PICTURE_CONGESTION=$(BUILD)/$(1)/wadena_bpu_$(1)_congestion.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -gui -no_init scripts/picture.tcl > $(BUILD)/$(1)/logs/pictures.log 2>&1 || \
	    { tail -n 30 $(BUILD)/$(1)/logs/pictures.log; exit 1; }
	@grep '^picture: .*png$$$$' $(BUILD)/$(1)/logs/pictures.log

pictures-$(1): $(BUILD)/$(1)/wadena_bpu_$(1)_placed.png $(BUILD)/$(1)/wadena_bpu_$(1)_congestion.png
endef

$(foreach rev,$(REVS),$(eval $(call pictures,$(rev))))

.PHONY: pictures $(foreach rev,$(REVS),pictures-$(rev))
pictures: $(foreach rev,$(REVS),pictures-$(rev))

# Report the timing of a routed stage in each mode at each corner on extracted wires
# $(1) revision, $(2) stage
define routed_report
$(BUILD)/$(1)/reports/$(2)_%.txt: $(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(2).spef \
        $(call stamps,flow/report_routed.tcl $(SDC_FUNC) $(SDC_SHIFT))
	@mkdir -p $(BUILD)/$(1)/reports
	@REV=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE_INPUT=$(BUILD)/$(1)/$(2).odb SPEF=$(BUILD)/$(1)/$(2).spef \
	    MODE=$$(firstword $$(subst _, ,$$*)) CORNER=$$(lastword $$(subst _, ,$$*)) \
	    SDC_MODE=$$(SDC_$$(firstword $$(subst _, ,$$*))) REPORT=$$@ \
	    REPORT_PATHS=$(BUILD)/$(1)/reports/$(2)_$$*_paths.txt \
	    $(PNR) flow/report_routed.tcl > $(BUILD)/$(1)/logs/$(2)_$$*_report.log 2>&1 && test -s $$@ || \
	    { tail -n 30 $(BUILD)/$(1)/logs/$(2)_$$*_report.log; exit 1; }
	@cat $$@
endef

$(foreach rev,$(REVS),$(foreach stage,7_route final,$(eval $(call routed_report,$(rev),$(stage)))))

# Report the clock trees of the final layout at each corner
define clock_report
$(BUILD)/$(1)/reports/clock_%.txt: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef \
        $(call stamps,scripts/clock_report.tcl $(SDC_FUNC))
	@REV=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE_INPUT=$(BUILD)/$(1)/final.odb SPEF=$(BUILD)/$(1)/final.spef \
	    SDC_FUNC=$(SDC_FUNC) CORNER=$$* REPORT=$$@ \
	    $(PNR) scripts/clock_report.tcl > $(BUILD)/$(1)/logs/clock_$$*.log 2>&1 && test -s $$@ || \
	    { tail -n 30 $(BUILD)/$(1)/logs/clock_$$*.log; exit 1; }
	@cat $$@
endef

$(foreach rev,$(REVS),$(eval $(call clock_report,$(rev))))

# List the ten worst setup ends at SS and the five worst hold ends at FF of a final layout
define worst_paths
$(BUILD)/$(1)/reports/worst_%.txt: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef \
        $(call stamps,scripts/worst_paths.tcl $(SDC_FUNC))
	@REV=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE_INPUT=$(BUILD)/$(1)/final.odb SPEF=$(BUILD)/$(1)/final.spef \
	    SDC_MODE=$(SDC_FUNC) CORNER=$$* SETUP_COUNT=10 HOLD_COUNT=5 REPORT=$$@ \
	    $(PNR) scripts/worst_paths.tcl > $(BUILD)/$(1)/logs/worst_$$*.log 2>&1 && test -s $$@ || \
	    { tail -n 30 $(BUILD)/$(1)/logs/worst_$$*.log; exit 1; }
	@cat $$@

worst-paths-$(1): $(BUILD)/$(1)/reports/worst_SS.txt $(BUILD)/$(1)/reports/worst_FF.txt
endef

$(foreach rev,$(REVS),$(eval $(call worst_paths,$(rev))))

.PHONY: worst-paths $(foreach rev,$(REVS),worst-paths-$(rev))
worst-paths: $(foreach rev,$(REVS),worst-paths-$(rev))

# Hand-off views
# Each corner's timing model is written in a session of its own, because with several corners
# loaded the fast model takes the slow clock-to-output. The abstract corner's session also writes
# the abstract, the netlists, the parasitics and the functional constraints, and a session of
# its own writes the shift mode's constraints.
VIEW_CORNERS := SS TT FF
VIEW_ABSTRACT_CORNER := SS
view_corner_name = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
view_base = $(BUILD)/$(1)/views/wadena_bpu_$(1)$(NAME_SUFFIX)
view_abstract_files = $(addprefix $(call view_base,$(1)),.lef .v _power.v .spef _func.sdc)
view_files = $(foreach corner,$(VIEW_CORNERS),$(call view_base,$(1))_$(call view_corner_name,$(corner)).lib) \
    $(call view_abstract_files,$(1)) $(call view_base,$(1))_shift.sdc $(call view_base,$(1)).gds \
    $(call view_base,$(1))_pins.csv $(call view_base,$(1))_scan_chains.txt

# Run one views session
# $(1) revision, $(2) corner, $(3) mode, $(4) whether it writes the abstract, $(5) whether it writes the
# constraints, $(6) the file that must come out of it
define view_session
	@mkdir -p $(BUILD)/$(1)/views $(BUILD)/$(1)/logs
	@echo "views: $(3) mode at $(2) for revision $(1)"
	@REV=$(1)$(NAME_SUFFIX) BUILD_DIR=$(BUILD)/$(1) STAGE_INPUT=$(BUILD)/$(1)/final.odb SPEF=$(BUILD)/$(1)/final.spef \
	    NETLIST_FINAL=$(BUILD)/$(1)/final.v SDC_MODE=$(SDC_$(3)) CORNER=$(2) VIEW_MODE=$(3) \
	    VIEWS_DIR=$(BUILD)/$(1)/views VIEWS_ABSTRACT=$(4) VIEW_CONSTRAINTS=$(5) \
	    $(PNR) flow/views.tcl > $(BUILD)/$(1)/logs/views_$(3)_$(2).log 2>&1 && test -s $(6) || \
	    { tail -n 30 $(BUILD)/$(1)/logs/views_$(3)_$(2).log; echo "views: $(3) mode at $(2) for revision $(1) failed"; exit 1; }
endef

# Write one corner's views of one revision
# The rule names no stamp that a stage also takes, such as the common script's or the functional
# SDC's. Named here, make met such a stamp first at this rule and took it for changed when a
# stage met it again, and the whole flow was rebuilt. A change to them changes final.odb anyway.
# $(1) revision, $(2) corner
define view_corner
$(call view_base,$(1))_$(call view_corner_name,$(2)).lib \
        $(if $(filter $(2),$(VIEW_ABSTRACT_CORNER)),$(call view_abstract_files,$(1))) &: \
        $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef $(call stamps,flow/views.tcl)
	$(call view_session,$(1),$(2),func,$(if $(filter $(2),$(VIEW_ABSTRACT_CORNER)),1,0),$(if $(filter $(2),$(VIEW_ABSTRACT_CORNER)),1,0),$(call view_base,$(1))_$(call view_corner_name,$(2)).lib)
endef

$(foreach rev,$(REVS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(rev),$(corner)))))

# Write the shift mode's constraints of one revision
define view_shift
$(call view_base,$(1))_shift.sdc: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef \
        $(call stamps,flow/views.tcl $(SDC_SHIFT))
	$(call view_session,$(1),$(VIEW_ABSTRACT_CORNER),shift,0,1,$(call view_base,$(1))_shift.sdc)
endef

$(foreach rev,$(REVS),$(eval $(call view_shift,$(rev))))

# Copy the layout and list the pins, and see that every view holds something
define views
$(call view_base,$(1)).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $(BUILD)/$(1)/views
	cp $$< $$@

$(call view_base,$(1))_pins.csv: $(BUILD)/$(1)/final.def $(call stamps,scripts/pin_list.py)
	@mkdir -p $(BUILD)/$(1)/views
	@$(PYTHON) scripts/pin_list.py --def $(BUILD)/$(1)/final.def --notch-standoff $(FLOOR_NOTCH_PIN_STANDOFF) \
	    --output $$@

views-$(1): $(call view_files,$(1))
	@empty=0; for file in $$^; do \
	    if test -s $$$$file; then echo "views: $$$$(stat -c %s $$$$file) bytes in $$$$file"; \
	    else echo "views: FAIL $$$$file is missing or empty"; empty=1; fi; \
	done; exit $$$$empty
endef

$(foreach rev,$(REVS),$(eval $(call views,$(rev))))

# Show the pin list failing on broken copies of revision A
pin-list-bad: $(BUILD)/a/final.odb
	$(PYTHON) tests/cases/bad_pins.py --def $(BUILD)/a/final.def --notch-standoff $(FLOOR_NOTCH_PIN_STANDOFF) \
	    --out $(BUILD)/flow/bad_pins

.PHONY: views pin-list-bad $(foreach rev,$(REVS),views-$(rev))

views: $(foreach rev,$(REVS),views-$(rev))

# Committed views, the pin order document, the release manifest and the timing model check
include scripts/handoff.mk

# Release 1.3: both revisions with release 1.1's function and the fixes, in the 1.25 GHz grade's flow
include grade/grade.mk

.PHONY: floorplan place tree early picture-final congestion congestion-tree ir check-floorplan check-floorplan-bad utilization
.PHONY: $(foreach rev,$(REVS),floorplan-$(rev) place-$(rev) early-$(rev) picture-final-$(rev) congestion-$(rev) congestion-tree-$(rev) ir-$(rev) tree-$(rev))
.PHONY: $(foreach rev,$(REVS),route-$(rev) final-$(rev)) route final

floorplan: $(foreach rev,$(REVS),floorplan-$(rev))
place: $(foreach rev,$(REVS),place-$(rev))
early: $(foreach rev,$(REVS),early-$(rev))
picture-final: $(foreach rev,$(REVS),picture-final-$(rev))
congestion: $(foreach rev,$(REVS),congestion-$(rev))
congestion-tree: $(foreach rev,$(REVS),congestion-tree-$(rev))
ir: $(foreach rev,$(REVS),ir-$(rev))
tree: $(foreach rev,$(REVS),tree-$(rev))
route: $(foreach rev,$(REVS),route-$(rev))
final: $(foreach rev,$(REVS),final-$(rev))

# Hold the placed revisions to the floorplan and scan targets
check-floorplan: $(foreach rev,$(REVS),$(BUILD)/$(rev)/5_place.odb)
	$(OPENROAD) -no_init -python scripts/check_floorplan.py --config flow/config.mk \
	    --revision-a $(BUILD)/a/5_place.def --revision-b $(BUILD)/b/5_place.def

# Show the check failing on a broken copy of the placed revisions
check-floorplan-bad: $(foreach rev,$(REVS),$(BUILD)/$(rev)/5_place.odb)
	$(OPENROAD) -no_init -python tests/cases/bad_floorplan.py --config flow/config.mk \
	    --revision-a $(BUILD)/a/5_place.def --revision-b $(BUILD)/b/5_place.def --out build/flow/bad$(NAME_SUFFIX)

# Report the utilization on the notched outline
utilization: $(foreach rev,$(REVS),$(BUILD)/$(rev)/5_place.odb)
	$(OPENROAD) -no_init -python scripts/utilization.py $(BUILD)/a/5_place.def $(BUILD)/b/5_place.def

# Continuous integration, on a clean checkout
.PHONY: ci
ci:
	bash scripts/ci.sh

# Routed checks
# Each revision's layout is held to both modes' constraints, and its router report and
# timing to the pending list. ROUTED names the stage that they read.
ROUTED ?= final
MODES := func shift
CHECK_ENDPOINTS_func := *
CHECK_ENDPOINTS_shift := */SI scan_out*
CORNERS := SS FF

define routed_checks
check-routed-$(1): $(BUILD)/$(1)/$(ROUTED).odb
	$(foreach mode,$(MODES),CHECK_DEF=$(BUILD)/$(1)/$(ROUTED).def CHECK_SDC=$(SDC_$(mode)) \
	    CHECK_ENDPOINTS='$(CHECK_ENDPOINTS_$(mode))' $(OPENROAD) -no_init scripts/check_routed.tcl &&) true

check-results-$(1): $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(BUILD)/$(1)/reports/$(ROUTED)_$(mode)_$(corner).txt))
	$(PYTHON) scripts/check_results.py --name wadena_bpu_$(1)$(NAME_SUFFIX) --pending signoff/pending \
	    --drc $(BUILD)/$(1)/reports/$(if $(filter final,$(ROUTED)),final_drc.rpt,7_route_drc.rpt) \
	    $$(foreach report,$$^,--timing $$(report))

signoff-$(1): final-$(1)
	$(SIGNOFF) run -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) signoff/wadena_bpu_$(1)$(NAME_SUFFIX).toml --out build/flow/signoff/$(1)$(NAME_SUFFIX)
endef

$(foreach rev,$(REVS),$(eval $(call routed_checks,$(rev))))

.PHONY: $(foreach rev,$(REVS),check-routed-$(rev) check-results-$(rev) signoff-$(rev))
.PHONY: check-routed check-results check-slvt check-macro-hold check-pins check-routed-bad check-overflow signoff

check-routed: $(foreach rev,$(REVS),check-routed-$(rev))
check-results: $(foreach rev,$(REVS),check-results-$(rev))

# Hold the SLVT share and the hold cells at the macro inputs to their limits
check-slvt: $(foreach rev,$(REVS),$(BUILD)/$(rev)/$(ROUTED).odb)
	$(OPENROAD) -no_init -python scripts/check_slvt.py $(foreach rev,$(REVS),$(BUILD)/$(rev)/$(ROUTED).def)

check-macro-hold: $(foreach rev,$(REVS),$(BUILD)/$(rev)/$(ROUTED).odb)
	$(OPENROAD) -no_init -python scripts/check_macro_hold.py $(foreach rev,$(REVS),$(BUILD)/$(rev)/$(ROUTED).def)

# Hold the clk tree of each final layout to the specification's skew and insertion, and every
# clock pin's slew to the limit, at each corner
# A skew miss stands open while signoff/pending lists the layout's clock_skew_ row. Insertion
# and slew fail whatever the list holds.
CLOCK_SKEW_TARGET_PS := 25
CLOCK_INSERTION_TARGETS_PS := SS=200,TT=150,FF=125
CLOCK_SLEW_LIMIT_PS := 60
clock_check_command = $(PYTHON) scripts/check_clock.py --reports $(1) --name wadena_bpu_$(2) \
    --skew-ps $(CLOCK_SKEW_TARGET_PS) --insertion-ps $(CLOCK_INSERTION_TARGETS_PS) --slew-ps $(CLOCK_SLEW_LIMIT_PS) \
    --pending signoff/pending --skew-row clock_skew_$(2)

define clock_check
check-clock-$(1): $(foreach corner,SS TT FF,$(BUILD)/$(1)/reports/clock_$(corner).txt)
	$(call clock_check_command,$(BUILD)/$(1)/reports,$(1)$(NAME_SUFFIX))
endef

$(foreach rev,$(REVS),$(eval $(call clock_check,$(rev))))

.PHONY: check-clock $(foreach rev,$(REVS),check-clock-$(rev))
check-clock: $(foreach rev,$(REVS),check-clock-$(rev))

# Hold the routing stage's global route to no overflow before detailed routing
check-overflow: $(foreach rev,$(REVS),$(BUILD)/$(rev)/7_route.odb)
	@status=0; for rev in $(REVS); do \
	    count=$$(awk '$$1 == "overflow_markers" {print $$2}' $(BUILD)/$$rev/reports/7_route_overflow.txt); \
	    if [ -z "$$count" ]; then echo "check-overflow: FAIL revision $$rev has no overflow count"; status=1; \
	    elif [ "$$count" -gt 0 ]; then echo "check-overflow: FAIL revision $$rev, $$count overflow markers before detailed routing"; status=1; \
	    else echo "check-overflow: PASS revision $$rev, no overflow before detailed routing"; fi; \
	done; exit $$status

# Compare the pins of the routed revisions
check-pins: $(foreach rev,$(REVS),$(BUILD)/$(rev)/$(ROUTED).odb)
	$(OPENROAD) -no_init -python scripts/check_floorplan.py --config flow/config.mk --routed \
	    --revision-a $(BUILD)/a/$(ROUTED).def --revision-b $(BUILD)/b/$(ROUTED).def

# Show the routed checks failing on broken copies of revision A
check-routed-bad: $(BUILD)/a/$(ROUTED).odb
	$(OPENROAD) -no_init -python tests/cases/bad_routed.py --config flow/config.mk \
	    --def $(BUILD)/a/$(ROUTED).def --sdc $(SDC_FUNC) --out build/flow/bad_routed$(NAME_SUFFIX)

# Rebuild the layouts of release 1.3 and run the sign-off and the own checks
# Both revisions build side by side in the grade's build. Each layout is signed off twice, at
# 1.25 GHz and at 1.175 GHz. The sign-off runs go SIGNOFF_PARALLEL at a time, each with
# SIGNOFF_JOBS workers, and the own checks after them. The checks cover equivalence, the
# four-state run, the scan shift and the testbench's short runs of the final netlists, the bench
# at 6 and 12 tables, the read-data holding check, the timing models against the port budgets, and
# the committed views. Release 1.0's layouts build with make final, and releases 1.1 and 1.2 at the
# commit that the README names.
# SIGNOFF_FLAGS=--release runs the sign-off with the release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_PARALLEL ?= 2
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: grade-layouts signoff-runs own-checks
grade-layouts:
	$(MAKE) GRADE=1250 final
	$(MAKE) GRADE=1250 views

signoff-runs:
	$(MAKE) -j$(SIGNOFF_PARALLEL) -k SIGNOFF_JOBS=$(SIGNOFF_JOBS) grade-signoff-a grade-signoff-b \
	    grade-signoff-1175-a grade-signoff-1175-b

own-checks:
	$(MAKE) -k grade-area grade-check-overflow grade-check-pins grade-check-slvt grade-check-macro-hold \
	    grade-check-routed grade-check-results grade-check-clock-a grade-check-clock-b grade-checks grade-gatesim \
	    grade-timing-model grade-views-check table-bench read-hold-check

# The run fails on any sign-off or own check that fails outside signoff/pending, and lists the
# own checks' rows that stood open.
SIGNOFF_LOG := build/flow/signoff.log

signoff:
	$(MAKE) synth grade-sources grade-synth
	$(MAKE) grade-layouts
	@mkdir -p $(dir $(SIGNOFF_LOG))
	@$(MAKE) -k signoff-runs own-checks 2>&1 | tee $(SIGNOFF_LOG); status=$${PIPESTATUS[0]}; \
	    echo "signoff: rows of signoff/pending that stood open in the own checks:"; \
	    grep -E '^[a-z-]+: OPEN ' $(SIGNOFF_LOG) || echo "signoff: none"; \
	    grep -E '^SIGNOFF (PASS|FAIL)' $(SIGNOFF_LOG) || true; \
	    if [ $$status -ne 0 ]; then echo "signoff: FAIL, a check failed outside signoff/pending"; \
	    else echo "signoff: PASS, every check passed or stands open under its row"; fi; exit $$status
