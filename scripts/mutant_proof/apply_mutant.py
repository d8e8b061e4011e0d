# Scratch copy of the RTL with one surviving mutant

import argparse
import os
import shutil
import sys

# Each change is the mutation that the sign-off draw made, written back into the source line
MUTANTS = {
    19: ("bpu_update.sv",
         "        row <= clear_write_row;\n",
         "        row <= (k == 0) ? (clear_write_row ^ INDEX_BITS'(4)) : clear_write_row;\n"),
    95: ("bpu_history.sv",
         "      dirty <= append || (dirty && redirect_valid);\n",
         "      dirty <= 1'b1 || (dirty && redirect_valid);\n"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutant", type=int, required=True, choices=sorted(MUTANTS))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Copy the RTL
    target = os.path.join(args.out, "rtl")
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree("rtl", target)

    # Change the one line
    name, original, mutated = MUTANTS[args.mutant]
    path = os.path.join(target, name)
    with open(path) as channel:
        text = channel.read()
    if text.count(original) != 1:
        sys.exit(f"apply_mutant: the line of mutant {args.mutant} is not found once in rtl/{name}")
    with open(path, "w") as channel:
        channel.write(text.replace(original, mutated))
    print(f"apply_mutant: mutant {args.mutant} applied to {path}")


if __name__ == "__main__":
    main()
