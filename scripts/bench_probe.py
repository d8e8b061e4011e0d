#!/usr/bin/env python3
# Goal counts of the random runs

import argparse
import concurrent.futures
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import time

# Goals that the random test asserts at its end, as the model counts them
GOALS = [
    ("seen_same_edge_redirects", "redirects with a request at the same edge"),
    ("seen_back_to_back_redirects", "back-to-back redirects"),
    ("seen_register_restores", "restores from the history registers"),
    ("seen_bypassed_restores", "restores of a checkpoint not yet written"),
    ("seen_allocations", "allocations"),
    ("seen_drops", "count writes dropped after a reallocation"),
    ("seen_throttled_skips", "allocations skipped under throttle"),
    ("seen_same_row_reads", "reads of a row written at the same edge"),
    ("seen_frozen_edges", "edges with events dropped by the freeze"),
]

# Start states of the simulator's variables, as the gate-level runs take them
STARTS = {
    "zero": [],
    "random1": ["+verilator+rand+reset+2", "+verilator+seed+1"],
    "random2": ["+verilator+rand+reset+2", "+verilator+seed+2"],
    "random3": ["+verilator+rand+reset+2", "+verilator+seed+3"],
    "ones": ["+verilator+rand+reset+1"],
}

# Broken copies of the grade's random test, each of which its freeze window must fail
BROKEN_WINDOWS = [
    ("window_sets_nothing", "5'b0, freeze, model.base_only", "5'b0, 1'b0, model.base_only",
     "the freeze window's write left the freeze bit clear"),
    ("window_cleared_inside", "    steps(FREEZE_LENGTH);\n",
     "    reg_queue.push_back(reg_command_t'({1'b1, REG_CTRL, 32'h0000_1001}));\n    steps(FREEZE_LENGTH);\n",
     "a CTRL write cleared the freeze bit inside the freeze window"),
    ("window_without_traffic", "    frozen_edges = model.seen_frozen_edges;\n    steps(FREEZE_LENGTH);\n",
     "    traffic_on = 1'b0;\n    steps(50);\n    frozen_edges = model.seen_frozen_edges;\n"
     "    steps(FREEZE_LENGTH);\n    traffic_on = 1'b1;\n",
     "the freeze window dropped no event"),
    ("window_clears_nothing", "5'b0, freeze, model.base_only", "5'b0, 1'b1, model.base_only",
     "the freeze window's last write left the freeze bit set"),
]

# Clock gate cell of the RTL runs
# Write its function here, because the kit's model is built on a table primitive with timing checks.
CLOCK_GATE = """// Clock gate cell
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
"""


def probe_top(bench_top):
    counts = "\n".join(f'    $display("PROBE {name} %0d", bench.model.{name});' for name, _ in GOALS)
    return f"""// Goal count printer
module bench_probe;
  {bench_top} bench ();
  final begin
{counts}
  end
endmodule
"""


