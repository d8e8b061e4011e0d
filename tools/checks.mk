# Wadena-BPU netlist checks

# Settings
CHECKS := build/checks
CHECK_THREADS := 4
CHECK_REVS := a b
CHECK_PNR = laypnr -threads $(CHECK_THREADS) -no_splash -exit
CHECK_RTL = $(call design_list,files)
SIMULATE = SIM=$(SIM) bash tools/simulate.sh
MACRO_MODELS := rtl/models/fakeregfile_128x64.sv rtl/models/fakeram7_64x256.sv
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
EQUIV_BUDGET_S ?= 3600
FOUR_STATE_SEEDS ?= 1 2 3
SCAN_SEED ?= 1

# Layout stage whose netlist the checks take
# The routed database is taken once both revisions have one. Set CHECK_STAGE to take another.
CHECK_STAGE ?= $(if $(wildcard build/a/final.odb),$(if $(wildcard build/b/final.odb),final,5_place),5_place)
check_netlist = $(CHECKS)/netlist/$(1)/$(CHECK_STAGE).v

.PHONY: checks checks-bad equiv equiv-synth equiv-bad four-state four-state-layouts four-state-bad scan-shift scan-shift-bad
.PHONY: gatesim gatesim-bad
.PHONY: $(foreach rev,$(CHECK_REVS),equiv-$(rev) scan-shift-$(rev))

# Run the checks one after another, so that they stay within their thread count
.NOTPARALLEL: checks checks-bad equiv scan-shift

checks: equiv four-state four-state-layouts scan-shift
checks-bad: equiv-bad four-state-bad scan-shift-bad gatesim-bad

# Write a layout's netlist
$(CHECKS)/netlist/%.v: build/%.odb tools/write_netlist.tcl
	@mkdir -p $(@D)
	@LAYOUT=$< NETLIST=$@ $(CHECK_PNR) tools/write_netlist.tcl > $(@:.v=.log) 2>&1 || \
	    { tail -n 20 $(@:.v=.log); rm -f $@; exit 1; }
	@tail -n 1 $(@:.v=.log)

# Give the kit's cell models every threshold
# The kit ships models of its RVT cells alone. The LVT and SLVT cells have the same function,
# so each model is copied under their names.
$(CELL_MODELS): $(wildcard $(KIT_CELL_MODELS)/asap7sc7p5t_*.v)
	@mkdir -p $(@D)
	@for flavor in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $(KIT_CELL_MODELS)/asap7sc7p5t_*.v; \
	done > $@
	@echo "cells: $$(grep -c '^module' $@) cell models in $@"

# Equivalence of a netlist and the RTL
# $(1) name, $(2) netlist
define equiv_rule
equiv-$(1): $(2)
	$(PYTHON) tools/equiv.py --netlist $(2) --work $(CHECKS)/equiv/$(1) --threads $(CHECK_THREADS) \
	    --budget $(EQUIV_BUDGET_S) --gatesyn $(GATESYN) --eqcheck $(EQCHECK)
endef

$(eval $(call equiv_rule,synth,$(SYNTH_DIR)/wadena_bpu.v))
$(foreach rev,$(CHECK_REVS),$(eval $(call equiv_rule,$(rev),$(call check_netlist,$(rev)))))

equiv: equiv-synth $(foreach rev,$(CHECK_REVS),equiv-$(rev))

# Show that equivalence fails on a netlist with two inputs swapped
equiv-bad: $(SYNTH_DIR)/wadena_bpu.v
	@mkdir -p $(CHECKS)/bad
	$(PYTHON) tests/cases/bad_netlist.py $< $(CHECKS)/bad/swap_inputs.v --fault swap-inputs
	-$(PYTHON) tools/equiv.py --netlist $(CHECKS)/bad/swap_inputs.v --work $(CHECKS)/bad/equiv \
	    --threads $(CHECK_THREADS) --budget 1200 --gatesyn $(GATESYN) --eqcheck $(EQCHECK)
	@grep -qx 'exit 1' $(CHECKS)/bad/equiv/result.txt || \
	    { echo "equiv-bad: the check did not find the swapped inputs"; exit 1; }
	@echo "equiv-bad: not equivalent, as it must be"

