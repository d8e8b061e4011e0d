# Standard-cell area of a netlist against a budget

import argparse
import sys


def read_summary(path):
    figures = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.split()
            if len(words) != 2:
                sys.exit(f"area-budget: FAIL line {number} of {path} is not a name and a value: {line.rstrip()}")
            figures[words[0]] = words[1]
    for name in ("cells", "macros", "area_um2", "macro_area_um2"):
        if name not in figures:
            sys.exit(f"area-budget: FAIL {path} has no {name}")
    return figures


def cell_area(figures):
    return float(figures["area_um2"]) - float(figures["macro_area_um2"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesis summary of the released netlist")
    parser.add_argument("--grade", required=True, help="synthesis summary of the new netlist")
    parser.add_argument("--budget", type=float, required=True, help="standard-cell area that may be added, um2")
    args = parser.parse_args()

    released = read_summary(args.released)
    grade = read_summary(args.grade)

    # Compare the macros and the standard-cell areas
    status = 0
    if released["macros"] != grade["macros"] or released["macro_area_um2"] != grade["macro_area_um2"]:
        print(f"area-budget: FAIL macros differ: {released['macros']} of {released['macro_area_um2']} um2 "
              f"against {grade['macros']} of {grade['macro_area_um2']} um2")
        status = 1
    added = cell_area(grade) - cell_area(released)
    standard_cells = int(grade["cells"]) - int(grade["macros"])
    print(f"area-budget: released {cell_area(released):.1f} um2, new {cell_area(grade):.1f} um2 "
          f"in {standard_cells} standard cells, added {added:+.1f} um2 against a budget of {args.budget:.1f} um2")
    if added > args.budget:
        print("area-budget: FAIL the new netlist is over its area budget")
        status = 1
    else:
        print("area-budget: PASS")
    return status


if __name__ == "__main__":
    sys.exit(main())
