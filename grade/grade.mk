# Wadena-BPU 1.25 GHz grade

# Stamp the copy's inputs
# The copy takes stamps of its own, which a grade build and a release build share, so that
# neither makes the copy again for the other.
GRADE_SOURCE_STAMPS := $(GRADE_DIR)/source_stamps

$(GRADE_SOURCE_STAMPS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

# Copy the released sources, patch the copy to release 1.1, and patch it for the grade and the fixes
# The copy's design description points at the copy and runs the bench at 800 ps, and its
# constraints/ holds the grade's functional SDC for the synthesis script. A second description
# runs the same bench at 851 ps with the released constraints, for the sign-off at 1.175 GHz.
$(GRADE_SRC)/design.json: $(addprefix $(GRADE_SOURCE_STAMPS)/,$(addsuffix .md5,$(FREEZE_RELEASED) $(FREEZE_PATCHES) \
        $(GRADE_PATCHES) $(GRADE_BASE_CLOCK_PATCH) $(GRADE_SDC_FUNC)))
	@rm -rf $(GRADE_SRC)
	@mkdir -p $(GRADE_SRC)/constraints
	@cp -r rtl model tb design.json $(GRADE_SRC)/
	@for patch in $(FREEZE_PATCHES) $(GRADE_PATCHES); do \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch || \
	        { echo "grade: $$patch does not apply"; rm -f $@; exit 1; }; \
	done
	@cp $(GRADE_SRC)/design.json $(GRADE_SRC)/design_1175.json
	@patch -p1 --quiet --no-backup-if-mismatch -d $(GRADE_SRC) < $(GRADE_BASE_CLOCK_PATCH) || \
	    { echo "grade: $(GRADE_BASE_CLOCK_PATCH) does not apply"; rm -f $@; exit 1; }
	@cp $(GRADE_SDC_FUNC) $(GRADE_SRC)/constraints/wadena_bpu_func.sdc
	@echo "grade: patched copy of the released sources in $(GRADE_SRC)"

.PHONY: grade-sources
grade-sources: $(GRADE_SRC)/design.json

# Synthesis and netlist checks
include tools/grade.mk

# Hold the grade's standard-cell area to its budget over release 1.0's netlist
.PHONY: grade-area
grade-area: $(GRADE_DIR)/synth/wadena_bpu.v $(SYNTH_DIR)/wadena_bpu.v
	$(PYTHON) scripts/check_area_budget.py --released $(SYNTH_DIR)/summary.txt --grade $(GRADE_DIR)/synth/summary.txt \
	    --budget $(GRADE_AREA_BUDGET)

ifeq ($(GRADE),)
# Stages and checks of both grade revisions
# Each runs in a grade build, in which both revisions go side by side.
GRADE_JOBS := 2
GRADE_TARGETS := floorplan place tree route final views pictures picture-final worst-paths early-a early-b \
    check-floorplan check-floorplan-bad check-pins check-slvt check-macro-hold check-overflow check-routed \
    check-results check-clock-a check-clock-b timing-model signoff-a signoff-b signoff-1175-a signoff-1175-b \
    release-files release pins-check
.PHONY: $(addprefix grade-,$(GRADE_TARGETS)) grade-views-check grade-views-commit
$(addprefix grade-,$(GRADE_TARGETS)): grade-%:
	$(MAKE) --no-print-directory -j$(GRADE_JOBS) GRADE=1250 $*

grade-views-check grade-views-commit: grade-%:
	$(MAKE) --no-print-directory -j$(GRADE_JOBS) GRADE=1250 $*-grade
else
# Committed views of the grade
# The abstract and pin list of each revision must equal release 1.0's apart from the
# generator line, and the committed timing models and scan chains those just built.
.PHONY: views-check-grade views-commit-grade release-files
views-check-grade: $(foreach rev,$(REVS),$(call view_files,$(rev)))
	@status=0; for rev in $(REVS); do \
	    base=$(BUILD)/$$rev/views/wadena_bpu_$${rev}$(NAME_SUFFIX); \
	    if cmp -s <(tail -n +2 $$base.lef) <(tail -n +2 $(COMMITTED_VIEWS)/wadena_bpu_$$rev.lef); then \
	        echo "grade-views: PASS the abstract of revision $$rev equals release 1.0's"; \
	    else echo "grade-views: FAIL the abstract of revision $$rev differs from release 1.0's"; status=1; fi; \
	    if cmp -s $${base}_pins.csv $(COMMITTED_VIEWS)/wadena_bpu_$${rev}_pins.csv; then \
	        echo "grade-views: PASS the pin list of revision $$rev equals release 1.0's"; \
	    else echo "grade-views: FAIL the pin list of revision $$rev differs from release 1.0's"; status=1; fi; \
	    for view in _ss.lib _tt.lib _ff.lib _scan_chains.txt; do \
	        committed=$(COMMITTED_VIEWS)/wadena_bpu_$${rev}$(NAME_SUFFIX)$$view; \
	        if cmp -s $$base$$view $$committed; then echo "grade-views: PASS $$committed is current"; \
	        else echo "grade-views: FAIL $$committed differs from $$base$$view"; status=1; fi; \
	    done; \
	done; exit $$status

# Compare each revision's pin list with release 1.0's
.PHONY: pins-check
pins-check: $(foreach rev,$(REVS),$(call view_base,$(rev))_pins.csv)
	@status=0; for rev in $(REVS); do \
	    if cmp -s $(BUILD)/$$rev/views/wadena_bpu_$${rev}$(NAME_SUFFIX)_pins.csv $(COMMITTED_VIEWS)/wadena_bpu_$${rev}_pins.csv; then \
	        echo "grade-pins: PASS the pin list of revision $$rev equals release 1.0's"; \
	    else echo "grade-pins: FAIL the pin list of revision $$rev differs from release 1.0's"; status=1; fi; \
	done; exit $$status

# Copy the built views that neighbours build against into the committed folder
views-commit-grade: $(foreach rev,$(REVS),$(call view_files,$(rev)))
	@for rev in $(REVS); do for view in _ss.lib _tt.lib _ff.lib _scan_chains.txt; do \
	    cp $(BUILD)/$$rev/views/wadena_bpu_$${rev}$(NAME_SUFFIX)$$view $(COMMITTED_VIEWS)/ && \
	    echo "grade-views-commit: $(COMMITTED_VIEWS)/wadena_bpu_$${rev}$(NAME_SUFFIX)$$view"; \
	done; done

# Sign off each layout at 1.175 GHz, against the base limits and the released constraints
.PHONY: $(foreach rev,$(REVS),signoff-1175-$(rev))
$(foreach rev,$(REVS),signoff-1175-$(rev)): signoff-1175-%: final-%
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/wadena_bpu_$*_1175.toml --out build/flow/signoff/$*_1175

# Build the large hand-off files of release 1.3 for the release manifest
release-files: $(own_release_files)
endif

ifeq ($(GRADE),)
# Leave the committed views of releases 1.1 and 1.3 out of the release 1.0 views check
views_elsewhere += $(foreach rev,$(GRADE_REVS),$(addprefix wadena_bpu_$(rev)_1250,_ss.lib _tt.lib _ff.lib _scan_chains.txt) \
    $(addprefix wadena_bpu_$(rev)_freeze,_ss.lib _tt.lib _ff.lib _scan_chains.txt))
endif
