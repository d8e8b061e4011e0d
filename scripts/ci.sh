#!/bin/bash
# Continuous integration steps

cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
listed=0
failures=()
started=$SECONDS

# Count one finished step from its log and status
count_step() {
    local name=$1
    local status=$2
    local seconds=$3
    local log=build/ci/$name.log
    # A check that passes with an item under its row of signoff/pending says OPEN
    if [ "$status" -eq 0 ] && grep -qE '^[a-z-]+: OPEN ' "$log"; then
        listed=$((listed + 1))
        echo "ci: $name passed with items that stand open in signoff/pending:"
        grep -E '^[a-z-]+: OPEN ' "$log"
    elif [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "ci: $name passed in $seconds s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $seconds s, last lines of $log:"
        tail -n 40 "$log"
    fi
    grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF ' "$log" || true
}

# Run one step, log it and count it
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: $name"
    "$@" > "build/ci/$name.log" 2>&1
    count_step "$name" $? $((SECONDS - start))
}

# Run several steps side by side, each given as "name command...", and count them in order
side_by_side() {
    local names=()
    local pids=()
    local start=$SECONDS
    local entry
    for entry in "$@"; do
        local name=${entry%% *}
        echo "ci: $name, beside others"
        bash -c "${entry#* }" > "build/ci/$name.log" 2>&1 &
        names+=("$name")
        pids+=($!)
    done
    local index
    for index in "${!pids[@]}"; do
        wait "${pids[$index]}"
        count_step "${names[$index]}" $? $((SECONDS - start))
    done
}

# Function: lock, design and bench of the frozen design and of release 1.3 at both clocks, with the
# coverage and mutants of release 1.3's bench at 1.25 GHz
side_by_side \
    "function_a signoff run signoff/wadena_bpu_a.toml --only lock,design,bench -j 2 --out build/ci/function_a" \
    "function_b signoff run signoff/wadena_bpu_b.toml --only lock,design,bench -j 2 --out build/ci/function_b" \
    "grade_sources make grade-sources"
side_by_side \
    "function_grade_a signoff run signoff/wadena_bpu_a_1250.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/function_grade_a" \
    "function_grade_b signoff run signoff/wadena_bpu_b_1250.toml --only lock,design,bench -j 2 --out build/ci/function_grade_b" \
    "function_1175_a signoff run signoff/wadena_bpu_a_1175.toml --only lock,design,bench -j 2 --out build/ci/function_1175_a" \
    "function_1175_b signoff run signoff/wadena_bpu_b_1175.toml --only lock,design,bench -j 2 --out build/ci/function_1175_b"

# The bench at 6 and 12 tables, the new tests on the released RTL, and the read-data holding check
step table_bench make table-bench
step new_tests_fail_on_released_rtl make table-bench-bad
step read_hold_check make read-hold-check
step read_hold_check_fails_on_released_rtl make read-hold-check-bad

# The grade's netlist and its area budget over release 1.0's
step synth make synth grade-synth
step four_state_fails_on_bad_input make four-state-bad
step grade_area make grade-area

# The grade's flow at full size through placement, both revisions side by side, and its checks
step grade_place make grade-place
step grade_check_floorplan make grade-check-floorplan
step grade_check_floorplan_fails_on_bad_input make grade-check-floorplan-bad
side_by_side \
    "grade_early_a signoff run signoff/wadena_bpu_a_1250.toml --early build/grade/a/5_place.def -j 7 --out build/ci/grade_early_a" \
    "grade_early_b signoff run signoff/wadena_bpu_b_1250.toml --early build/grade/b/5_place.def -j 7 --out build/ci/grade_early_b"

# The grade's flow through detailed routing, the ECO stage and the GDS, and the routed checks
step grade_route make grade-final
step grade_check_overflow make grade-check-overflow
step grade_check_results make grade-check-results
step grade_check_slvt make grade-check-slvt
step grade_check_macro_hold make grade-check-macro-hold
step grade_check_pins make grade-check-pins
step grade_pins_against_release make grade-pins-check
step grade_check_clock_a make grade-check-clock-a
step grade_check_clock_b make grade-check-clock-b

# Equivalence of the grade's final netlists, the scan shift and the four-state run
step grade_netlists make grade-netlists
side_by_side \
    "grade_check_routed make grade-check-routed" \
    "grade_equiv make grade-equiv" \
    "grade_scan_shift make grade-scan-shift"
step grade_four_state make grade-four-state

if [ "$failed" -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
if [ "$listed" -gt 0 ]; then
    echo "ci: $listed checks passed with items that stand open in signoff/pending"
fi
echo "ci: $((SECONDS - started)) s in all"
echo "$passed passed, $failed failed, $listed passed with open items"
[ "$failed" -eq 0 ]
