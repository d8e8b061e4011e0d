# Wadena-BPU hand-off

# Settings
COMMITTED_VIEWS ?= views
RELEASE ?= $(BUILD)/release
REPEAT_REV ?= a
REPEAT_BUILD ?= build/repeat
HANDOFF_BAD := build/flow/bad_handoff
SCAN_CHAIN_COUNT := $(shell expr $(SCAN_CHAINS_CORE) + $(SCAN_CHAINS_PORT))

# Views that the neighbours build against, as each revision's build writes them
committed_views = $(foreach rev,$(REVS),$(addprefix $(call view_base,$(rev)),_pins.csv .lef _ss.lib _tt.lib _ff.lib \
    _scan_chains.txt))

# Large hand-off files of both revisions and the frozen netlist
# The grade build lists its own, release 1.3's, the same way.
release_files = $(own_release_files)
own_release_files = $(NETLIST) $(foreach rev,$(REVS),$(call view_base,$(rev)).gds $(BUILD)/$(rev)/final.def \
    $(BUILD)/$(rev)/final.odb $(call view_base,$(rev)).spef $(call view_base,$(rev)).v \
    $(call view_base,$(rev))_power.v $(call view_base,$(rev))_func.sdc $(call view_base,$(rev))_shift.sdc)

.PHONY: views-commit views-check pin-order release repeat-check timing-model timing-model-bad handoff-bad
.PHONY: $(foreach rev,$(REVS),timing-model-$(rev))

# Describe the scan chains of a final netlist
define scan_description
$(call view_base,$(1))_scan_chains.txt: $(BUILD)/$(1)/final.v $(call stamps,scripts/scan_description.py tools/scan_chains.py)
	@mkdir -p $(BUILD)/$(1)/views $(BUILD)/$(1)/logs
	@$(PYTHON) scripts/scan_description.py $(BUILD)/$(1)/final.v --chains $(SCAN_CHAIN_COUNT) \
	    --port-chain $(SCAN_CHAINS_CORE) --core-clock $(SCAN_CORE_CLOCK) --port-clock $(SCAN_PORT_CLOCK) \
	    --scan-enable scan_en --output $$@ > $(BUILD)/$(1)/logs/scan_description.log 2>&1 || \
	    { tail -n 30 $(BUILD)/$(1)/logs/scan_description.log; exit 1; }
	@tail -n 1 $(BUILD)/$(1)/logs/scan_description.log
endef

$(foreach rev,$(REVS),$(eval $(call scan_description,$(rev))))

# Copy the built views into the committed folder
views-commit: $(committed_views)
	@mkdir -p $(COMMITTED_VIEWS)
	@for file in $(committed_views); do \
	    cp $$file $(COMMITTED_VIEWS)/ && echo "views-commit: $(COMMITTED_VIEWS)/$$(basename $$file) from $$file"; \
	done

# Compare the committed views and the pin order document with the ones the build makes
views-check: $(committed_views) $(RELEASE)/pin_order.rst
	$(PYTHON) scripts/check_views.py --committed $(COMMITTED_VIEWS) --document doc/pin_order.rst \
	    --built-document $(RELEASE)/pin_order.rst $(addprefix --elsewhere ,$(views_elsewhere)) $(committed_views)

# Compare the pins of the final layouts
# The floorplan check also holds the outline and utilization, which the pin order does not
# depend on, so its exit status is left to the pin order script, which reads the pin items.
$(RELEASE)/pin_comparison.txt: $(foreach rev,$(REVS),$(BUILD)/$(rev)/final.def) \
        $(call stamps,scripts/check_floorplan.py scripts/utilization.py)
	@mkdir -p $(@D)
	@echo "pin-order: comparing the pins of the final layouts"
	@$(OPENROAD) -no_init -python scripts/check_floorplan.py --config flow/config.mk --routed \
	    --revision-a $(BUILD)/a/final.def --revision-b $(BUILD)/b/final.def > $@.new 2>&1; \
	    mv $@.new $@
	@echo "pin-order: $$(grep -c '^check: PASS' $@) items passed in $@"