def parse_range(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-")
            seeds.extend(range(int(first), int(last) + 1))
        else:
            seeds.append(int(part))
    return seeds


def build(name, design_path, out, verilator, jobs, edit=None):
    with open(design_path) as channel:
        design = json.load(channel)
    bench = design["bench"]
    work = os.path.join(out, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # Take the bench files as they stand, or from an edited copy for a broken window
    bench_files = list(bench["files"])
    if edit:
        old, new = edit
        source = next(path for path in bench_files if path.endswith("wadena_bpu_tb.sv"))
        with open(source) as channel:
            text = channel.read()
        if text.count(old) != 1:
            sys.exit(f"probe: {name}: the text to break is not found once in {source}")
        copy = os.path.join(work, "wadena_bpu_tb.sv")
        with open(copy, "w") as channel:
            channel.write(text.replace(old, new))
        bench_files[bench_files.index(source)] = copy

    # Write the clock gate and the count printer
    with open(os.path.join(work, "clock_gate.sv"), "w") as channel:
        channel.write(CLOCK_GATE)
    with open(os.path.join(work, "bench_probe.sv"), "w") as channel:
        channel.write(probe_top(bench["top"]))

    rtl_folder = os.path.dirname(design["files"][0])
    models = [os.path.join(rtl_folder, "models", f"{macro}.sv") for macro in design["macros"]]
    sources = [os.path.join(work, "clock_gate.sv"), *models, *design["files"], *bench_files,
               os.path.join(work, "bench_probe.sv")]
    command = [verilator, "--binary", "--timing", "--timescale", bench.get("timescale") or "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "-Wno-TIMESCALEMOD",
               "--x-initial", "unique", "--x-assign", "unique", "--build-jobs", str(jobs),
               "--output-groups", str(jobs), "--output-split-cfuncs", "1000",
               "--Mdir", os.path.join(work, "obj"), "--top-module", "bench_probe", "-o", "bench", *sources]
    print(f"probe: building {name} from {design_path}", flush=True)
    start = time.time()
    with open(os.path.join(work, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"probe: {name} does not build, log in {work}/build.log")
    print(f"probe: {name} built in {time.time() - start:.0f} s", flush=True)
    return os.path.join(work, "obj", "bench")


def judge(lines, status):
    if status is None:
        return "time-out"
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if failures:
        return failures[0]
    if any(line.startswith("%Error") for line in lines):
        return "simulator error"
    if "BENCH PASS" not in lines:
        return "no BENCH PASS"
    if status != 0:
        return f"exit {status}"
    return "pass"


def run(job):
    name, binary, period, seed, start, log_path, timeout = job

    # Raise the error limit so that a failing run still reaches $finish and prints its counts
    command = [binary, "+verilator+seed+1", "+verilator+error+limit+100", "+test=random", f"+seed={seed}",
               f"+period_ns={period}", *STARTS[start]]
    began = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                errors="replace", timeout=timeout)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output, status = expired.stdout or "", None
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n" + output)
    lines = [line.strip() for line in output.splitlines()]
    counts = {}
    for line in lines:
        match = re.match(r"PROBE (\w+) (\d+)$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    verdict = judge(lines, status)
    if len(counts) != len(GOALS) and verdict == "pass":
        verdict = "goal counts not printed"
    return name, period, seed, start, verdict, counts, time.time() - began


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", nargs="+", required=True, metavar="NAME=DESIGN",
                        help="design descriptions whose bench is probed")
    parser.add_argument("--periods", nargs="+", type=float, default=[0.8, 0.851])
    parser.add_argument("--seeds", default="1-20", help="bench seeds, as 1-20 or 1,2,5")
    parser.add_argument("--starts", nargs="+", default=["zero"], choices=list(STARTS))
    parser.add_argument("--require", nargs="*", default=[], help="benches whose every run must pass")
    parser.add_argument("--broken", action="store_true",
                        help="also run the broken freeze windows of the first bench, each of which must fail")
    parser.add_argument("--out", default="build/bench_probe")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--verilator", default="verilator")
    args = parser.parse_args()

    benches = dict(item.split("=", 1) for item in args.bench)
    unknown = [name for name in args.require if name not in benches]
    if unknown:
        sys.exit(f"probe: no bench named {' '.join(unknown)}")
    seeds = parse_range(args.seeds)
    os.makedirs(args.out, exist_ok=True)

    # Build each bench, and the broken windows
    binaries = {name: build(name, design, args.out, args.verilator, args.jobs) for name, design in benches.items()}
    broken = {}
    if args.broken:
        first = next(iter(benches))
        for name, old, new, message in BROKEN_WINDOWS:
            broken[name] = (build(name, benches[first], args.out, args.verilator, args.jobs, (old, new)), message)

    # Run every seed at every period from every start
    jobs = []
    for name, binary in binaries.items():
        os.makedirs(os.path.join(args.out, name, "runs"), exist_ok=True)
        for period in args.periods:
            for seed in seeds:
                for start in args.starts:
                    log_path = os.path.join(args.out, name, "runs", f"{period:.3f}_seed{seed}_{start}.log")
                    jobs.append((name, binary, period, seed, start, log_path, args.timeout))
    for name, (binary, _) in broken.items():
        os.makedirs(os.path.join(args.out, name, "runs"), exist_ok=True)
        jobs.append((name, binary, args.periods[0], seeds[0], "zero",
                     os.path.join(args.out, name, "runs", f"{args.periods[0]:.3f}_seed{seeds[0]}_zero.log"),
                     args.timeout))
    print(f"probe: {len(jobs)} random runs, {args.jobs} at a time", flush=True)

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for result in pool.map(run, jobs):
            name, period, seed, start, verdict, counts, seconds = result
            print(f"probe: {name} {period:.3f} ns seed {seed} {start}: {verdict} ({seconds:.0f} s)", flush=True)
            results.append(result)

    # Write every count
    table = os.path.join(args.out, "goals.csv")
    with open(table, "w", newline="") as channel:
        writer = csv.writer(channel)
        writer.writerow(["bench", "period_ns", "seed", "start", "verdict"] + [name for name, _ in GOALS])
        for name, period, seed, start, verdict, counts, _ in results:
            writer.writerow([name, f"{period:.3f}", seed, start, verdict] +
                            [counts.get(goal, "") for goal, _ in GOALS])
    print(f"probe: counts in {table}")

    # Give each goal's least count over the seeds and the runs that missed it
    status = 0
    print(f"\n{'bench':<14} {'period':>7}  {'goal':<44} {'least':>6} {'median':>7}  missed in")
    for name in binaries:
        for period in args.periods:
            rows = [result for result in results if result[0] == name and result[1] == period]
            for goal, what in GOALS:
                values = sorted(result[5].get(goal, 0) for result in rows)
                missed = [f"{result[2]}/{result[3]}" for result in rows if result[5].get(goal, 0) == 0]
                print(f"{name:<14} {period:>7.3f}  {what:<44} {values[0]:>6} {values[len(values) // 2]:>7}  "
                      f"{' '.join(missed) or '-'}")
            failed = [result for result in rows if result[4] != "pass"]
            for result in failed:
                print(f"{name:<14} {period:>7.3f}  seed {result[2]} {result[3]}: {result[4]}")
            if failed and name in args.require:
                status = 1

    # A broken window passes only by failing with its own message
    for name, (_, message) in broken.items():
        verdict = next(result[4] for result in results if result[0] == name)
        if message in verdict:
            print(f"probe: {name} fails as it must: {verdict}")
        else:
            print(f"probe: FAIL {name} did not fail on its window: {verdict}")
            status = 1

    print("probe: PASS" if status == 0 else "probe: FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
