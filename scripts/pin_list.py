# Pin order of a revision

import argparse
import csv
import os
import re
import sys

EDGES = ["north", "south", "east", "west", "notch"]

# Pin shape corners under each DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def numbers(text):
    return [int(value) for value in re.findall(r"-?\d+", text)]


def read_def(path):
    # Read the units, the outline and the pins, and stop at the end of the pins
    # The DEF reader of the layout database aborts on a broken file, so the few sections
    # that the list needs are read here.
    units = None
    outline = None
    declared = None
    tokens = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    values = numbers(line)
                    outline = list(zip(values[0::2], values[1::2]))
                elif words[0] == "PINS":
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                break
            tokens += words
        else:
            raise ValueError("no PINS section, or it has no END PINS")
    if units is None or outline is None:
        raise ValueError("no UNITS or DIEAREA before the pins")

    # Split the section into one statement a pin
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    if current or len(statements) != declared:
        raise ValueError(f"{declared} pins declared, {len(statements)} complete statements read")

    pins = []
    for words in statements:
        if len(words) < 2 or words[0] != "-":
            raise ValueError(f"unreadable pin statement: {' '.join(words[:6])}")
        text = " ".join(words)
        use = re.search(r"\+ USE (\w+)", text)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        shapes = re.findall(r"\+ LAYER (\S+)(?: (?:MASK|SPACING|DESIGNRULEWIDTH) \d+)* "
                            r"(\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))", text)
        if direction is None or place is None or place.group(3) not in ORIENTATIONS or len(shapes) != 1:
            raise ValueError(f"pin {words[1]} lacks a direction, a placement or a single shape")
        layer, corners = shapes[0]
        x0, y0, x1, y1 = numbers(corners)
        turn = ORIENTATIONS[place.group(3)]
        origin_x = int(place.group(1))
        origin_y = int(place.group(2))
        (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
        box = (origin_x + min(ax, bx), origin_y + min(ay, by), origin_x + max(ax, bx), origin_y + max(ay, by))
        pins.append((words[1], direction.group(1).lower(), layer, box))
    return units, outline, pins


def notched_outline(points):
    # Name the corners of a rectangle with its north-east corner cut out
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(set(points)) != 6 or len(xs) != 3 or len(ys) != 3:
        raise ValueError(f"die is not a rectangle with one corner notch: {points}")
    west, notch_x, east = xs
    south, notch_y, top = ys
    if (east, top) in points or (notch_x, notch_y) not in points:
        raise ValueError(f"die notch is not in the north-east corner: {points}")
    return {"west": west, "east": east, "south": south, "top": top, "notch_x": notch_x, "notch_y": notch_y}


def edge_of(box, shape, standoff):
    # Name the edge that a pin touches; notch pins may stand off their edge by the standoff
    x0, y0, x1, y1 = box
    if y1 == shape["top"] and shape["west"] <= x0 and x1 <= shape["notch_x"]:
        return "north"
    if y0 == shape["south"]:
        return "south"
    if x0 == shape["west"]:
        return "west"
    if x1 == shape["east"] and y1 <= shape["notch_y"]:
        return "east"
    if shape["notch_x"] - standoff <= x1 <= shape["notch_x"] and y0 >= shape["notch_y"]:
        return "notch"
    if shape["notch_y"] - standoff <= y1 <= shape["notch_y"] and x0 >= shape["notch_x"]:
        return "notch"
    return None


def position(edge, shape, x, y):
    # Order the pins by x along horizontal edges and by y along vertical ones
    # The notch's vertical edge comes before its horizontal one.
    if edge in ("north", "south"):
        return (0, x)
    if edge in ("east", "west"):
        return (0, y)
    if x <= shape["notch_x"]:
        return (0, y)
    return (1, x)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--notch-standoff", type=float, required=True, help="um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the layout's pins and outline
    print(f"pin_list: reading {args.def_path}", flush=True)
    try:
        units, points, pins = read_def(args.def_path)
        shape = notched_outline(points)
    except (OSError, ValueError) as error:
        print(f"pin_list: FAIL cannot read {args.def_path}: {error}")
        return 1
    standoff = round(args.notch_standoff * units)

    # Find each pin's edge and centre
    rows = []
    stray = []
    for name, direction, layer, box in pins:
        edge = edge_of(box, shape, standoff)
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        if edge is None:
            stray.append(name)
            print(f"pin_list: FAIL {name} at ({x / units:.3f}, {y / units:.3f}) um lies on no edge")
            continue
        rows.append((EDGES.index(edge), position(edge, shape, x, y), name, direction, edge, layer,
                     x / units, y / units))
    if stray or not rows:
        print(f"pin_list: {len(rows)} pins on the edges, {len(stray)} on none, no list written")
        return 1

    # Write the list sorted by edge and position, under a line that names its generator
    rows.sort()
    with open(args.output, "w", newline="") as listing:
        listing.write(f"# Generated by scripts/pin_list.py from {os.path.basename(args.def_path)}\n")
        writer = csv.writer(listing)
        writer.writerow(["pin", "direction", "edge", "layer", "x_um", "y_um"])
        for _, _, name, direction, edge, layer, x, y in rows:
            writer.writerow([name, direction, edge, layer, f"{x:.3f}", f"{y:.3f}"])
    counts = ", ".join(f"{sum(1 for row in rows if row[4] == edge)} {edge}" for edge in EDGES)
    print(f"pin_list: wrote {len(rows)} pins to {args.output} ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
