# Pin list on broken layouts

import argparse
import os
import re
import subprocess
import sys

# Pins moved off their edges, by name, with the move in DEF units
MOVES = {
    "upd_valid": (0, 5000),
    "rsp_token[200]": (0, -1000),
    "rdr_valid": (1000, 0),
}


def run_list(def_path, standoff, output):
    result = subprocess.run([sys.executable, "scripts/pin_list.py", "--def", def_path,
                             "--notch-standoff", str(standoff), "--output", output],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--notch-standoff", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    problems = []

    # Move a south, a notch and a west pin into the die
    moved_path = os.path.join(args.out, "moved.def")
    moved = set()
    current = None
    with open(args.def_path) as source, open(moved_path, "w") as target:
        in_pins = False
        for line in source:
            words = line.split()
            if words[:1] == ["PINS"]:
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                in_pins = False
            elif in_pins and words[:1] == ["-"]:
                current = words[1]
            if in_pins and current in MOVES and ("PLACED" in words or "FIXED" in words):
                dx, dy = MOVES[current]
                line = re.sub(r"\( (-?\d+) (-?\d+) \)",
                              lambda match: f"( {int(match.group(1)) + dx} {int(match.group(2)) + dy} )", line)
                moved.add(current)
            target.write(line)
    if moved != set(MOVES):
        print(f"bad pins: could not move {sorted(set(MOVES) - moved)}")
        return 1
    print(f"fault: {', '.join(f'{name} moved by {dx} {dy}' for name, (dx, dy) in MOVES.items())} DEF units")

    # Expect a failure that names exactly the moved pins, and no list
    output = os.path.join(args.out, "moved.csv")
    if os.path.exists(output):
        os.remove(output)
    result = run_list(moved_path, args.notch_standoff, output)
    named = set(re.findall(r"^pin_list: FAIL (\S+) at .* lies on no edge$", result.stdout, re.M))
    if result.returncode != 1:
        problems.append(f"moved pins: exit {result.returncode}, not 1")
    if named != set(MOVES):
        problems.append(f"moved pins: named {sorted(named)}, not {sorted(MOVES)}")
    if os.path.exists(output):
        problems.append("moved pins: a list was written")

    # Cut a copy off in the middle of its pins
    cut_path = os.path.join(args.out, "cut.def")
    with open(args.def_path) as source, open(cut_path, "w") as target:
        in_pins = False
        count = 0
        for line in source:
            target.write(line)
            words = line.split()
            in_pins = in_pins or words[:1] == ["PINS"]
            count += in_pins and words[:1] == ["-"]
            if count == 100:
                break
    print("fault: copy cut off after 100 pins")

    # Expect a failure to read it
    result = run_list(cut_path, args.notch_standoff, os.path.join(args.out, "cut.csv"))
    if result.returncode != 1 or "pin_list: FAIL cannot read" not in result.stdout:
        problems.append(f"cut copy: exit {result.returncode} without a read failure")

    for problem in problems:
        print(f"bad pins: {problem}")
    print(f"bad pins: 2 broken layouts, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
