# Wadena-BPU 1.25 GHz grade synthesis and netlist checks

# The grade's netlist comes from the patched copy of release 1.1 and the released synthesis
# script, run inside the copy. The script reads constraints/wadena_bpu_func.sdc relative to its
# working folder, and the copy holds the grade's functional SDC under that name, so the netlist
# is synthesized at 800 ps.
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
grade_design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(name.replace("$(GRADE_SRC)/", "") for name in json.load(open("$(GRADE_SRC)/design.json"))["files"]))' 2>/dev/null)

.PHONY: grade-synth grade-synth-inputs

grade-synth: $(GRADE_SYNTH_DIR)/wadena_bpu.v

# Rewrite the digest only when an input's content or the tool changes
$(GRADE_SYNTH_DIR)/inputs.sha256: grade-synth-inputs $(GRADE_SRC)/design.json
	@mkdir -p $(@D)
	@new=$@.$$$$; \
	{ $(GATESYN) --version; cd $(GRADE_SRC) && sha256sum design.json constraints/wadena_bpu_func.sdc \
	    $(grade_design_files); cd $(CURDIR) && sha256sum tools/synth.tcl tools/grade.mk; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "grade-synth: inputs changed"; fi

$(GRADE_SYNTH_DIR)/wadena_bpu.v: $(GRADE_SYNTH_DIR)/inputs.sha256
	@rm -rf $@ $(GRADE_SYNTH_DIR)/stages
	@echo "grade-synth: gatesyn on the patched copy at 800 ps, log in $(GRADE_SYNTH_DIR)/synth.log"
	@cd $(GRADE_SRC) && SYNTH_FILES="$(grade_design_files)" SYNTH_INCLUDE="" SYNTH_DEFINES="" \
	    $(GATESYN) $(CURDIR)/tools/synth.tcl $(CURDIR)/$(GRADE_SYNTH_DIR) > $(CURDIR)/$(GRADE_SYNTH_DIR)/synth.log 2>&1 || \
	    { tail -n 30 $(CURDIR)/$(GRADE_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(GRADE_SYNTH_DIR)/summary.txt

# Netlist checks of the grade layouts
# Each final netlist is proved equal to the patched RTL with the grade synthesis' hints, shifted
# through every chain, and run through the patched bench's short runs. The four-state run takes
# the patched RTL and the grade's netlist.
GRADE_DESIGN := $(GRADE_SRC)/design.json
GRADE_RTL = $(call grade_rtl_files)
grade_rtl_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: grade-checks grade-netlists grade-equiv grade-scan-shift grade-four-state grade-gatesim
.NOTPARALLEL: grade-checks grade-equiv grade-scan-shift grade-gatesim

# Write both final netlists and the cell models first where the checks run side by side
grade-netlists: $(CELL_MODELS) $(foreach rev,$(GRADE_REVS),$(CHECKS)/netlist/grade/$(rev)/final.v)

grade-checks: grade-equiv grade-four-state grade-scan-shift

define grade_checks
.PHONY: grade-equiv-$(1) grade-gatesim-$(1)
grade-equiv-$(1): $(CHECKS)/netlist/grade/$(1)/final.v $(GRADE_DESIGN) $(GRADE_SYNTH_DIR)/wadena_bpu.v
	$(PYTHON) tools/equiv.py --design $(GRADE_DESIGN) --netlist $(CHECKS)/netlist/grade/$(1)/final.v \
	    --hints $(GRADE_SYNTH_DIR)/stages --work $(CHECKS)/equiv/grade_$(1) --threads $(CHECK_THREADS) --budget $(EQUIV_BUDGET_S) \
	    --gatesyn $(GATESYN) --eqcheck $(EQCHECK)

$(eval $(call scan_rule,grade_$(1),$(CHECKS)/netlist/grade/$(1)/final.v))

grade-gatesim-$(1): $(CELL_MODELS) $(CHECKS)/netlist/grade/$(1)/final.v $(GRADE_DESIGN)
	$(PYTHON) tools/gatesim.py --design $(GRADE_DESIGN) --netlist $(CHECKS)/netlist/grade/$(1)/final.v \
	    --cells $(CELL_MODELS) --models $(MACRO_MODELS) --out $(CHECKS)/gatesim/grade_$(1) --jobs $(CHECK_THREADS) \
	    --simulator $(SIM) --starts $(GATESIM_ROUTED_STARTS) --only $(FREEZE_GATESIM_RUNS)
endef

$(foreach rev,$(GRADE_REVS),$(eval $(call grade_checks,$(rev))))

grade-equiv: $(foreach rev,$(GRADE_REVS),grade-equiv-$(rev))
grade-scan-shift: $(foreach rev,$(GRADE_REVS),scan-shift-grade_$(rev))
grade-gatesim: $(foreach rev,$(GRADE_REVS),grade-gatesim-$(rev))

# Four-state check of the patched RTL, the grade's netlist and both grade layout netlists from unknown state
# The runs take the grade's core clock from its design description.
grade_core_period_ps = $(shell $(PYTHON) -c 'import json; print(next(round(clock["period_ns"] * 1000) for clock in json.load(open("$(GRADE_DESIGN)"))["clocks"] if clock["port"] == "clk"))' 2>/dev/null)

.NOTPARALLEL: grade-four-state

grade-four-state: $(CELL_MODELS) $(GRADE_SYNTH_DIR)/wadena_bpu.v \
    $(foreach rev,$(GRADE_REVS),$(CHECKS)/netlist/grade/$(rev)/final.v)
	@test -n "$(grade_core_period_ps)" || { echo "grade-four-state: no clk period in $(GRADE_DESIGN)"; exit 1; }
	@$(call four_state_runs,grade_rtl,$(GRADE_RTL) $(MACRO_MODELS),$(FOUR_STATE_SEEDS),+core_period_ps=$(grade_core_period_ps))
	@$(call four_state_runs,grade_synth,$(GRADE_SYNTH_DIR)/wadena_bpu.v $(FOUR_STATE_NETLIST_MODELS),$(FOUR_STATE_SEEDS),\
	    +core_period_ps=$(grade_core_period_ps))
	@$(foreach rev,$(GRADE_REVS),$(call four_state_runs,grade_$(rev)_final,$(CHECKS)/netlist/grade/$(rev)/final.v \
	    $(FOUR_STATE_NETLIST_MODELS),$(FOUR_STATE_LAYOUT_SEEDS),+core_period_ps=$(grade_core_period_ps));)