# Four-state runs of one design, one for each seed
# $(1) log name, $(2) design files and models, $(3) seeds, $(4) more plusargs
four_state_runs = for seed in $(3); do \
	    $(SIMULATE) $(CHECKS)/four_state/$(1)_$$seed.log 'FOUR-STATE PASS' $(2) -v $(CELL_MODELS) -nospecify \
	        tools/four_state_tb.sv --top four_state_tb --threads $(CHECK_THREADS) --seed $$seed +seed=$$seed $(4) \
	        || exit 1; \
	done
FOUR_STATE_NETLIST_MODELS := $(addprefix -v ,$(MACRO_MODELS))

# Layout netlists run on every seed too, because a run takes about a second
FOUR_STATE_LAYOUT_SEEDS ?= $(FOUR_STATE_SEEDS)

.NOTPARALLEL: four-state-layouts four-state-bad

# Four-state check of the RTL and the synthesized netlist from unknown state
# Keep the layout netlists out of this target. The sign-off fault of the clear row runs it in a copy of
# the project, which holds a large built file only where sign-off reads it or the fault names it. That
# fault names the synthesized netlist and the cell models alone, so the layout netlists, and perhaps
# the layouts, would be made again there.
four-state: $(CELL_MODELS) $(SYNTH_DIR)/wadena_bpu.v
	@$(call four_state_runs,rtl,$(CHECK_RTL) $(MACRO_MODELS),$(FOUR_STATE_SEEDS))
	@$(call four_state_runs,synth,$(SYNTH_DIR)/wadena_bpu.v $(FOUR_STATE_NETLIST_MODELS),$(FOUR_STATE_SEEDS))

# Four-state check of both layout netlists from unknown state
four-state-layouts: $(CELL_MODELS) $(foreach rev,$(CHECK_REVS),$(call check_netlist,$(rev)))
	@$(foreach rev,$(CHECK_REVS),$(call four_state_runs,$(rev)_$(CHECK_STAGE),$(call check_netlist,$(rev)) \
	    $(FOUR_STATE_NETLIST_MODELS),$(FOUR_STATE_LAYOUT_SEEDS));)

