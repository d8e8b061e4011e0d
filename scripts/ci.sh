#!/bin/bash
# Continuous integration steps

cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
listed=0
failures=()

# Run one step, log it and count it
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "ci: $name"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    elif [ -n "${OPEN_KEY:-}" ] && grep -q "^$OPEN_KEY " signoff/pending; then
        listed=$((listed + 1))
        echo "ci: $name failed and stands open in signoff/pending as $OPEN_KEY, last lines of $log:"
        tail -n 5 "$log"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 40 "$log"
    fi
    grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF ' "$log" || true
}

# Function: design, testbench, coverage and mutants
step function signoff run signoff/wadena_bpu_a.toml --only lock,design,bench,coverage,mutants --out build/ci/function

# Release 1.1: lock, design and the patched bench of both ECO configurations
step freeze_sources make freeze-sources
step function_freeze_a signoff run signoff/wadena_bpu_a_freeze.toml --only lock,design,bench --out build/ci/function_freeze_a
step function_freeze_b signoff run signoff/wadena_bpu_b_freeze.toml --only lock,design,bench --out build/ci/function_freeze_b

# Flow at full size through placement, both revisions
step synth make synth
step place make place
step check_floorplan make check-floorplan
step check_floorplan_fails_on_bad_input make check-floorplan-bad
step early_a signoff run signoff/wadena_bpu_a.toml --early build/a/5_place.def --out build/ci/early_a
step early_b signoff run signoff/wadena_bpu_b.toml --early build/b/5_place.def --out build/ci/early_b

# Flow through detailed routing, the ECO and the GDS, both revisions, and the routed checks
step route make final
step check_routed make ROUTED=final check-routed
step check_results make ROUTED=final check-results
step check_slvt make ROUTED=final check-slvt
OPEN_KEY=check_macro_hold step check_macro_hold make ROUTED=final check-macro-hold
step check_pins make ROUTED=final check-pins
step check_overflow make check-overflow
step check_routed_fails_on_bad_input make ROUTED=final check-routed-bad

# Hand-off views of both revisions against the committed ones, the timing models, and their bad inputs
step views make views
step views_check make views-check
step timing_model make timing-model
step pin_list_fails_on_bad_input make pin-list-bad
step timing_model_fails_on_bad_input make timing-model-bad
step handoff_fails_on_bad_input make handoff-bad

# Equivalence of the final netlists, the four-state run and the scan shift, and their bad inputs
step checks make CHECK_STAGE=final checks
step checks_fail_on_bad_inputs make CHECK_STAGE=final checks-bad

# Release 1.1: the ECO on both released layouts, the release 1.0 digests, the routed and hand-off
# checks of the ECO layouts, equivalence with the patched RTL and the scan shift, and their bad inputs
step release_digests make release-digests
step freeze make freeze
step freeze_check_routed make freeze-check-routed
step freeze_check_results make freeze-check-results
step freeze_check_pins make freeze-check-pins
step freeze_check_slvt make freeze-check-slvt
step freeze_check_macro_hold make freeze-check-macro-hold
step freeze_views make freeze-views
step freeze_views_check make freeze-views-check
step freeze_checks make freeze-equiv freeze-scan-shift freeze-four-state
step release_digests_fail_on_bad_input make release-digests-bad

if [ "$failed" -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
if [ "$listed" -gt 0 ]; then
    echo "ci: $listed failing checks stand open in signoff/pending"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
