# RTL copies with one fault each

import argparse
import json
import os
import sys

# Each fault removes one line from one file
FAULTS = {
    "clear-busy-unreset": ("rtl/bpu_reset.sv", "clear_busy <= 1'b1;"),
    "token-sequence-unloaded": ("rtl/bpu_select.sv", "held_seq <= request_seq;"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", help="folder for the copies and their file list")
    parser.add_argument("--fault", choices=sorted(FAULTS), required=True)
    args = parser.parse_args()
    with open("design.json") as channel:
        files = json.load(channel)["files"]
    target, line = FAULTS[args.fault]
    if target not in files:
        sys.exit(f"bad rtl: {target} is not among the RTL files")

    # Copy the RTL and take the line out of its file
    os.makedirs(args.output, exist_ok=True)
    copies = []
    for path in files:
        with open(path) as channel:
            text = channel.read()
        if path == target:
            lines = text.splitlines(keepends=True)
            kept = [entry for entry in lines if entry.strip() != line]
            if len(kept) != len(lines) - 1:
                sys.exit(f"bad rtl: '{line}' is not a single line of {target}")
            text = "".join(kept)
            print(f"bad rtl: removed '{line}' from {target}")
        copy = os.path.join(args.output, os.path.basename(path))
        with open(copy, "w") as channel:
            channel.write(text)
        copies.append(copy)

    # List the copies
    with open(os.path.join(args.output, "rtl.f"), "w") as channel:
        channel.write("\n".join(copies) + "\n")


if __name__ == "__main__":
    main()