# Show that the four-state check fails on its bad inputs
# Two RTL copies each lose one line: the reset of the clear flag, which leaves the control outputs
# unknown, and the load of the token's sequence number, which leaves the response unknown. The
# start that releases rst_n before the port reset has acted must fail on the RTL by its REQUESTS
# count and on the synthesized netlist by its unknown REQUESTS read.
four-state-bad: $(CELL_MODELS) $(SYNTH_DIR)/wadena_bpu.v
	$(PYTHON) tests/cases/bad_rtl.py $(CHECKS)/bad/clear_busy_unreset --fault clear-busy-unreset
	@$(SIMULATE) $(CHECKS)/bad/clear_busy_unreset/four_state.log 'FOUR-STATE FAIL' \
	    -f $(CHECKS)/bad/clear_busy_unreset/rtl.f $(MACRO_MODELS) -v $(CELL_MODELS) -nospecify \
	    tools/four_state_tb.sv --top four_state_tb --threads $(CHECK_THREADS) --seed 1 +seed=1
	@echo "four-state-bad: unknown control outputs found, as they must be"
	$(PYTHON) tests/cases/bad_rtl.py $(CHECKS)/bad/token_sequence_unloaded --fault token-sequence-unloaded
	@$(SIMULATE) $(CHECKS)/bad/token_sequence_unloaded/four_state.log 'FOUR-STATE FAIL' \
	    -f $(CHECKS)/bad/token_sequence_unloaded/rtl.f $(MACRO_MODELS) -v $(CELL_MODELS) -nospecify \
	    tools/four_state_tb.sv --top four_state_tb --threads $(CHECK_THREADS) --seed 1 +seed=1
	@grep -q 'unknown bits in response' $(CHECKS)/bad/token_sequence_unloaded/four_state.log || \
	    { echo "four-state-bad: the unloaded token field was not found"; exit 1; }
	@echo "four-state-bad: unknown response bits found, as they must be"
	@$(SIMULATE) $(CHECKS)/bad/out_of_order/rtl.log 'FOUR-STATE FAIL' $(CHECK_RTL) $(MACRO_MODELS) \
	    -v $(CELL_MODELS) -nospecify tools/four_state_tb.sv --top four_state_tb --threads $(CHECK_THREADS) \
	    --seed 1 +seed=1 +out_of_order_start
	@grep -q 'REQUESTS reads 0x' $(CHECKS)/bad/out_of_order/rtl.log || \
	    { echo "four-state-bad: the RTL's out-of-order start did not miscount REQUESTS"; exit 1; }
	@echo "four-state-bad: the RTL miscounts REQUESTS after the out-of-order start, as it must"
	@$(SIMULATE) $(CHECKS)/bad/out_of_order/synth.log 'FOUR-STATE FAIL' $(SYNTH_DIR)/wadena_bpu.v \
	    $(FOUR_STATE_NETLIST_MODELS) -v $(CELL_MODELS) -nospecify tools/four_state_tb.sv --top four_state_tb \
	    --threads $(CHECK_THREADS) --seed 1 +seed=1 +out_of_order_start
	@grep -q 'unknown bits in the data of the access to 0x08' $(CHECKS)/bad/out_of_order/synth.log || \
	    { echo "four-state-bad: the netlist's out-of-order start did not read REQUESTS as unknown"; exit 1; }
	@echo "four-state-bad: the netlist reads REQUESTS as unknown after the out-of-order start, as it must"

# Trace the chains of a netlist and shift through them
# $(1) name, $(2) netlist
define scan_rule
scan-shift-$(1): $(CELL_MODELS) $(2)
	@mkdir -p $(CHECKS)/scan/$(1)
	$(PYTHON) tools/scan_chains.py $(2) --include $(CHECKS)/scan/$(1)/chains.svh \
	    --report $(CHECKS)/scan/$(1)/chains.txt
	@$(SIMULATE) $(CHECKS)/scan/$(1)/shift.log 'SCAN-SHIFT PASS' $(2) -v $(CELL_MODELS) \
	    $(addprefix -v ,$(MACRO_MODELS)) -nospecify +incdir+$(CHECKS)/scan/$(1) tools/scan_shift_tb.sv \
	    --top scan_shift_tb --threads $(CHECK_THREADS) --seed $(SCAN_SEED) +seed=$(SCAN_SEED)
endef

$(foreach rev,$(CHECK_REVS),$(eval $(call scan_rule,$(rev),$(call check_netlist,$(rev)))))

scan-shift: $(foreach rev,$(CHECK_REVS),scan-shift-$(rev))

# Show that the scan check fails on two broken netlists of revision A
# The first has two scan outputs exchanged, which the trace finds. The second has a clock
# gate whose test enable is tied low, which only the simulation finds.
scan-shift-bad: $(CELL_MODELS) $(call check_netlist,a)
	@mkdir -p $(CHECKS)/bad/scan_swapped $(CHECKS)/bad/scan_gate
	$(PYTHON) tests/cases/bad_netlist.py $(call check_netlist,a) $(CHECKS)/bad/scan_swapped/netlist.v \
	    --fault scan-outputs-swapped
	! $(PYTHON) tools/scan_chains.py $(CHECKS)/bad/scan_swapped/netlist.v \
	    --include $(CHECKS)/bad/scan_swapped/chains.svh --report $(CHECKS)/bad/scan_swapped/chains.txt \
	    > $(CHECKS)/bad/scan_swapped/trace.log 2>&1
	@grep 'FAULT' $(CHECKS)/bad/scan_swapped/trace.log
	$(PYTHON) tests/cases/bad_netlist.py $(call check_netlist,a) $(CHECKS)/bad/scan_gate/netlist.v \
	    --fault gate-test-enable-low
	$(PYTHON) tools/scan_chains.py $(CHECKS)/bad/scan_gate/netlist.v --include $(CHECKS)/bad/scan_gate/chains.svh \
	    --report $(CHECKS)/bad/scan_gate/chains.txt > $(CHECKS)/bad/scan_gate/trace.log
	@$(SIMULATE) $(CHECKS)/bad/scan_gate/shift.log 'SCAN-SHIFT FAIL' $(CHECKS)/bad/scan_gate/netlist.v \
	    -v $(CELL_MODELS) $(addprefix -v ,$(MACRO_MODELS)) -nospecify +incdir+$(CHECKS)/bad/scan_gate \
	    tools/scan_shift_tb.sv --top scan_shift_tb --threads $(CHECK_THREADS) --seed 1 +seed=1
	@echo "scan-shift-bad: both broken netlists fail, as they must"

