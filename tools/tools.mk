# Wadena-BPU tools

# Commands
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PYTHON ?= python3
GATESYN := gatesyn
PNR = laypnr -threads $(PNR_THREADS) -no_splash -exit
SIM := poppy
EQCHECK = eqcheck
SIGNOFF := signoff
OPENROAD := openroad -no_splash -exit

# Pinned thread counts
PNR_THREADS ?= 8
EQCHECK_THREADS := 4

# Synthesis inputs
SYNTH_DIR := build/synth
design_list = $(shell $(PYTHON) -c 'import json; value = json.load(open("design.json")).get("$(1)") or []; print(" ".join(f"{k}={v}" for k, v in value.items()) if isinstance(value, dict) else " ".join(value))' 2>/dev/null)
SYNTH_RTL := $(call design_list,files)
SYNTH_INC := $(call design_list,inc)
SYNTH_DEFINES := $(call design_list,defines)
SYNTH_INPUTS := design.json $(SYNTH_RTL) $(wildcard $(addsuffix /*,$(SYNTH_INC))) constraints/wadena_bpu_func.sdc tools/synth.tcl tools/tools.mk

.PHONY: synth synth-inputs
synth: $(SYNTH_DIR)/wadena_bpu.v

# Rewrite the digest only when the content of an input or the tool changes, so that a fresh checkout does not synthesize again.
$(SYNTH_DIR)/inputs.sha256: synth-inputs
	@mkdir -p $(@D)
	@{ $(GATESYN) --version; sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth: inputs changed"; fi

$(SYNTH_DIR)/wadena_bpu.v: $(SYNTH_DIR)/inputs.sha256
	@rm -rf $@ $(SYNTH_DIR)/stages
	@echo "synth: gatesyn on $(words $(SYNTH_RTL)) RTL files, log in $(SYNTH_DIR)/synth.log"
	@SYNTH_FILES="$(SYNTH_RTL)" SYNTH_INCLUDE="$(SYNTH_INC)" SYNTH_DEFINES="$(SYNTH_DEFINES)" \
	    $(GATESYN) tools/synth.tcl $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/summary.txt
	@grep '^Path from' $(SYNTH_DIR)/estimate.txt
