#!/bin/bash
# Testbench at another table count

set -u

usage() {
    echo "usage: tools/table_bench.sh [--source DIR] [--work DIR] [--simulator poppy|verilator] [--pending FILE]" >&2
    echo "       [--prepare] TABLES [RUN ...]" >&2
    echo "  RUN is a run of the bench as sign-off names it (test=directed,seed=9) or a test name; default every run" >&2
    echo "  A failing run stands open where FILE lists table_bench_TABLES_TEST, and a listed run that passes fails" >&2
    exit 2
}

source_dir=build/grade/src
work=
simulator=poppy
pending=
prepare=0
while [ $# -gt 0 ]; do
    case $1 in
        --source) source_dir=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        --simulator) simulator=$2; shift 2 ;;
        --pending) pending=$2; shift 2 ;;
        --prepare) prepare=1; shift ;;
        -*) usage ;;
        *) break ;;
    esac
done
if [ -n "$pending" ] && [ ! -f "$pending" ]; then
    echo "table-bench: FAIL no list of open items $pending" >&2
    exit 1
fi
[ $# -ge 1 ] || usage
tables=$1
shift
case $tables in
    6|7|8|9|10|11|12) ;;
    *) echo "table-bench: $tables tables is outside 6 to 12" >&2; exit 2 ;;
esac
case $simulator in
    poppy|verilator) ;;
    *) usage ;;
esac
work=${work:-build/tables/$tables}
[ -f "$source_dir/design.json" ] || { echo "table-bench: no design.json in $source_dir" >&2; exit 2; }

# Copy the patched sources
rm -rf "$work"
mkdir -p "$work/logs"
work=$(cd "$work" && pwd)
cp -r "$source_dir/rtl" "$source_dir/model" "$source_dir/tb" "$source_dir/design.json" "$work/"
echo "table-bench: copy of $source_dir in $work"

# Set the table count of the design, the model and the bench, and nothing else
set_default() {
    local file=$1 pattern=$2 value=$3
    [ "$(grep -cE "$pattern" "$work/$file")" -eq 1 ] || {
        echo "table-bench: $file does not hold its table count once" >&2
        exit 1
    }
    sed -i -E "s/($pattern)[0-9]+/\1$value/" "$work/$file"
}
set_default rtl/wadena_bpu.sv '^  parameter int TAGGED_TABLES = ' "$tables"
set_default model/bpu_model.sv '^  parameter int TAGGED_TABLES = ' "$tables"
set_default tb/bpu_tb_pkg.sv '^  localparam int TABLES = ' "$tables"
echo "table-bench: TAGGED_TABLES and TABLES set to $tables"

# Clock gate cell of the RTL runs
# Its function is written here, because the kit's model is built on a table primitive with timing checks.
cat > "$work/clock_gate_cell.sv" <<'EOF'
// Clock gate cell
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
EOF

# Take the file lists, runs and settings of the copy's design description
python3 - "$work" "$@" > "$work/runs.txt" <<'EOF' || exit 1
import json, os, sys

work = sys.argv[1]
wanted = sys.argv[2:]
extra = {"record_retirement"}
design = json.load(open(os.path.join(work, "design.json")))
bench = design["bench"]


def local(path):
    parts = path.split("/")
    for i, part in enumerate(parts):
        if part in ("rtl", "model", "tb"):
            return os.path.join(work, *parts[i:])
    sys.exit(f"table-bench: {path} is not under rtl/, model/ or tb/")


files = [local(path) for path in design["files"]]
files += [os.path.join(work, "rtl", "models", name) for name in sorted(os.listdir(os.path.join(work, "rtl", "models")))]
files += [os.path.join(work, "clock_gate_cell.sv")]
files += [local(path) for path in bench["files"]]
with open(os.path.join(work, "files.f"), "w") as channel:
    channel.write("\n".join(files) + "\n")

runs = []
for plusargs in bench["plusargs"]:
    name = ",".join(word.lstrip("+") for word in plusargs.split() if not word.startswith("+verilator"))
    test = name.split(",")[0].removeprefix("test=")
    if not wanted or name in wanted or test in wanted:
        runs.append((name, plusargs))
