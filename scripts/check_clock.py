# Clock tree figures of a final layout against their targets

import argparse
import os
import sys

CORNERS = ["SS", "TT", "FF"]


def read_report(path):
    figures = {}
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
    return figures


def figure(figures, name, path):
    if name not in figures:
        sys.exit(f"clock-check: FAIL {path} has no {name}")
    try:
        return float(figures[name])
    except ValueError:
        sys.exit(f"clock-check: FAIL {name} in {path} is not a number: {figures[name]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of clock_SS.txt, clock_TT.txt and clock_FF.txt")
    parser.add_argument("--name", required=True)
    parser.add_argument("--skew-ps", type=float, required=True, help="largest clk skew, every corner")
    parser.add_argument("--insertion-ps", required=True,
                        help="clk mean insertion that each corner must stay under, as SS=200,TT=150,FF=125")
    parser.add_argument("--slew-ps", type=float, required=True, help="largest slew at a clock pin, every corner")
    parser.add_argument("--pending", help="list of open items, whose skew row lets a skew miss stand open")
    parser.add_argument("--skew-row", help="name of this layout's skew row in the list of open items")
    args = parser.parse_args()
    if bool(args.pending) != bool(args.skew_row):
        sys.exit("clock-check: FAIL --pending and --skew-row go together")

    # Read the skew row from the list of open items
    # The row covers the skew alone. Insertion and slew fail whatever the list holds.
    skew_listed = False
    if args.pending:
        if not os.path.isfile(args.pending):
            sys.exit(f"clock-check: FAIL no list of open items {args.pending}")
        with open(args.pending) as channel:
            skew_listed = any(line.split()[:1] == [args.skew_row] for line in channel)

    # Read the insertion target of each corner
    insertion_targets = {}
    for entry in args.insertion_ps.split(","):
        corner, _, value = entry.partition("=")
        if corner not in CORNERS or not value:
            sys.exit(f"clock-check: FAIL cannot read the insertion target {entry!r}")
        insertion_targets[corner] = float(value)
    if sorted(insertion_targets) != sorted(CORNERS):
        sys.exit(f"clock-check: FAIL the insertion targets name {sorted(insertion_targets)}, not {CORNERS}")

    status = 0
    skew_misses = []
    for corner in CORNERS:
        path = os.path.join(args.reports, f"clock_{corner}.txt")
        if not os.path.isfile(path):
            sys.exit(f"clock-check: FAIL no clock report {path}")
        figures = read_report(path)
        skew = figure(figures, "clk_skew_ps", path)
        insertion = figure(figures, "clk_insertion_mean_ps", path)
        slew = max(figure(figures, "macro_clock_slew_max_ps", path), figure(figures, "register_clock_slew_max_ps", path))
        print(f"clock-check: {args.name} at {corner}: clk skew {skew:.1f} ps, mean insertion {insertion:.1f} ps, "
              f"largest clock slew {slew:.1f} ps")

        # Hold each corner's skew, insertion and slew
        if skew > args.skew_ps:
            skew_misses.append(f"{skew:.1f} ps at {corner}")
        if insertion >= insertion_targets[corner]:
            print(f"clock-check: FAIL {args.name} clk mean insertion at {corner} {insertion:.1f} ps is not under "
                  f"{insertion_targets[corner]:.1f} ps")
            status = 1
        if slew > args.slew_ps:
            print(f"clock-check: FAIL {args.name} clock slew at {corner} {slew:.1f} ps is over {args.slew_ps:.1f} ps")
            status = 1

    # Let a skew miss stand open only under its row, and fail a row that nothing misses
    if skew_misses and skew_listed:
        print(f"clock-check: OPEN {args.skew_row} {args.name} clk skew {', '.join(skew_misses)} is over "
              f"{args.skew_ps:.1f} ps and stands open in {args.pending}")
    elif skew_misses:
        print(f"clock-check: FAIL {args.name} clk skew {', '.join(skew_misses)} is over {args.skew_ps:.1f} ps")
        status = 1
    elif skew_listed:
        print(f"clock-check: FAIL {args.name} clk skew meets {args.skew_ps:.1f} ps at every corner, "
              f"but {args.pending} still lists {args.skew_row}")
        status = 1
    if status == 0 and not skew_misses:
        print(f"clock-check: PASS {args.name}")
    return status


if __name__ == "__main__":
    sys.exit(main())