# Run the testbench on the synthesized netlist from three random starts and from all ones
gatesim: $(CELL_MODELS) $(SYNTH_DIR)/wadena_bpu.v
	$(PYTHON) tools/gatesim.py --netlist $(SYNTH_DIR)/wadena_bpu.v --cells $(CELL_MODELS) --models $(MACRO_MODELS) \
	    --out $(CHECKS)/gatesim --jobs $(CHECK_THREADS) --simulator $(SIM)

# Run the testbench's short runs on each routed netlist from a random start and from all ones
# The runs are those that take two minutes or less on the synthesized netlist, because the routed
# netlist runs about half as fast. Set GATESIM_LAYOUTS to a folder under build/ that holds a copy of
# both revisions' final layouts to run them instead.
GATESIM_LAYOUTS ?= build
GATESIM_ROUTED_STARTS := random:1 1
GATESIM_ROUTED_RUNS := test=workload, test=core_reset, test=port_reset, test=both_resets, test=directed,
routed_name = $(patsubst build/%,%,$(GATESIM_LAYOUTS)/$(1))

define gatesim_routed_rule
gatesim-$(1): $(CELL_MODELS) $(CHECKS)/netlist/$(call routed_name,$(1))/final.v
	$(PYTHON) tools/gatesim.py --netlist $(CHECKS)/netlist/$(call routed_name,$(1))/final.v --cells $(CELL_MODELS) \
	    --models $(MACRO_MODELS) --out $(CHECKS)/gatesim/$(call routed_name,$(1)) --jobs $(CHECK_THREADS) \
	    --simulator $(SIM) --starts $(GATESIM_ROUTED_STARTS) --only $(GATESIM_ROUTED_RUNS)
endef

$(foreach rev,$(CHECK_REVS),$(eval $(call gatesim_routed_rule,$(rev))))

.PHONY: gatesim-routed $(foreach rev,$(CHECK_REVS),gatesim-$(rev))
.NOTPARALLEL: gatesim-routed

gatesim-routed: $(foreach rev,$(CHECK_REVS),gatesim-$(rev))

# Show that the testbench fails on the netlist with two inputs swapped, in its shortest run
gatesim-bad: $(CELL_MODELS) $(SYNTH_DIR)/wadena_bpu.v
	@mkdir -p $(CHECKS)/bad
	$(PYTHON) tests/cases/bad_netlist.py $(SYNTH_DIR)/wadena_bpu.v $(CHECKS)/bad/swap_inputs.v --fault swap-inputs
	! $(PYTHON) tools/gatesim.py --netlist $(CHECKS)/bad/swap_inputs.v --cells $(CELL_MODELS) --models $(MACRO_MODELS) \
	    --out $(CHECKS)/bad/gatesim --jobs 1 --simulator $(SIM) --only directed --starts random:1
	@grep -h '^BENCH FAIL' $(CHECKS)/bad/gatesim/*.log
	@echo "gatesim-bad: the testbench fails, as it must"
