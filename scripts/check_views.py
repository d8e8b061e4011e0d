# Committed views against the built ones

import argparse
import filecmp
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", required=True, help="folder of the committed views")
    parser.add_argument("--document", required=True, help="committed pin order document")
    parser.add_argument("--built-document", required=True, help="pin order document made from the build")
    parser.add_argument("built", nargs="+", help="views as the build writes them")
    args = parser.parse_args()
    failures = 0

    # Compare each built view with its committed copy
    for built in args.built:
        committed = os.path.join(args.committed, os.path.basename(built))
        if not os.path.isfile(committed):
            print(f"views-check: FAIL {committed} is missing")
            failures += 1
        elif not filecmp.cmp(built, committed, shallow=False):
            print(f"views-check: FAIL {committed} differs from {built}")
            failures += 1
        else:
            print(f"views-check: PASS {committed} equals {built}")

    # Find committed files that the build no longer makes
    names = {os.path.basename(path) for path in args.built}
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

    print(f"views-check: {'PASS' if not failures else 'FAIL'} {len(args.built) + 1 - failures} of "
          f"{len(args.built) + 1} files current, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
