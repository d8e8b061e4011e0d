#!/bin/bash
# Unbounded proofs of the two surviving mutants
#
# Usage, from the project's root: scripts/mutant_proof/run_proofs.sh OUT [TASK]
# TASK is prove (smtbmc with z3, the default), quick (smtbmc with Yices) or bmc.
set -uo pipefail

out=$(realpath -m "$1")
task=${2:-prove}
failed=0
mkdir -p "$out"
cd "$(dirname "$0")"

# Run each miter in turn
for proof in clear_order checkpoint_flag; do
  echo "run_proofs: $proof, task $task"
  start=$(date +%s)
  sby -f "$proof.sby" "$task" -d "$out/${proof}_$task" > "$out/${proof}_$task.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  grep -E "summary: (engine|  failed)" "$out/${proof}_$task.log" | sed 's/^.*summary: /  /'
  if [ "$status" -eq 0 ]; then
    echo "run_proofs: $proof PASS in $seconds s"
  else
    echo "run_proofs: $proof FAIL (exit $status) in $seconds s"
    failed=1
  fi
done

exit $failed