known = {name for name, _ in runs} | {name.split(",")[0].removeprefix("test=") for name, _ in runs}
for name in wanted:
    if name in extra and name not in known:
        runs.append((f"test={name},seed=1", f"+test={name} +seed=1"))
    elif name not in known:
        sys.exit(f"table-bench: no run {name} in the design description")
print(bench["top"])
print(bench.get("timescale") or "1ns/1ps")
print(design["clocks"][0]["period_ns"])
for name, plusargs in runs:
    print(f"{name}\t{plusargs}")
EOF
top=$(sed -n 1p "$work/runs.txt")
timescale=$(sed -n 2p "$work/runs.txt")
period=$(sed -n 3p "$work/runs.txt")
runs=$(( $(wc -l < "$work/runs.txt") - 3 ))
if [ $prepare -eq 1 ]; then
    echo "table-bench: file list in $work/files.f, no run made"
    exit 0
fi
echo "table-bench: $runs runs of $top at $period ns with $simulator"

# Build the bench once for Verilator
if [ "$simulator" = verilator ]; then
    echo "table-bench: building with Verilator, log in $work/logs/build.log"
    (cd "$work" && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale "$timescale" \
        --top-module "$top" -j 4 --build-jobs 4 -f files.f -o bench) > "$work/logs/build.log" 2>&1 || {
        echo "table-bench: FAIL, the bench does not build at $tables tables:"
        grep -m 5 '%Error' "$work/logs/build.log"
        exit 1
    }
fi

# Tell whether the list of open items holds a run's row
listed() {
    [ -n "$pending" ] && grep -q "^$1[[:space:]]" "$pending"
}

# Run and judge each run by its verdict line and exit status
failed=0
passed=0
open=0
while IFS=$'\t' read -r name plusargs; do
    test=${name%%,*}
    row=table_bench_${tables}_${test#test=}
    log=$work/logs/${name//[=,]/_}.log
    start=$(date +%s.%N)
    if [ "$simulator" = poppy ]; then
        # shellcheck disable=SC2086
        poppy sim -f "$work/files.f" --timescale "$timescale" --top "$top" --threads 1 --build-threads 3 $plusargs \
            "+period_ns=$period" > "$log" 2>&1
    else
        # shellcheck disable=SC2086
        (cd "$work" && obj_dir/bench $plusargs "+period_ns=$period") > "$log" 2>&1
    fi
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    if [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
        if listed "$row"; then
            printf 'table-bench: %2d tables  %-40s FAIL  passes, but %s still lists %s\n' "$tables" "$name" \
                "$pending" "$row"
            failed=$((failed + 1))
            continue
        fi
        printf 'table-bench: %2d tables  %-40s PASS  %6.2f s\n' "$tables" "$name" "$seconds"
        passed=$((passed + 1))
    elif listed "$row"; then
        printf 'table-bench: OPEN %s %2d tables %s fails and stands open in %s, log in %s\n' "$row" "$tables" \
            "$name" "$pending" "$log"
        grep -m 1 -E '^BENCH FAIL' "$log" | cut -c 1-300 | sed 's/^/    /'
        open=$((open + 1))
    else
        printf 'table-bench: %2d tables  %-40s FAIL  %6.2f s, exit %d, log in %s\n' "$tables" "$name" "$seconds" \
            "$status" "$log"
        if grep -q '^BENCH FAIL' "$log"; then
            grep -m 3 -E '^(MISMATCH|BENCH FAIL)' "$log" | cut -c 1-300 | sed 's/^/    /'
        elif grep -q 'BENCH PASS' "$log"; then
            echo "    BENCH PASS with exit status $status"
        else
            echo "    no verdict line; the run was not built or ended early:"
            grep -m 5 -iE 'error' "$log" | cut -c 1-300 | sed 's/^/    /'
        fi
        failed=$((failed + 1))
    fi
done < <(tail -n +4 "$work/runs.txt")

echo "table-bench: $tables tables, $passed passed, $failed failed, $open open"
[ $failed -eq 0 ] && [ $((passed + open)) -gt 0 ]
