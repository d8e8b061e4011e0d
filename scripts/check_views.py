# Committed views against the built ones

import argparse
import filecmp
import os
import re
import sys

NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")


def models_agree(built, committed):
    # Timing models may differ by 1% or 0.5 ps in a figure, as in sign-off's own comparison
    with open(built) as first, open(committed) as second:
        lines_built = first.read().splitlines()
        lines_committed = second.read().splitlines()
    if len(lines_built) != len(lines_committed):
        return False, f"{len(lines_built)} lines against {len(lines_committed)}"
    for number, (line_built, line_committed) in enumerate(zip(lines_built, lines_committed), 1):
        if line_built == line_committed:
            continue
        if NUMBER.sub("#", line_built) != NUMBER.sub("#", line_committed):
            return False, f"line {number} differs in more than its figures"
        for value_built, value_committed in zip(NUMBER.findall(line_built), NUMBER.findall(line_committed)):
            a = float(value_built)
            b = float(value_committed)
            if abs(a - b) > max(0.5, 0.01 * max(abs(a), abs(b))):
                return False, f"line {number}: {value_committed} became {value_built}"
    return True, "within 1% or 0.5 ps"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", required=True, help="folder of the committed views")
    parser.add_argument("--document", required=True, help="committed pin order document")
    parser.add_argument("--built-document", required=True, help="pin order document made from the build")
    parser.add_argument("--elsewhere", action="append", default=[],
                        help="a committed view that another check compares; it must exist")
    parser.add_argument("built", nargs="+", help="views as the build writes them")
    args = parser.parse_args()
    failures = 0

    # Compare each built view with its committed copy
    for built in args.built:
        committed = os.path.join(args.committed, os.path.basename(built))
        if not os.path.isfile(committed):
            print(f"views-check: FAIL {committed} is missing")
            failures += 1
        elif filecmp.cmp(built, committed, shallow=False):
            print(f"views-check: PASS {committed} equals {built}")
        elif built.endswith(".lib"):
            agree, reason = models_agree(built, committed)
            if agree:
                print(f"views-check: PASS {committed} agrees with {built} {reason}")
            else:
                print(f"views-check: FAIL {committed} differs from {built}, {reason}")
                failures += 1
        else:
            print(f"views-check: FAIL {committed} differs from {built}")
            failures += 1

    # Require the views that another check compares
    for name in args.elsewhere:
        if os.path.isfile(os.path.join(args.committed, name)):
            print(f"views-check: PASS {os.path.join(args.committed, name)} stands, compared by another check")
        else:
            print(f"views-check: FAIL {os.path.join(args.committed, name)} is missing")
            failures += 1

    # Find committed files that the build no longer makes
    names = {os.path.basename(path) for path in args.built} | set(args.elsewhere)
    for name in sorted(os.listdir(args.committed)) if os.path.isdir(args.committed) else []:
        if name not in names:
            print(f"views-check: FAIL {os.path.join(args.committed, name)} is not a view that the build makes")
            failures += 1

    # Compare the pin order document
    if not os.path.isfile(args.document) or not filecmp.cmp(args.built_document, args.document, shallow=False):
        print(f"views-check: FAIL {args.document} is missing or differs from {args.built_document}")
        failures += 1
    else:
        print(f"views-check: PASS {args.document} equals {args.built_document}")

    total = len(args.built) + len(args.elsewhere) + 1
    print(f"views-check: {'PASS' if not failures else 'FAIL'} {total - min(failures, total)} of "
          f"{total} files current, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
