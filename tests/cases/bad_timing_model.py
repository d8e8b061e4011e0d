# Timing model check on broken models

import argparse
import os
import re
import subprocess
import sys

SLOW_PIN = "upd_token[5]"
SLOW_BY_PS = 400.0
CUT_PIN = "rsp_token[7]"
ROW = re.compile(r'^(\s*(?:values\()?)"([-0-9.,e]+)"')


def pin_span(lines, name):
    # Find the lines of one pin group, from its opening line to its closing brace
    start = lines.index(f'    pin("{name}") {{\n')
    end = lines.index("    }\n", start)
    return start, end


def timing_spans(lines, start, end):
    # Find the timing groups of a pin as (first line, last line, its lines)
    spans = []
    for number in range(start, end):
        if lines[number] == "      timing() {\n":
            close = lines.index("      }\n", number)
            spans.append((number, close, "".join(lines[number:close + 1])))
    return spans


def slow_copy(lines, path):
    # Add the delay to every value of the pin's setup tables
    start, end = pin_span(lines, SLOW_PIN)
    changed = 0
    for first, last, text in timing_spans(lines, start, end):
        if "timing_type : setup_rising;" not in text:
            continue
        for number in range(first, last):
            match = ROW.match(lines[number])
            if match:
                values = ",".join(f"{float(value) + SLOW_BY_PS:g}" for value in match.group(2).split(","))
                lines[number] = lines[number][:match.start(2)] + values + lines[number][match.end(2):]
                changed += 1
    if not changed:
        raise ValueError(f"{SLOW_PIN} has no setup table")
    with open(path, "w") as model:
        model.writelines(lines)
    print(f"fault: setup of {SLOW_PIN} made {SLOW_BY_PS:.0f} ps slower in {changed} table rows")


def cut_copy(lines, path):
    # Remove the late clock-to-output arc of the pin, the one without an sdf_cond
    start, end = pin_span(lines, CUT_PIN)
    late = [(first, last) for first, last, text in timing_spans(lines, start, end)
            if "timing_type : rising_edge;" in text and "sdf_cond" not in text]
    if len(late) != 1:
        raise ValueError(f"{CUT_PIN} has {len(late)} late clock-to-output arcs")
    first, last = late[0]
    with open(path, "w") as model:
        model.writelines(lines[:first] + lines[last + 1:])
    print(f"fault: late clock-to-output arc of {CUT_PIN} removed")


def run_check(args, model):
    command = [sys.executable, "scripts/check_timing_model.py", "--model", model, "--sdc", args.sdc,
               "--pins", args.pins, "--clock-reports", args.clock_reports, "--signoff-config", args.signoff_config]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, end="")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--clock-reports", required=True)
    parser.add_argument("--signoff-config", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    problems = []

    # Expect the model as built to pass
    result = run_check(args, args.model)
    if result.returncode != 0:
        problems.append(f"the model as built fails with exit {result.returncode}")

    # Expect the slowed setup to fail on its pin alone
    with open(args.model) as model:
        lines = model.readlines()
    slow_path = os.path.join(args.out, "slow_setup.lib")
    slow_copy(list(lines), slow_path)
    result = run_check(args, slow_path)
    named = re.findall(r"^timing_model: FAIL (\S+) needs ", result.stdout, re.M)
    if result.returncode != 1 or named != [SLOW_PIN]:
        problems.append(f"slow setup: exit {result.returncode}, failing pins {named}, not [{SLOW_PIN}]")

    # Expect the removed arc to fail on its pin alone
    cut_path = os.path.join(args.out, "removed_arc.lib")
    cut_copy(list(lines), cut_path)
    result = run_check(args, cut_path)
    named = re.findall(r"^timing_model: FAIL (\S+) has no clock-to-output arc", result.stdout, re.M)
    if result.returncode != 1 or named != [CUT_PIN]:
        problems.append(f"removed arc: exit {result.returncode}, failing pins {named}, not [{CUT_PIN}]")

    for problem in problems:
        print(f"bad timing model: {problem}")
    print(f"bad timing model: 2 broken models, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
