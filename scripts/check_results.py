# Router violations and slack against the pending list

import argparse
import fnmatch
import re
import sys


def pending_keys(path):
    keys = []
    with open(path) as pending:
        for line in pending:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.append(words[0])
    return keys


def listed(keys, item):
    # A row covers an item when its key matches the item or the item's check
    check = ":".join(item.split(":")[:2])
    return any(fnmatch.fnmatchcase(item, key) or fnmatch.fnmatchcase(check, key) for key in keys)


def read_figures(path):
    figures = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
    for name in ("mode", "corner", "setup_wns_ps", "hold_wns_ps"):
        if name not in figures:
            raise ValueError(f"{path} has no {name}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="sign-off configuration name, such as wadena_bpu_a")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--drc", action="append", required=True, help="router violation report")
    parser.add_argument("--timing", action="append", required=True, help="timing report of one mode and corner")
    args = parser.parse_args()
    keys = pending_keys(args.pending)
    print(f"check_results: {args.name}, {len(keys)} pending rows", flush=True)
    failed = 0

    # Router violations
    for path in args.drc:
        with open(path) as report:
            count = len(re.findall(r"^violation type:", report.read(), re.MULTILINE))
        item = f"{args.name}:routing"
        if count == 0:
            status = "PASS"
        elif listed(keys, item):
            status = "PENDING"
        else:
            status = "FAIL"
        print(f"check_results: {status} {path}: {count} router violations")
        failed += status == "FAIL"

    # Slack at each mode and corner
    for path in args.timing:
        figures = read_figures(path)
        for kind, figure in (("setup", "setup_wns_ps"), ("hold", "hold_wns_ps")):
            slack = float(figures[figure])
            item = f"{args.name}:slack:{kind}/{figures['mode']}/{figures['corner']}"
            if slack >= 0:
                status = "PASS"
            elif listed(keys, item):
                status = "PENDING"
            else:
                status = "FAIL"
            print(f"check_results: {status} {item}: worst slack {slack:.1f} ps")
            failed += status == "FAIL"

    print(f"check_results: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
