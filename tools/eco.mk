# Wadena-BPU release 1.1 synthesis

# The patched copy is synthesized by the released script with the 1.0 settings. Its netlist is the
# reference of the ECO, whose registers keep the names of the released netlist.
FREEZE_SYNTH_DIR := build/freeze/synth
freeze_design_list = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(FREEZE_SRC)/design.json")).get("$(1)") or []))' 2>/dev/null)

.PHONY: freeze-synth freeze-synth-inputs
freeze-synth: $(FREEZE_SYNTH_DIR)/wadena_bpu.v

# Rewrite the digest only when an input's content or the tool changes
$(FREEZE_SYNTH_DIR)/inputs.sha256: freeze-synth-inputs $(FREEZE_SRC)/design.json
	@mkdir -p $(@D)
	@{ $(GATESYN) --version; cd $(FREEZE_SRC) && sha256sum design.json $(patsubst $(FREEZE_SRC)/%,%,$(call freeze_design_list,files)); \
	    cd $(CURDIR) && sha256sum constraints/wadena_bpu_func.sdc tools/synth.tcl tools/eco.mk; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "freeze-synth: inputs changed"; fi

$(FREEZE_SYNTH_DIR)/wadena_bpu.v: $(FREEZE_SYNTH_DIR)/inputs.sha256
	@rm -rf $@ $(FREEZE_SYNTH_DIR)/stages
	@echo "freeze-synth: gatesyn on the patched copy, log in $(FREEZE_SYNTH_DIR)/synth.log"
	@SYNTH_FILES="$(call freeze_design_list,files)" SYNTH_INCLUDE="" SYNTH_DEFINES="" \
	    $(GATESYN) tools/synth.tcl $(FREEZE_SYNTH_DIR) > $(FREEZE_SYNTH_DIR)/synth.log 2>&1 || \
	    { tail -n 30 $(FREEZE_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(FREEZE_SYNTH_DIR)/summary.txt

# Netlist checks of the ECO layouts
# Each ECO netlist is proved equal to the patched RTL, shifted through every chain, and run
# through the patched bench's short runs. The four-state run takes the patched RTL and its netlist.
FREEZE_DESIGN := $(FREEZE_SRC)/design.json
FREEZE_RTL = $(call freeze_design_list,files)
FREEZE_GATESIM_RUNS := $(GATESIM_ROUTED_RUNS) test=count_freeze,

.PHONY: freeze-checks freeze-equiv freeze-scan-shift freeze-four-state freeze-gatesim
.NOTPARALLEL: freeze-checks freeze-equiv freeze-scan-shift freeze-gatesim

freeze-checks: freeze-equiv freeze-four-state freeze-scan-shift

# Equivalence of one ECO netlist and the patched RTL
# The hints come from the patched copy's synthesis. With the release 1.0 hints the checker found
# no relation between the registers in 714 s and gave no answer.
define freeze_checks
.PHONY: freeze-equiv-$(1) freeze-gatesim-$(1)
freeze-equiv-$(1): $(CHECKS)/netlist/freeze/$(1)/final.v $(FREEZE_DESIGN) $(FREEZE_SYNTH_DIR)/wadena_bpu.v
	$(PYTHON) tools/equiv.py --design $(FREEZE_DESIGN) --netlist $(CHECKS)/netlist/freeze/$(1)/final.v \
	    --hints $(FREEZE_SYNTH_DIR)/stages --work $(CHECKS)/equiv/freeze_$(1) --threads $(CHECK_THREADS) --budget $(EQUIV_BUDGET_S) \
	    --gatesyn $(GATESYN) --eqcheck $(EQCHECK)

$(eval $(call scan_rule,freeze_$(1),$(CHECKS)/netlist/freeze/$(1)/final.v))

freeze-gatesim-$(1): $(CELL_MODELS) $(CHECKS)/netlist/freeze/$(1)/final.v $(FREEZE_DESIGN)
	$(PYTHON) tools/gatesim.py --design $(FREEZE_DESIGN) --netlist $(CHECKS)/netlist/freeze/$(1)/final.v \
	    --cells $(CELL_MODELS) --models $(MACRO_MODELS) --out $(CHECKS)/gatesim/freeze_$(1) --jobs $(CHECK_THREADS) \
	    --simulator $(SIM) --starts $(GATESIM_ROUTED_STARTS) --only $(FREEZE_GATESIM_RUNS)
endef

$(foreach rev,$(FREEZE_REVS),$(eval $(call freeze_checks,$(rev))))

freeze-equiv: $(foreach rev,$(FREEZE_REVS),freeze-equiv-$(rev))
freeze-scan-shift: $(foreach rev,$(FREEZE_REVS),scan-shift-freeze_$(rev))
freeze-gatesim: $(foreach rev,$(FREEZE_REVS),freeze-gatesim-$(rev))

# Four-state check of the patched RTL, its netlist and both ECO netlists from unknown state
.NOTPARALLEL: freeze-four-state

freeze-four-state: $(CELL_MODELS) $(FREEZE_SYNTH_DIR)/wadena_bpu.v \
    $(foreach rev,$(FREEZE_REVS),$(CHECKS)/netlist/freeze/$(rev)/final.v)
	@$(call four_state_runs,freeze_rtl,$(FREEZE_RTL) $(MACRO_MODELS),$(FOUR_STATE_SEEDS))
	@$(call four_state_runs,freeze_synth,$(FREEZE_SYNTH_DIR)/wadena_bpu.v $(FOUR_STATE_NETLIST_MODELS),$(FOUR_STATE_SEEDS))
	@$(foreach rev,$(FREEZE_REVS),$(call four_state_runs,freeze_$(rev)_final,$(CHECKS)/netlist/freeze/$(rev)/final.v \
	    $(FOUR_STATE_NETLIST_MODELS),$(FOUR_STATE_LAYOUT_SEEDS));)
