#!/bin/bash
# Unbounded proofs of the two surviving mutants
#
# Usage, from the project's root: scripts/mutant_proof/run_proofs.sh OUT [TASK] [MITER ...]
# TASK is a task of the miters, prove by default, or bmc, quick, fault, pdr, pdr_watched, prove_watched, fault_watched.
# MITER is clear_order or checkpoint_flag, both by default. PROOF_JOBS caps the solver processes of a run (2).
set -uo pipefail

out=$(realpath -m "$1")
task=${2:-prove}
shift $(( $# < 2 ? $# : 2 ))
proofs=${*:-clear_order checkpoint_flag}
jobs=${PROOF_JOBS:-2}
failed=0
mkdir -p "$out"
cd "$(dirname "$0")"

# Expect a planted fault to be found
case $task in
  fault|fault_watched) expected=FAIL ;;
  *) expected=PASS ;;
esac

# Run each miter in turn
for proof in $proofs; do
  echo "run_proofs: $proof, task $task, $jobs processes, expecting $expected"
  start=$(date +%s)
  sby -f -j "$jobs" "$proof.sby" "$task" -d "$out/${proof}_$task" > "$out/${proof}_$task.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  grep -E "summary: (engine|  failed|Elapsed clock)|Reached TIMEOUT" "$out/${proof}_$task.log" \
    | sed 's/^.*summary: /  /'

  # Read the verdict that the run left in its folder
  verdict=NONE
  for name in PASS FAIL UNKNOWN TIMEOUT ERROR CANCELLED; do
    if [ -e "$out/${proof}_$task/$name" ]; then
      verdict=$name
    fi
  done
  if [ "$verdict" = "$expected" ]; then
    echo "run_proofs: $proof $verdict as expected in $seconds s (exit $status)"
  else
    echo "run_proofs: $proof $verdict, expected $expected, in $seconds s (exit $status)"
    failed=1
  fi
done

exit $failed
