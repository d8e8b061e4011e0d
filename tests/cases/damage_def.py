# Layout with one planted fault

import argparse
import os
import re
import sys

PLACEMENT = re.compile(r"(\+\s*(?:FIXED|PLACED)\s*\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\)\s*)(\w+)")


def plain_name(word):
    return word.replace("\\", "")


# Shift the placement of one pin
def move_pin(lines, name, dx, dy):
    in_pins = False
    current = None
    moved = 0
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PINS"]:
            in_pins = True
        elif words[:2] == ["END", "PINS"]:
            break
        if not in_pins:
            continue
        if words[:1] == ["-"]:
            current = plain_name(words[1])
        match = PLACEMENT.search(line)
        if current == name and match:
            x = int(match.group(2)) + dx
            y = int(match.group(4)) + dy
            lines[number] = line[:match.start(2)] + str(x) + match.group(3) + str(y) + line[match.end(4):]
            print(f"damage: pin {name} moved from ({match.group(2)}, {match.group(4)}) to ({x}, {y})")
            moved += 1
    return moved


# Give one component another orientation
def turn_component(lines, name, orientation):
    in_components = False
    current = None
    turned = 0
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        if not in_components:
            continue
        if words[:1] == ["-"]:
            current = plain_name(words[1])
        match = PLACEMENT.search(line)
        if current == name and match:
            lines[number] = line[:match.start(6)] + orientation + line[match.end(6):]
            print(f"damage: {name} turned from {match.group(6)} to {orientation}")
            turned += 1
    return turned


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--move-pin", nargs=3, metavar=("NAME", "DX", "DY"), help="shift in DEF units")
    parser.add_argument("--turn", nargs=2, metavar=("INSTANCE", "ORIENTATION"), help="DEF orientation, such as W")
    args = parser.parse_args()
    if bool(args.move_pin) == bool(args.turn):
        sys.exit("damage: give exactly one of --move-pin and --turn")
    print(f"damage: reading {args.def_path}", flush=True)
    with open(args.def_path) as channel:
        lines = channel.readlines()

    # Plant the fault
    if args.move_pin:
        name, dx, dy = args.move_pin
        count = move_pin(lines, name, int(dx), int(dy))
    else:
        name, orientation = args.turn
        count = turn_component(lines, name, orientation)
    if count != 1:
        sys.exit(f"damage: {name} placed {count} times in {args.def_path}, expected once")

    # Replace the file rather than write into it, so that a link to the original build is never written
    planted = args.def_path + ".planted"
    with open(planted, "w") as channel:
        channel.writelines(lines)
    os.replace(planted, args.def_path)
    print(f"damage: wrote {args.def_path}")


if __name__ == "__main__":
    main()
