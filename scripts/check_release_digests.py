#!/usr/bin/env python3
"""Compare built layouts with the digests of a release record."""

import argparse
import hashlib
import re
import sys


def read_manifest(path):
    digests = {}
    row = re.compile(r"^([\d,]+)\s+([0-9a-f]{64})\s+``([^`]+)``\s*$")
    with open(path) as handle:
        for line in handle:
            match = row.match(line.strip())
            if match:
                digests[match.group(3)] = match.group(2)
    return digests


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True, help="run record whose manifest table holds the digests")
    parser.add_argument("--file", action="append", required=True, metavar="RECORDED=BUILT",
                        help="a file as the record names it, and the built file to compare with it")
    args = parser.parse_args()

    digests = read_manifest(args.record)
    if not digests:
        sys.exit(f"release-digests: FAIL no manifest rows in {args.record}")
    print(f"release-digests: {len(digests)} digests in {args.record}")

    # Compare each pair
    failed = 0
    for pair in args.file:
        recorded, _, built = pair.partition("=")
        if not built:
            sys.exit(f"release-digests: FAIL {pair} is not RECORDED=BUILT")
        if recorded not in digests:
            print(f"release-digests: FAIL {recorded} has no digest in {args.record}")
            failed += 1
            continue
        try:
            found = sha256(built)
        except OSError as error:
            print(f"release-digests: FAIL {built} cannot be read: {error}")
            failed += 1
            continue
        if found == digests[recorded]:
            print(f"release-digests: PASS {built} equals the released {recorded}")
        else:
            print(f"release-digests: FAIL {built} is {found[:16]}, the released {recorded} is {digests[recorded][:16]}")
            failed += 1
    print(f"release-digests: {len(args.file) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
