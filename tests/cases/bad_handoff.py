# Hand-off scripts on broken inputs

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

VIEW_SUFFIXES = ["_pins.csv", ".lef", "_ss.lib", "_tt.lib", "_ff.lib", "_scan_chains.txt"]
MOVED_PIN = "rsp_token[200]"


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, end="")
    return result


def expect(problems, label, result, pattern):
    # A broken input must end with exit 1 and a message that names the fault
    if result.returncode != 1 or not re.search(pattern, result.stdout, re.M):
        problems.append(f"{label}: exit {result.returncode} without a line matching '{pattern}'")
    else:
        print(f"bad handoff: {label} fails, as it must")


def views(build, revision):
    return os.path.join(build, revision, "views", f"wadena_bpu_{revision}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--committed", required=True, help="folder of the committed views")
    parser.add_argument("--comparison", required=True, help="pin comparison of the final layouts")
    parser.add_argument("--document", required=True, help="pin order document made from the build")
    parser.add_argument("--scan-options", required=True, help="chain options of the scan description")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    python = sys.executable
    problems = []

    # Release manifest with a missing and an empty file
    empty = os.path.join(args.out, "empty.v")
    open(empty, "w").close()
    missing = os.path.join(args.out, "missing.gds")
    manifest = os.path.join(args.out, "MANIFEST.txt")
    if os.path.exists(manifest):
        os.remove(manifest)
    print(f"fault: a release of {args.netlist}, the missing {missing} and the empty {empty}")
    result = run([python, "scripts/release_manifest.py", "--output", manifest, args.netlist, missing, empty])
    expect(problems, "release manifest", result, r"^release: FAIL .*missing\.gds is missing$")
    if "is empty" not in result.stdout or os.path.exists(manifest):
        problems.append("release manifest: the empty file was not named, or a manifest was written")

    # Two builds that differ, taken as a repeat
    print("fault: revision B's final DEF taken as a repeat of revision A's")
    result = run([python, "scripts/compare_builds.py", "--first", os.path.join(args.build, "a"),
                  "--second", os.path.join(args.build, "b"), "final.def"])
    expect(problems, "repeat comparison", result, r"^repeat: final\.def not equal")

    # Pin lists with a kept pin moved and with two west pins exchanged
    with open(views(args.build, "b") + "_pins.csv") as listing:
        lines = listing.readlines()
    moved = [re.sub(r",([\d.]+),([\d.]+)$", lambda match: f",{float(match.group(1)) + 0.048:.3f},{match.group(2)}", line)
             if line.startswith(MOVED_PIN + ",") else line for line in lines]
    west = [number for number, line in enumerate(lines) if ",west," in line]
    swapped = list(lines)
    swapped[west[0]], swapped[west[1]] = (lines[west[1]].split(",")[0] + "," + lines[west[0]].split(",", 1)[1],
                                          lines[west[0]].split(",")[0] + "," + lines[west[1]].split(",", 1)[1])
    for label, content, pattern in (("kept pin moved", moved, r"^pin_order: FAIL 1 kept pins differ"),
                                    ("west pins exchanged", swapped, r"^pin_order: FAIL the west pins differ")):
        path = os.path.join(args.out, label.replace(" ", "_") + ".csv")
        with open(path, "w") as listing:
            listing.writelines(content)
        document = os.path.join(args.out, "pin_order.rst")
        if os.path.exists(document):
            os.remove(document)
        print(f"fault: {label} in a copy of revision B's pin list")
        result = run([python, "scripts/pin_order.py", "--pins-a", views(args.build, "a") + "_pins.csv",
                      "--pins-b", path, "--abstract-a", views(args.build, "a") + ".lef",
                      "--abstract-b", views(args.build, "b") + ".lef", "--comparison", args.comparison,
                      "--output", document])
        expect(problems, f"pin order, {label}", result, pattern)
        if os.path.exists(document):
            problems.append(f"pin order, {label}: a document was written")

    # Scan description of a netlist with two scan outputs exchanged
    netlist = os.path.join(args.out, "scan_outputs_swapped.v")
    print("fault: scan_out[3] and scan_out[4] exchanged in a copy of revision A's final netlist")
    result = run([python, "tests/cases/bad_netlist.py", os.path.join(args.build, "a", "final.v"), netlist,
                  "--fault", "scan-outputs-swapped"])
    if result.returncode != 0:
        problems.append("scan description: the broken netlist was not written")
    else:
        description = os.path.join(args.out, "scan_chains.txt")
        result = run([python, "scripts/scan_description.py", netlist, *shlex.split(args.scan_options),
                      "--output", description])
        expect(problems, "scan description", result, r"^scan_description: FAIL chain 3: ")
        if os.path.exists(description):
            problems.append("scan description: a description was written")

    # Committed views with one coordinate changed and a file that the build does not make
    copy = os.path.join(args.out, "views")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(args.committed, copy)
    changed = os.path.join(copy, "wadena_bpu_a_pins.csv")
    with open(changed) as listing:
        lines = listing.readlines()
    lines[2] = re.sub(r",[\d.]+$", ",0.000", lines[2].rstrip("\n")) + "\n"
    with open(changed, "w") as listing:
        listing.writelines(lines)
    open(os.path.join(copy, "wadena_bpu_c.lef"), "w").close()
    print(f"fault: the first pin of {changed} moved to y = 0, and a stray wadena_bpu_c.lef")
    built = [views(args.build, revision) + suffix for revision in ("a", "b") for suffix in VIEW_SUFFIXES]
    result = run([python, "scripts/check_views.py", "--committed", copy, "--document", args.document,
                  "--built-document", args.document, *built])
    expect(problems, "views comparison", result, r"^views-check: FAIL .*wadena_bpu_a_pins\.csv differs")
    if "wadena_bpu_c.lef is not a view" not in result.stdout:
        problems.append("views comparison: the stray file was not named")

    for problem in problems:
        print(f"bad handoff: {problem}")
    print(f"bad handoff: 6 broken inputs, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
