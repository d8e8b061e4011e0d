#!/bin/bash
# Sequential equivalence of the RTL and one mutant with eqcheck
#
# Usage, from the project's root: tools/mutant_proof/prove_mutant.sh MUTANT WORK [BUDGET_S]
set -euo pipefail

mutant=$1
work=$(realpath -m "$2")
budget=${3:-1800}
root=$(pwd)
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

rtl_files() {
  local folder=$1
  for name in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    echo "$folder/${name#rtl/}"
  done
  echo "$folder/models/fakeram7_64x256.sv" "$folder/models/fakeregfile_128x64.sv"
}

# Start a clean work folder
# The checker refuses inputs in its own folder, so they go one folder below.
rm -rf "$work"
mkdir -p "$work/in"
python3 scripts/mutant_proof/apply_mutant.py --mutant "$mutant" --out "$work/scratch"

# Write both designs as references, with the macro models as logic
echo "prove_mutant: writing the references"
gatesyn ref --top wadena_bpu --lib "$liberty" --findings "$work/in/original.findings" \
  -o "$work/in/original.v" $(rtl_files "$root/rtl") > "$work/ref_original.log" 2>&1
gatesyn ref --top wadena_bpu --lib "$liberty" --findings "$work/in/mutant.findings" \
  -o "$work/in/mutant_ref.v" $(rtl_files "$work/scratch/rtl") > "$work/ref_mutant.log" 2>&1

# Map the mutant to gate cells, because the candidate may not hold word cells
yosys -q -p "read_verilog -icells $work/in/mutant_ref.v; hierarchy -top wadena_bpu; techmap; setundef -zero; opt_clean; write_verilog -noexpr -noattr $work/in/mutant.v" \
  > "$work/gates.log" 2>&1

# Write the job
# Both designs run from their reset, with registers that no reset sets chosen after it.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/original.v', 'in/original.v.boxes']
  - ['in/mutant.v', 'in/mutant_ref.v.boxes']
verilog_design1_top: 'wadena_bpu'
verilog_design2_top: 'wadena_bpu'
liberty_files: ['$liberty']
mode: reset
reset: {rst_n: 0, reg_rst_n: 0}
reset_cycles: 8
unset_registers: chosen_after_reset
coarse_cells: true
fine_cells: both
golden_x: free
clock: [clk, reg_clk]
control_rule: off
threads: 1
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
JOB

# Run the check
echo "prove_mutant: mutant $mutant, at most $budget s, log in $work/eqcheck.log"
set +e
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1
status=$?
set -e
grep -E "Verdict|diagnosis" "$work/eqcheck.out" | head -5
echo "prove_mutant: exit $status"
[ "$status" -eq 0 ]
