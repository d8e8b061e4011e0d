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
GRADE_GATESIM_RUNS := $(GATESIM_ROUTED_RUNS) test=count_freeze, test=register_read_reset,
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
	    --simulator $(SIM) --starts $(GATESIM_ROUTED_STARTS) --only $(GRADE_GATESIM_RUNS)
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

# The grade's bench at 6 and 12 tables
# The new tests run alone first, and then the whole bench, whose runs that fail at a table count
# for reasons of the bench stand open under their rows of signoff/pending.
TABLE_BENCH_COUNTS := 6 12
TABLE_BENCH_TESTS := record_retirement register_read_reset

.PHONY: table-bench read-hold-check read-hold-check-bad
.NOTPARALLEL: table-bench

table-bench: $(GRADE_SRC)/design.json
	@$(foreach count,$(TABLE_BENCH_COUNTS),bash tools/table_bench.sh --source $(GRADE_SRC) --work build/tables/$(count)_new \
	    --simulator poppy $(count) $(TABLE_BENCH_TESTS) && \
	    bash tools/table_bench.sh --source $(GRADE_SRC) --work build/tables/$(count) --simulator poppy \
	    --pending signoff/pending $(count) &&) true

# The read-data holding register against the port's captures, in the bench's read reset run
# The bad input is the grade's copy with the fixes' RTL patch taken back out, on which the check
# must find a reload of the holding register within the crossing's bound before a capture.
read_hold_command = $(SIMULATE) $(1)/read_hold.log '$(2)' -f $(1)/files.f tools/read_hold_check.sv \
    --timescale 1ns/100fs --top wadena_bpu_tb --top read_hold_check --threads 1 --build-threads 3 \
    +test=register_read_reset +seed=11 +period_ns=0.8 +read_hold_bound_ns=0.8

read-hold-check: $(GRADE_SRC)/design.json
	@bash tools/table_bench.sh --source $(GRADE_SRC) --work build/tables/read_hold --prepare 11
	@$(call read_hold_command,build/tables/read_hold,READ-HOLD PASS)
	@grep '^read-hold: ' build/tables/read_hold/read_hold.log

read-hold-check-bad: $(GRADE_SRC)/design.json
	@$(released_grade_src)
	@bash tools/table_bench.sh --source build/tables/released_src --work build/tables/read_hold_bad --prepare 11
	@$(call read_hold_command,build/tables/read_hold_bad,READ-HOLD FAIL)
	@grep -q 'read-hold: the port captures at' build/tables/read_hold_bad/read_hold.log || \
	    { echo "read-hold-check-bad: the check did not find the reload"; exit 1; }
	@grep -m 1 'read-hold: the port captures at' build/tables/read_hold_bad/read_hold.log
	@echo "read-hold-check-bad: the released RTL reloads the word within the bound, as it must"

# Show each new test failing on the released RTL at 6, 11 and 12 tables
released_grade_src = mkdir -p build/tables && rm -rf build/tables/released_src && cp -r $(GRADE_SRC) build/tables/released_src && \
    patch -R -p1 --quiet --no-backup-if-mismatch -d build/tables/released_src < eco/fixes/rtl.patch

.PHONY: table-bench-bad
table-bench-bad: $(GRADE_SRC)/design.json
	@mkdir -p build/tables
	@! bash tools/table_bench.sh --source $(GRADE_SRC) --work build/tables/stale_row --simulator poppy \
	    --pending tests/cases/table_bench_stale_row.txt 6 workload > build/tables/stale_row.log 2>&1 || \
	    { echo "table-bench-bad: FAIL a listed run that passes was not failed"; exit 1; }
	@grep -m 1 'still lists' build/tables/stale_row.log
	@$(released_grade_src)
	@for count in 6 11 12; do for test in $(TABLE_BENCH_TESTS); do \
	    if bash tools/table_bench.sh --source build/tables/released_src --work build/tables/bad_$${count}_$$test \
	        --simulator poppy $$count $$test > build/tables/bad_$${count}_$$test.log 2>&1; then \
	        echo "table-bench-bad: FAIL $$test passes on the released RTL at $$count tables"; exit 1; fi; \
	    grep -h -m 1 '^    BENCH FAIL' build/tables/bad_$${count}_$$test.log || \
	        { echo "table-bench-bad: FAIL $$test at $$count tables ended without its bench's verdict"; exit 1; }; \
	done; done
	@echo "table-bench-bad: both new tests fail on the released RTL at 6, 11 and 12 tables, as they must"
