# Testbench runs on a netlist from several start states

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(log_path, status):
    with open(log_path, errors="replace") as channel:
        lines = [line.rstrip() for line in channel if line.strip()]
    if status is None:
        return "time-out"
    if status != 0:
        return f"exit {status}"
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "BENCH FAIL"
    if not lines or lines[-1] != "BENCH PASS":
        return "no BENCH PASS"
    return "pass"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", default="design.json", help="design description whose RTL and bench are taken")
    parser.add_argument("--cells", required=True, help="cell models")
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--starts", nargs="+", default=["random:1", "random:2", "random:3", "1"])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--simulator", default="poppy")
    parser.add_argument("--only", nargs="+", help="runs whose name holds one of these texts")
    args = parser.parse_args()

    # Read the bench from the design description
    with open(args.design) as channel:
        design = json.load(channel)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    packages = [path for path in design["files"] if re.search(r"^\s*package\b", open(path).read(), re.M)]
    sources = packages + args.models + bench["files"]
    timescale = bench.get("timescale") or "1ns/1ps"
    runs = [plusargs for plusargs in bench["plusargs"]
            if not args.only or any(text in run_name(plusargs) for text in args.only)]
    unmatched = [text for text in args.only or [] if not any(text in run_name(plusargs) for plusargs in bench["plusargs"])]
    if unmatched:
        sys.exit(f"gatesim: no bench run matches {' '.join(unmatched)}")
    os.makedirs(args.out, exist_ok=True)

    # Build the command of each run
    # Order them test by test, so that the long tests of the last start state do not run alone at the end.
    jobs = []
    for plusargs in runs:
        for start in args.starts:
            name = f"{start.replace(':', '')}.{run_name(plusargs)}"
            command = [args.simulator, "sim", *sources, args.netlist, "-v", args.cells, "-nospecify",
                       "--timescale", timescale, f"--two-state={start}", "--two-state-module", design["top"],
                       "--top", bench["top"], "--threads", "1", *shlex.split(plusargs), f"+period_ns={period}"]
            jobs.append((name, command))
    print(f"gatesim: {len(jobs)} runs of {bench['top']} on {args.netlist}, {args.jobs} at a time")

    # Run them
    def execute(job):
        name, command = job
        log_path = os.path.join(args.out, f"{name}.log")
        with open(os.path.join(args.out, f"{name}.cmd"), "w") as channel:
            channel.write(shlex.join(command) + "\n")
        start = time.time()
        with open(log_path, "w") as log:
            try:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                status = None
        return name, judge(log_path, status), time.time() - start

    results = []
    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(execute, job) for job in jobs]
        for future in concurrent.futures.as_completed(futures):
            name, verdict, seconds = future.result()
            results.append((name, verdict, seconds))
            print(f"gatesim: {len(results):2d}/{len(jobs)} {name:48s} {verdict:14s} {seconds:6.0f} s", flush=True)
    results.sort()
    wall = time.time() - started

    # Report
    failed = [name for name, verdict, _ in results if verdict != "pass"]
    with open(os.path.join(args.out, "summary.txt"), "w") as channel:
        for name, verdict, seconds in results:
            channel.write(f"{name} {verdict.replace(' ', '_')} {seconds:.0f}\n")
        channel.write(f"wall_s {wall:.0f}\n")
    print(f"gatesim: {len(results) - len(failed)} of {len(results)} runs pass in {wall:.0f} s")
    if failed:
        print("GATESIM FAIL: " + " ".join(failed))
        sys.exit(1)
    print("GATESIM PASS")


if __name__ == "__main__":
    main()