# Write the pin order document
$(RELEASE)/pin_order.rst: $(foreach rev,$(REVS),$(call view_base,$(rev))_pins.csv $(call view_base,$(rev)).lef) \
        $(RELEASE)/pin_comparison.txt $(call stamps,scripts/pin_order.py)
	@$(PYTHON) scripts/pin_order.py --pins-a $(call view_base,a)_pins.csv --pins-b $(call view_base,b)_pins.csv \
	    --abstract-a $(call view_base,a).lef --abstract-b $(call view_base,b).lef \
	    --comparison $(RELEASE)/pin_comparison.txt --output $@

pin-order: $(RELEASE)/pin_order.rst
	cp $< doc/pin_order.rst

# Write the release manifest
release: $(release_files)
	$(PYTHON) scripts/release_manifest.py --output $(RELEASE)/MANIFEST.txt $(release_files)

# Rebuild one revision in a second folder and compare its final DEF and GDS with the first
# The rebuild takes the same settings and thread count as the first build, so that it can
# repeat it exactly.
repeat-check: $(BUILD)/$(REPEAT_REV)/final.def $(BUILD)/$(REPEAT_REV)/final.gds
	$(MAKE) --no-print-directory BUILD=$(REPEAT_BUILD) STAMPS=$(REPEAT_BUILD)/stamps \
	    $(REPEAT_BUILD)/$(REPEAT_REV)/final.def $(REPEAT_BUILD)/$(REPEAT_REV)/final.gds
	$(PYTHON) scripts/compare_builds.py --first $(BUILD)/$(REPEAT_REV) --second $(REPEAT_BUILD)/$(REPEAT_REV) \
	    final.def final.gds

# Hold a revision's slow timing model to the port budgets
define timing_model
timing-model-$(1): $(call view_base,$(1))_ss.lib $(call view_base,$(1))_func.sdc $(call view_base,$(1))_pins.csv \
        $(foreach corner,SS TT FF,$(BUILD)/$(1)/reports/clock_$(corner).txt)
	$(PYTHON) scripts/check_timing_model.py --model $(call view_base,$(1))_ss.lib \
	    --sdc $(call view_base,$(1))_func.sdc --pins $(call view_base,$(1))_pins.csv \
	    --clock-reports $(BUILD)/$(1)/reports --signoff-config signoff/wadena_bpu_$(1)$(NAME_SUFFIX).toml
endef

$(foreach rev,$(REVS),$(eval $(call timing_model,$(rev))))

timing-model: $(foreach rev,$(REVS),timing-model-$(rev))

# Show the timing model check failing on a slowed arc and a removed arc of revision A
timing-model-bad: $(call view_base,a)_ss.lib $(call view_base,a)_func.sdc $(call view_base,a)_pins.csv \
        $(foreach corner,SS TT FF,$(BUILD)/a/reports/clock_$(corner).txt)
	$(PYTHON) tests/cases/bad_timing_model.py --model $(call view_base,a)_ss.lib --sdc $(call view_base,a)_func.sdc \
	    --pins $(call view_base,a)_pins.csv --clock-reports $(BUILD)/a/reports \
	    --signoff-config signoff/wadena_bpu_a.toml --out $(HANDOFF_BAD)/timing_model

# Show the other hand-off checks failing on broken inputs
handoff-bad: $(committed_views) $(RELEASE)/pin_order.rst $(RELEASE)/pin_comparison.txt $(NETLIST) \
        $(foreach rev,$(REVS),$(BUILD)/$(rev)/final.def $(BUILD)/$(rev)/final.v)
	$(PYTHON) tests/cases/bad_handoff.py --build $(BUILD) --netlist $(NETLIST) --committed $(COMMITTED_VIEWS) \
	    --comparison $(RELEASE)/pin_comparison.txt --document $(RELEASE)/pin_order.rst --out $(HANDOFF_BAD) \
	    --scan-options "--chains $(SCAN_CHAIN_COUNT) --port-chain $(SCAN_CHAINS_CORE) \
	    --core-clock $(SCAN_CORE_CLOCK) --port-clock $(SCAN_PORT_CLOCK) --scan-enable scan_en"
