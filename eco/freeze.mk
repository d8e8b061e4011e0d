# Release 1.1 counter freeze

# The released sources stay as they are. The freeze bit is a set of patches that make applies
# to a copy, and every name below starts with FREEZE_, because the 1.0 stages take their
# settings by prefix (the route stage takes every ECO_ name).
FREEZE_DIR := build/freeze
FREEZE_SRC := $(FREEZE_DIR)/src
FREEZE_PATCHES := eco/freeze/rtl.patch eco/freeze/model.patch eco/freeze/tb.patch eco/freeze/design.patch
FREEZE_REVS := a b
FREEZE_RELEASED := design.json $(sort $(wildcard rtl/*.sv rtl/models/*.sv model/*.sv tb/*.sv))

.PHONY: freeze-sources

freeze-sources: $(FREEZE_SRC)/design.json

# Copy the released sources and patch the copy
$(FREEZE_SRC)/design.json: $(call stamps,$(FREEZE_RELEASED) $(FREEZE_PATCHES))
	@rm -rf $(FREEZE_SRC)
	@mkdir -p $(FREEZE_SRC)
	@cp -r rtl model tb design.json $(FREEZE_SRC)/
	@for patch in $(FREEZE_PATCHES); do \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(FREEZE_SRC) < $$patch || \
	        { echo "freeze: $$patch does not apply"; rm -f $@; exit 1; }; \
	done
	@echo "freeze: patched copy of the released sources in $(FREEZE_SRC)"

# Synthesis of the patched copy
include tools/eco.mk

# ECO settings
# Fill is taken out within this reach (um) of each new cell's place, and a new cell may
# move this far (um) to a legal site. The new register joins the scan chain ahead of the
# base-only control register.
export FREEZE_FILL_REACH = 2.16
export FREEZE_MAX_DISPLACEMENT = 20
export FREEZE_SCAN_NEIGHBOUR = u_regs.base_only$$_SDFF_PP0_
FREEZE_SCOPE := u_regs.
# A changed pin whose two words under the freeze bit both stand in the released layout gets one
# gate. The drop counter's enable arrives late, and the LVT select gate left it 5 ps short of
# its release 1.0 slack, so both gates are SLVT.
export FREEZE_SELECT_CELL = OA21x2_ASAP7_75t_SL
export FREEZE_AND_CELL = AND2x2_ASAP7_75t_SL
FREEZE_PATTERNS := 8192
FREEZE_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
FREEZE_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(firstword $(wildcard $(FREEZE_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))
FREEZE_LEFS = $(foreach flavor,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/$(FLOOR_TABLE_MACRO).lef $(PLATFORM_DIR)/lef/$(FLOOR_CKPT_MACRO).lef
SETTINGS_freeze := $(filter FREEZE_%,$(.VARIABLES))

# Write the settings stamp after the patched copy, whose file list FREEZE_RTL takes, so that a
# parallel build does not stamp an empty list and make the ECO again in its next make
$(STAMPS)/settings/freeze.txt: | $(FREEZE_SRC)/design.json

# ECO of one revision
# $(1) revision
define freeze_revision
# Take the changed cones of the patched netlist against the released layout
$(FREEZE_DIR)/$(1)/cone.data: $(FREEZE_SYNTH_DIR)/wadena_bpu.v build/$(1)/final.v \
        $(call stamps,eco/freeze_cone.py) $(STAMPS)/settings/freeze.txt
	@mkdir -p $(FREEZE_DIR)/$(1)/reports
	@$(PYTHON) eco/freeze_cone.py --reference $(FREEZE_SYNTH_DIR)/wadena_bpu.v --released build/$(1)/final.v \
	    --def build/$(1)/final.def $$(addprefix --lef ,$(FREEZE_LEFS)) $$(addprefix --liberty ,$(FREEZE_LIBERTY)) \
	    --scope $(FREEZE_SCOPE) --patterns $(FREEZE_PATTERNS) --select-cell $(FREEZE_SELECT_CELL) \
	    --and-cell $(FREEZE_AND_CELL) --output $$@ --report $(FREEZE_DIR)/$(1)/reports/cone.txt

# Add the cells to the released database, stitch, place and route them
$(FREEZE_DIR)/$(1)/2_freeze_route.odb: build/$(1)/final.odb $(call stamps,$(FREEZE_DIR)/$(1)/cone.data) \
        $(call stamps,flow/common.tcl eco/freeze_eco.tcl $(SDC_FUNC)) $(STAMPS)/settings/freeze.txt
	@mkdir -p $(FREEZE_DIR)/$(1)/logs
	@echo "stage: freeze ECO for revision $(1)"
	@REV=$(1) BUILD_DIR=$(FREEZE_DIR)/$(1) STAGE_INPUT=build/$(1)/final.odb SDC_FUNC=$(SDC_FUNC) \
	    FREEZE_CONE=$(FREEZE_DIR)/$(1)/cone.data FLOW_SCRIPTS=flow \
	    $(PNR) eco/freeze_eco.tcl > $(FREEZE_DIR)/$(1)/logs/freeze_eco.log 2>&1 && test -s $$@ || \
	    { tail -n 30 $(FREEZE_DIR)/$(1)/logs/freeze_eco.log; echo "stage: freeze ECO for revision $(1) failed"; exit 1; }
	@cat $(FREEZE_DIR)/$(1)/reports/freeze_summary.txt

# Write the final database, DEF and netlist
$(FREEZE_DIR)/$(1)/final.odb $(FREEZE_DIR)/$(1)/final.def $(FREEZE_DIR)/$(1)/final.v &: \
        $(FREEZE_DIR)/$(1)/2_freeze_route.odb $(call stamps,flow/final.tcl)
	@echo "stage: final for revision $(1) with the freeze"
	@REV=$(1) BUILD_DIR=$(FREEZE_DIR)/$(1) STAGE_INPUT=$(FREEZE_DIR)/$(1)/2_freeze_route.odb \
	    $(PNR) flow/final.tcl > $(FREEZE_DIR)/$(1)/logs/final.log 2>&1 && test -s $(FREEZE_DIR)/$(1)/final.def || \
	    { tail -n 30 $(FREEZE_DIR)/$(1)/logs/final.log; exit 1; }
	@grep '^final: ' $(FREEZE_DIR)/$(1)/logs/final.log

# Extract the final wires
$(FREEZE_DIR)/$(1)/final.spef: $(FREEZE_DIR)/$(1)/final.odb $(call stamps,flow/extract.tcl)
	@echo "extract: final.odb for revision $(1) with the freeze"
	@REV=$(1) BUILD_DIR=$(FREEZE_DIR)/$(1) STAGE_INPUT=$(FREEZE_DIR)/$(1)/final.odb SPEF=$$@ \
	    $(PNR) flow/extract.tcl > $(FREEZE_DIR)/$(1)/logs/final_extract.log 2>&1 && test -s $$@ || \
	    { tail -n 30 $(FREEZE_DIR)/$(1)/logs/final_extract.log; exit 1; }

# Merge the cell layouts into the final DEF
$(FREEZE_DIR)/$(1)/final.gds: $(FREEZE_DIR)/$(1)/final.def $(call stamps,flow/gds.py)
	@echo "stage: gds for revision $(1) with the freeze"
	@$(KLAYOUT_PYTHON) flow/gds.py --def $(FREEZE_DIR)/$(1)/final.def --top $(DESIGN_NAME) \
	    --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --output $$@ > $(FREEZE_DIR)/$(1)/logs/gds.log 2>&1 || \
	    { tail -n 30 $(FREEZE_DIR)/$(1)/logs/gds.log; exit 1; }
	@tail -n 1 $(FREEZE_DIR)/$(1)/logs/gds.log

# Time the final layout in each mode at each corner
$(FREEZE_DIR)/$(1)/reports/final_%.txt: $(FREEZE_DIR)/$(1)/final.odb $(FREEZE_DIR)/$(1)/final.spef \
        $(call stamps,flow/report_routed.tcl $(SDC_FUNC) $(SDC_SHIFT))
	@REV=$(1) BUILD_DIR=$(FREEZE_DIR)/$(1) STAGE_INPUT=$(FREEZE_DIR)/$(1)/final.odb SPEF=$(FREEZE_DIR)/$(1)/final.spef \
	    MODE=$$(firstword $$(subst _, ,$$*)) CORNER=$$(lastword $$(subst _, ,$$*)) \
	    SDC_MODE=constraints/wadena_bpu_$$(firstword $$(subst _, ,$$*)).sdc REPORT=$$@ \
	    REPORT_PATHS=$(FREEZE_DIR)/$(1)/reports/final_$$*_paths.txt \
	    $(PNR) flow/report_routed.tcl > $(FREEZE_DIR)/$(1)/logs/final_$$*_report.log 2>&1 && test -s $$@ || \
	    { tail -n 30 $(FREEZE_DIR)/$(1)/logs/final_$$*_report.log; exit 1; }
	@cat $$@

# Report the clock trees at each corner
$(FREEZE_DIR)/$(1)/reports/clock_%.txt: $(FREEZE_DIR)/$(1)/final.odb $(FREEZE_DIR)/$(1)/final.spef \
        $(call stamps,scripts/clock_report.tcl $(SDC_FUNC))
	@REV=$(1) BUILD_DIR=$(FREEZE_DIR)/$(1) STAGE_INPUT=$(FREEZE_DIR)/$(1)/final.odb SPEF=$(FREEZE_DIR)/$(1)/final.spef \
	    SDC_FUNC=$(SDC_FUNC) CORNER=$$* REPORT=$$@ \
	    $(PNR) scripts/clock_report.tcl > $(FREEZE_DIR)/$(1)/logs/clock_$$*.log 2>&1 && test -s $$@ || \
	    { tail -n 30 $(FREEZE_DIR)/$(1)/logs/clock_$$*.log; exit 1; }
	@cat $$@

# List the ten worst setup ends at SS and the five worst hold ends at FF
$(FREEZE_DIR)/$(1)/reports/worst_%.txt: $(FREEZE_DIR)/$(1)/final.odb $(FREEZE_DIR)/$(1)/final.spef \
        $(call stamps,scripts/worst_paths.tcl $(SDC_FUNC))
	@REV=$(1) BUILD_DIR=$(FREEZE_DIR)/$(1) STAGE_INPUT=$(FREEZE_DIR)/$(1)/final.odb SPEF=$(FREEZE_DIR)/$(1)/final.spef \
	    SDC_MODE=$(SDC_FUNC) CORNER=$$* SETUP_COUNT=10 HOLD_COUNT=5 REPORT=$$@ \
	    $(PNR) scripts/worst_paths.tcl > $(FREEZE_DIR)/$(1)/logs/worst_$$*.log 2>&1 && test -s $$@ || \
	    { tail -n 30 $(FREEZE_DIR)/$(1)/logs/worst_$$*.log; exit 1; }
	@cat $$@

freeze-$(1): $(FREEZE_DIR)/$(1)/final.def $(FREEZE_DIR)/$(1)/final.gds \
    $(foreach mode,func shift,$(foreach corner,SS FF,$(FREEZE_DIR)/$(1)/reports/final_$(mode)_$(corner).txt)) \
    $(foreach corner,SS TT FF,$(FREEZE_DIR)/$(1)/reports/clock_$(corner).txt)
freeze-worst-paths-$(1): $(FREEZE_DIR)/$(1)/reports/worst_SS.txt $(FREEZE_DIR)/$(1)/reports/worst_FF.txt
endef

$(foreach rev,$(FREEZE_REVS),$(eval $(call freeze_revision,$(rev))))

.PHONY: freeze freeze-worst-paths $(foreach rev,$(FREEZE_REVS),freeze-$(rev) freeze-worst-paths-$(rev))
freeze: $(foreach rev,$(FREEZE_REVS),freeze-$(rev))
freeze-worst-paths: $(foreach rev,$(FREEZE_REVS),freeze-worst-paths-$(rev))

# Hand-off views of the ECO layouts
# They carry the ECO configurations' names. Each corner's timing model is written in a session
# of its own, as for release 1.0, and the abstract and pin list must equal release 1.0's.
freeze_view_base = $(FREEZE_DIR)/$(1)/views/wadena_bpu_$(1)_freeze
freeze_view_files = $(foreach corner,ss tt ff,$(call freeze_view_base,$(1))_$(corner).lib) \
    $(addprefix $(call freeze_view_base,$(1)),.lef .v _power.v .spef _func.sdc _shift.sdc .gds _pins.csv _scan_chains.txt)

# $(1) revision, $(2) corner, $(3) mode, $(4) whether it writes the abstract, $(5) whether it writes the
# constraints, $(6) the file that must come out of it
define freeze_view_session
	@mkdir -p $(FREEZE_DIR)/$(1)/views $(FREEZE_DIR)/$(1)/logs
	@echo "views: $(3) mode at $(2) for revision $(1) with the freeze"
	@REV=$(1)_freeze BUILD_DIR=$(FREEZE_DIR)/$(1) STAGE_INPUT=$(FREEZE_DIR)/$(1)/final.odb \
	    SPEF=$(FREEZE_DIR)/$(1)/final.spef NETLIST_FINAL=$(FREEZE_DIR)/$(1)/final.v \
	    SDC_MODE=constraints/wadena_bpu_$(3).sdc CORNER=$(2) VIEW_MODE=$(3) VIEWS_DIR=$(FREEZE_DIR)/$(1)/views \
	    VIEWS_ABSTRACT=$(4) VIEW_CONSTRAINTS=$(5) \
	    $(PNR) flow/views.tcl > $(FREEZE_DIR)/$(1)/logs/views_$(3)_$(2).log 2>&1 && test -s $(6) || \
	    { tail -n 30 $(FREEZE_DIR)/$(1)/logs/views_$(3)_$(2).log; echo "views: $(3) mode at $(2) for revision $(1) failed"; exit 1; }
endef

define freeze_views
# Take the outline record of the released layout, which the ECO keeps
$(FREEZE_DIR)/$(1)/floorplan.txt: build/$(1)/final.odb
	@mkdir -p $$(@D)
	@cp build/$(1)/floorplan.txt $$@

$(call freeze_view_base,$(1))_ss.lib $(addprefix $(call freeze_view_base,$(1)),.lef .v _power.v .spef _func.sdc) &: \
        $(FREEZE_DIR)/$(1)/final.odb $(FREEZE_DIR)/$(1)/final.spef $(FREEZE_DIR)/$(1)/floorplan.txt $(call stamps,flow/views.tcl)
	$(call freeze_view_session,$(1),SS,func,1,1,$(call freeze_view_base,$(1))_ss.lib)

$(call freeze_view_base,$(1))_tt.lib: $(FREEZE_DIR)/$(1)/final.odb $(FREEZE_DIR)/$(1)/final.spef $(call stamps,flow/views.tcl)
	$(call freeze_view_session,$(1),TT,func,0,0,$$@)

$(call freeze_view_base,$(1))_ff.lib: $(FREEZE_DIR)/$(1)/final.odb $(FREEZE_DIR)/$(1)/final.spef $(call stamps,flow/views.tcl)
	$(call freeze_view_session,$(1),FF,func,0,0,$$@)

$(call freeze_view_base,$(1))_shift.sdc: $(FREEZE_DIR)/$(1)/final.odb $(FREEZE_DIR)/$(1)/final.spef \
        $(FREEZE_DIR)/$(1)/floorplan.txt $(call stamps,flow/views.tcl $(SDC_SHIFT))
	$(call freeze_view_session,$(1),SS,shift,0,1,$$@)

$(call freeze_view_base,$(1)).gds: $(FREEZE_DIR)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(call freeze_view_base,$(1))_pins.csv: $(FREEZE_DIR)/$(1)/final.def $(call stamps,scripts/pin_list.py)
	@mkdir -p $$(@D)
	@$(PYTHON) scripts/pin_list.py --def $(FREEZE_DIR)/$(1)/final.def --notch-standoff $(FLOOR_NOTCH_PIN_STANDOFF) \
	    --output $$@

$(call freeze_view_base,$(1))_scan_chains.txt: $(FREEZE_DIR)/$(1)/final.v \
        $(call stamps,scripts/scan_description.py tools/scan_chains.py)
	@mkdir -p $$(@D) $(FREEZE_DIR)/$(1)/logs
	@$(PYTHON) scripts/scan_description.py $(FREEZE_DIR)/$(1)/final.v --chains $(SCAN_CHAIN_COUNT) \
	    --port-chain $(SCAN_CHAINS_CORE) --core-clock $(SCAN_CORE_CLOCK) --port-clock $(SCAN_PORT_CLOCK) \
	    --scan-enable scan_en --output $$@ > $(FREEZE_DIR)/$(1)/logs/scan_description.log 2>&1 || \
	    { tail -n 30 $(FREEZE_DIR)/$(1)/logs/scan_description.log; exit 1; }
	@tail -n 1 $(FREEZE_DIR)/$(1)/logs/scan_description.log

.PHONY: freeze-views-$(1)
freeze-views-$(1): $(call freeze_view_files,$(1))
	@empty=0; for file in $$^; do \
	    if test -s $$$$file; then echo "views: $$$$(stat -c %s $$$$file) bytes in $$$$file"; \
	    else echo "views: FAIL $$$$file is missing or empty"; empty=1; fi; \
	done; exit $$$$empty
endef

$(foreach rev,$(FREEZE_REVS),$(eval $(call freeze_views,$(rev))))

.PHONY: freeze-views
freeze-views: $(foreach rev,$(FREEZE_REVS),freeze-views-$(rev))

# Own checks of the ECO layouts
# The pin, floorplan and scan check compares the two ECO revisions, as it compares the released
# ones. The ECO abstracts and pin lists must equal the committed release 1.0 views apart from
# their generator line, and the committed ECO views those just built.
FREEZE_CHECK_SDC_func := *
FREEZE_CHECK_SDC_shift := */SI scan_out*

.PHONY: freeze-check-pins freeze-check-slvt freeze-check-macro-hold freeze-check-routed freeze-check-results
.PHONY: freeze-views-check freeze-views-commit release-digests release-digests-bad freeze-own-checks

freeze-check-pins: $(foreach rev,$(FREEZE_REVS),$(FREEZE_DIR)/$(rev)/final.odb)
	$(OPENROAD) -no_init -python scripts/check_floorplan.py --config flow/config.mk --routed \
	    --revision-a $(FREEZE_DIR)/a/final.def --revision-b $(FREEZE_DIR)/b/final.def

freeze-check-slvt: $(foreach rev,$(FREEZE_REVS),$(FREEZE_DIR)/$(rev)/final.odb)
	$(OPENROAD) -no_init -python scripts/check_slvt.py $(foreach rev,$(FREEZE_REVS),$(FREEZE_DIR)/$(rev)/final.def)

freeze-check-macro-hold: $(foreach rev,$(FREEZE_REVS),$(FREEZE_DIR)/$(rev)/final.odb)
	$(OPENROAD) -no_init -python scripts/check_macro_hold.py $(foreach rev,$(FREEZE_REVS),$(FREEZE_DIR)/$(rev)/final.def)

freeze-check-routed: $(foreach rev,$(FREEZE_REVS),$(FREEZE_DIR)/$(rev)/final.odb)
	$(foreach rev,$(FREEZE_REVS),$(foreach mode,func shift,CHECK_DEF=$(FREEZE_DIR)/$(rev)/final.def \
	    CHECK_SDC=constraints/wadena_bpu_$(mode).sdc CHECK_ENDPOINTS='$(FREEZE_CHECK_SDC_$(mode))' \
	    $(OPENROAD) -no_init scripts/check_routed.tcl &&)) true

freeze-check-results: $(foreach rev,$(FREEZE_REVS),$(foreach mode,func shift,$(foreach corner,SS FF,\
        $(FREEZE_DIR)/$(rev)/reports/final_$(mode)_$(corner).txt)))
	$(foreach rev,$(FREEZE_REVS),$(PYTHON) scripts/check_results.py --name wadena_bpu_$(rev)_freeze \
	    --pending signoff/pending --drc $(FREEZE_DIR)/$(rev)/reports/final_drc.rpt \
	    $(foreach mode,func shift,$(foreach corner,SS FF,--timing $(FREEZE_DIR)/$(rev)/reports/final_$(mode)_$(corner).txt)) &&) true

freeze-views-check: $(foreach rev,$(FREEZE_REVS),$(call freeze_view_files,$(rev)))
	@status=0; for rev in $(FREEZE_REVS); do \
	    base=$(FREEZE_DIR)/$$rev/views/wadena_bpu_$${rev}_freeze; \
	    if cmp -s <(tail -n +2 $$base.lef) <(tail -n +2 $(COMMITTED_VIEWS)/wadena_bpu_$$rev.lef); then \
	        echo "freeze-views: PASS the abstract of revision $$rev equals release 1.0's"; \
	    else echo "freeze-views: FAIL the abstract of revision $$rev differs from release 1.0's"; status=1; fi; \
	    if cmp -s $${base}_pins.csv $(COMMITTED_VIEWS)/wadena_bpu_$${rev}_pins.csv; then \
	        echo "freeze-views: PASS the pin list of revision $$rev equals release 1.0's"; \
	    else echo "freeze-views: FAIL the pin list of revision $$rev differs from release 1.0's"; status=1; fi; \
	    for view in _ss.lib _tt.lib _ff.lib _scan_chains.txt; do \
	        if cmp -s $$base$$view $(COMMITTED_VIEWS)/wadena_bpu_$${rev}_freeze$$view; then \
	            echo "freeze-views: PASS $(COMMITTED_VIEWS)/wadena_bpu_$${rev}_freeze$$view is current"; \
	        else echo "freeze-views: FAIL $(COMMITTED_VIEWS)/wadena_bpu_$${rev}_freeze$$view differs from $$base$$view"; status=1; fi; \
	    done; \
	done; exit $$status

# Leave the committed release 1.1 views to this check in the release 1.0 views check
views_elsewhere = $(foreach rev,$(FREEZE_REVS),$(addprefix wadena_bpu_$(rev)_freeze,_ss.lib _tt.lib _ff.lib _scan_chains.txt))

# Copy the built ECO views that neighbours build against into the committed folder
freeze-views-commit: $(foreach rev,$(FREEZE_REVS),$(call freeze_view_files,$(rev)))
	@for rev in $(FREEZE_REVS); do for view in _ss.lib _tt.lib _ff.lib _scan_chains.txt; do \
	    cp $(FREEZE_DIR)/$$rev/views/wadena_bpu_$${rev}_freeze$$view $(COMMITTED_VIEWS)/ && \
	    echo "freeze-views-commit: $(COMMITTED_VIEWS)/wadena_bpu_$${rev}_freeze$$view"; \
	done; done

# Compare the release 1.0 layouts with the digests of their release record
RELEASE_1_0_RECORD := runs/release_1_0.rst
release-digests: $(foreach rev,$(REVS),$(BUILD)/$(rev)/final.def $(BUILD)/$(rev)/final.gds)
	$(PYTHON) scripts/check_release_digests.py --record $(RELEASE_1_0_RECORD) \
	    $(foreach rev,$(REVS),--file build/$(rev)/final.def=$(BUILD)/$(rev)/final.def \
	    --file build/$(rev)/views/wadena_bpu_$(rev).gds=$(BUILD)/$(rev)/final.gds)

# Compare the ECO layouts with the digests of the release 1.1 record
RELEASE_1_1_RECORD := runs/release_1_1.rst
.PHONY: freeze-release-digests
freeze-release-digests: $(foreach rev,$(FREEZE_REVS),$(FREEZE_DIR)/$(rev)/final.def $(FREEZE_DIR)/$(rev)/final.gds)
	$(PYTHON) scripts/check_release_digests.py --record $(RELEASE_1_1_RECORD) \
	    $(foreach rev,$(FREEZE_REVS),--file $(FREEZE_DIR)/$(rev)/final.def=$(FREEZE_DIR)/$(rev)/final.def \
	    --file $(FREEZE_DIR)/$(rev)/views/wadena_bpu_$(rev)_freeze.gds=$(FREEZE_DIR)/$(rev)/final.gds)

# Show the digest check failing on an ECO layout in place of a released one
release-digests-bad: $(FREEZE_DIR)/a/final.def
	! $(PYTHON) scripts/check_release_digests.py --record $(RELEASE_1_0_RECORD) \
	    --file build/a/final.def=$(FREEZE_DIR)/a/final.def
	@echo "release-digests-bad: the ECO layout differs from the released one, as it must"

# Hold each ECO layout's SS timing model to the port budgets
.PHONY: freeze-timing-model
freeze-timing-model: $(foreach rev,$(FREEZE_REVS),$(call freeze_view_files,$(rev)) \
        $(foreach corner,SS TT FF,$(FREEZE_DIR)/$(rev)/reports/clock_$(corner).txt))
	$(foreach rev,$(FREEZE_REVS),$(PYTHON) scripts/check_timing_model.py \
	    --model $(call freeze_view_base,$(rev))_ss.lib --sdc $(call freeze_view_base,$(rev))_func.sdc \
	    --pins $(call freeze_view_base,$(rev))_pins.csv --clock-reports $(FREEZE_DIR)/$(rev)/reports \
	    --signoff-config signoff/wadena_bpu_$(rev)_freeze.toml &&) true

# Hold each ECO layout's clk tree to the clock targets
.PHONY: freeze-check-clock $(foreach rev,$(FREEZE_REVS),freeze-check-clock-$(rev))
$(foreach rev,$(FREEZE_REVS),freeze-check-clock-$(rev)): freeze-check-clock-%: \
        $(foreach corner,SS TT FF,$(FREEZE_DIR)/%/reports/clock_$(corner).txt)
	$(call clock_check_command,$(FREEZE_DIR)/$*/reports,$*_freeze)

freeze-check-clock: $(foreach rev,$(FREEZE_REVS),freeze-check-clock-$(rev))

freeze-own-checks: freeze-check-pins freeze-check-slvt freeze-check-macro-hold freeze-check-routed \
    freeze-check-results freeze-check-clock freeze-views-check freeze-timing-model

# Sign-off of each ECO layout
.PHONY: $(foreach rev,$(FREEZE_REVS),signoff-freeze-$(rev))
$(foreach rev,$(FREEZE_REVS),signoff-freeze-$(rev)): signoff-freeze-%: freeze-%
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/wadena_bpu_$*_freeze.toml --out build/flow/signoff/$*_freeze

# Large hand-off files of release 1.1 for the release manifest
freeze_release_files = $(FREEZE_SYNTH_DIR)/wadena_bpu.v $(foreach rev,$(FREEZE_REVS),$(call freeze_view_base,$(rev)).gds \
    $(FREEZE_DIR)/$(rev)/final.def $(FREEZE_DIR)/$(rev)/final.odb $(addprefix $(call freeze_view_base,$(rev)),.spef .v \
    _power.v _func.sdc _shift.sdc))
release_files += $(freeze_release_files)
release: $(freeze_release_files)

# Draw the added cells of each ECO layout and the released cells around them
define freeze_picture
$(FREEZE_DIR)/$(1)/wadena_bpu_$(1)_freeze.png: $(FREEZE_DIR)/$(1)/final.def $(call stamps,eco/freeze_picture.tcl)
	@DEF=$(FREEZE_DIR)/$(1)/final.def PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -gui -no_init eco/freeze_picture.tcl > $(FREEZE_DIR)/$(1)/logs/picture.log 2>&1 || \
	    { tail -n 30 $(FREEZE_DIR)/$(1)/logs/picture.log; exit 1; }
	@grep '^freeze-picture: ' $(FREEZE_DIR)/$(1)/logs/picture.log
endef

$(foreach rev,$(FREEZE_REVS),$(eval $(call freeze_picture,$(rev))))

.PHONY: freeze-pictures
freeze-pictures: $(foreach rev,$(FREEZE_REVS),$(FREEZE_DIR)/$(rev)/wadena_bpu_$(rev)_freeze.png)
