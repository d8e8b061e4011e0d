# Digests of two builds of one layout

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from release_manifest import digest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--first", required=True, help="folder of the first build of the revision")
    parser.add_argument("--second", required=True, help="folder of the second build")
    parser.add_argument("names", nargs="+", help="files to compare, such as final.def")
    args = parser.parse_args()

    # Hash each file of both builds
    differing = 0
    for name in args.names:
        first = os.path.join(args.first, name)
        second = os.path.join(args.second, name)
        if not (os.path.isfile(first) and os.path.isfile(second)):
            print(f"repeat: FAIL {name} is missing from {first if not os.path.isfile(first) else second}")
            differing += 1
            continue
        print(f"repeat: hashing {first} and {second}", flush=True)
        first_sha = digest(first)
        second_sha = digest(second)
        verdict = "equal" if first_sha == second_sha else "not equal"
        print(f"repeat: {name} {verdict}, {first_sha} and {second_sha}")
        differing += first_sha != second_sha
    print(f"repeat: {'PASS' if not differing else 'FAIL'} {len(args.names) - differing} of {len(args.names)} "
          f"files equal in {args.first} and {args.second}")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
