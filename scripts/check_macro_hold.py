# Hold cells at the macro inputs

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from utilization import read_layout, read_settings

BUFFER_PREFIXES = ("BUF", "HB")


def driver(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def hold_cells(block, prefix):
    # Walk back from each macro data pin through buffers, and name the hold cells met
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.getMTerm().getSigType() in ("CLOCK", "POWER", "GROUND"):
                continue
            cell = driver(iterm.getNet())
            for _ in range(32):
                if cell is None or not cell.getMaster().getName().startswith(BUFFER_PREFIXES):
                    break
                if cell.getName().startswith(prefix):
                    found.setdefault(cell.getName(), f"{inst.getName()}/{iterm.getMTerm().getName()}")
                source = single_input(cell)
                cell = driver(source.getNet()) if source is not None else None
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--prefix", default="hold", help="name start of the cells that hold repair inserts")
    parser.add_argument("--limit", type=int, default=0)
    parser.add_argument("layouts", nargs="+")
    args = parser.parse_args()
    settings = read_settings(args.config)
    failed = 0
    for path in args.layouts:
        print(f"check_macro_hold: reading {path}", flush=True)
        block = read_layout(path, settings)
        macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
        if not macros:
            print(f"check_macro_hold: FAIL {path}: no macros")
            failed += 1
            continue
        found = hold_cells(block, args.prefix)
        status = "PASS" if len(found) <= args.limit else "FAIL"
        examples = ", ".join(f"{cell} before {pin}" for cell, pin in sorted(found.items())[:3])
        print(f"check_macro_hold: {status} {path}: {len(found)} hold cells on the inputs of {len(macros)} macros, "
              f"limit {args.limit}{': ' + examples if examples else ''}")
        failed += status == "FAIL"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
