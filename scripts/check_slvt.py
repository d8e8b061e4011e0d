# SLVT share of the standard cells

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from utilization import read_layout, read_settings

SKIPPED_PREFIXES = ("FILLER", "DECAP", "TAPCELL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("layouts", nargs="+")
    args = parser.parse_args()
    settings = read_settings(args.config)
    failed = 0
    for path in args.layouts:
        print(f"check_slvt: reading {path}", flush=True)
        block = read_layout(path, settings)
        cells = 0
        slvt = 0
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or master.getName().startswith(SKIPPED_PREFIXES):
                continue
            cells += 1
            if master.getName().endswith("_SL"):
                slvt += 1
        if cells == 0:
            print(f"check_slvt: FAIL {path}: no standard cells")
            failed += 1
            continue
        share = 100.0 * slvt / cells
        status = "PASS" if share <= args.limit else "FAIL"
        print(f"check_slvt: {status} {path}: {slvt} of {cells} cells SLVT, {share:.2f}%, limit {args.limit:.0f}%")
        failed += status == "FAIL"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
