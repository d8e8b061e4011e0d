# Pin order document of both revisions

import argparse
import csv
import re
import sys
import textwrap

EDGE_TITLES = [("north", "North edge"), ("notch", "Notch edges"), ("south", "South edge"), ("east", "East edge")]
KEPT_EDGES = ["north", "notch", "south", "east"]
PIN_ITEMS = [
    "revision A notch empty",
    "revision B notch empty",
    "revision A pin sides",
    "revision B pin sides",
    "revision A north and south keep-out",
    "revision B north and south keep-out",
    "kept pins equal",
    "revision B pins on its tracks",
    "west pins in order and at their heights",
    "revision A port nets routed",
    "revision B port nets routed",
]
COMPARISON_ITEMS = PIN_ITEMS + ["strip width", "revision B in the frame of revision A"]
RANGE_LEAST = 6
LIST_MOST = 4


def nanometres(text):
    return round(float(text) * 1000)


def um(value):
    return f"{value / 1000:.3f}"


def read_pins(path):
    with open(path) as listing:
        rows = list(csv.DictReader(line for line in listing if not line.startswith("#")))
    if not rows or set(rows[0]) != {"pin", "direction", "edge", "layer", "x_um", "y_um"}:
        raise ValueError(f"{path} is not a pin list")
    for row in rows:
        row["x"] = nanometres(row["x_um"])
        row["y"] = nanometres(row["y_um"])
    return rows


def read_abstract(path):
    # Read the size, the pin shapes and the obstructions of the abstract
    size = None
    shapes = {}
    obstructions = {}
    target = None
    layer = None
    with open(path) as abstract:
        for line in abstract:
            words = line.split()
            if words[:1] == ["SIZE"]:
                size = (nanometres(words[1]), nanometres(words[3]))
            elif words[:1] == ["PIN"]:
                target = shapes.setdefault(words[1], [])
            elif words[:1] == ["OBS"]:
                target = obstructions
            elif words[:1] == ["END"] and len(words) == 1 and target is obstructions:
                target = None
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and target is not None:
                box = tuple(nanometres(value) for value in words[1:5])
                if target is obstructions:
                    obstructions.setdefault(layer, []).append(box)
                else:
                    target.append((layer, box))
    if size is None or not obstructions:
        raise ValueError(f"{path} has no SIZE or no obstructions")
    return size, shapes, obstructions


def read_comparison(path):
    items = {}
    with open(path) as summary:
        for line in summary:
            match = re.match(r"check: (PASS|FAIL) (.+?): (.*)$", line.rstrip("\n"))
            if match:
                items[match.group(2)] = (match.group(1), match.group(3))
    return items


def bus_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def runs(rows):
    # Cut an edge's pins into runs of one bus whose bits step by one, on one layer and one line
    groups = []
    for row in rows:
        bus, bit = bus_bit(row["pin"])
        if groups:
            last = groups[-1]
            last_bus, last_bit = bus_bit(last[-1]["pin"])
            step = bit - last_bit if bit is not None and last_bit is not None else None
            run_step = bus_bit(last[1]["pin"])[1] - bus_bit(last[0]["pin"])[1] if len(last) > 1 else step
            same_line = all(entry["y"] == row["y"] for entry in last) or all(entry["x"] == row["x"] for entry in last)
            if bus == last_bus and step in (1, -1) and step == run_step and row["layer"] == last[-1]["layer"] \
                    and same_line:
                last.append(row)
                continue
        groups.append([row])
    return groups


def pin_names(group):
    if len(group) == 1:
        return f"``{group[0]['pin']}``"
    bus, first = bus_bit(group[0]["pin"])
    return f"``{bus}[{first}:{bus_bit(group[-1]['pin'])[1]}]``"


def rows_of(group, start):
    # Give a run as a range with one pitch, or else as lists of its places
    moving = "x" if len({row["x"] for row in group}) > 1 else "y"
    steps = {second[moving] - first[moving] for first, second in zip(group, group[1:])}
    if len(group) >= RANGE_LEAST and len(steps) == 1:
        parts = [(0, group, f"{um(group[0][moving])} to {um(group[-1][moving])}, pitch {um(abs(steps.pop()))}")]
    else:
        parts = [(offset, group[offset:offset + LIST_MOST], None) for offset in range(0, len(group), LIST_MOST)]
    result = []
    for offset, part, places in parts:
        places = places or ", ".join(um(row[moving]) for row in part)
        first = start + offset
        order = str(first) if len(part) == 1 else f"{first} to {first + len(part) - 1}"
        x = places if moving == "x" else um(part[0]["x"])
        y = places if moving == "y" else um(part[0]["y"])
        result.append((order, pin_names(part), part[0]["layer"], x, y))
    return result


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def pin_table(rows):
    entries = []
    position = 1
    for group in runs(rows):
        entries += rows_of(group, position)
        position += len(group)
    return table(["Position", "Pins", "Layer", "x (um)", "y (um)"], entries)


def verdict(item):
    status, detail = item
    detail = re.sub(r" \[.*\]$", "", detail)
    return f"{status}, {detail}"


def title(text, underline):
    return [text, underline * len(text), ""]


def paragraph(text):
    return textwrap.wrap(text, 115) + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins-a", required=True)
    parser.add_argument("--pins-b", required=True)
    parser.add_argument("--abstract-a", required=True)
    parser.add_argument("--abstract-b", required=True)
    parser.add_argument("--comparison", required=True, help="output of the floorplan check with --routed")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    problems = []

    # Read both revisions and the comparison
    print(f"pin_order: reading {args.pins_a}, {args.pins_b} and {args.comparison}", flush=True)
    try:
        pins = {"A": read_pins(args.pins_a), "B": read_pins(args.pins_b)}
        abstracts = {"A": read_abstract(args.abstract_a), "B": read_abstract(args.abstract_b)}
        comparison = read_comparison(args.comparison)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"pin_order: FAIL cannot read the inputs: {error}")
        return 1

    # Take the comparison's verdicts and the shared frame
    for item in COMPARISON_ITEMS:
        if item not in comparison:
            problems.append(f"the comparison has no item '{item}'")
        elif comparison[item][0] != "PASS":
            problems.append(f"the comparison fails '{item}': {comparison[item][1]}")
    strip = re.match(r"([\d.]+) um", comparison.get("strip width", ("", ""))[1])
    frame = re.search(r"east ([\d.]+), top ([\d.]+), notch \(([\d.]+), ([\d.]+)\) um",
                      comparison.get("revision B in the frame of revision A", ("", ""))[1])
    keepout = re.search(r"west of ([\d.]+) um", comparison.get("revision B north and south keep-out", ("", ""))[1])
    kept_count = re.match(r"(\d+) north", comparison.get("kept pins equal", ("", ""))[1])
    if not (strip and frame and keepout and kept_count):
        problems.append("the comparison gives no strip width, frame, keep-out or kept pin count")
        for problem in problems:
            print(f"pin_order: FAIL {problem}")
        return 1
    west = {"A": 0, "B": nanometres(strip.group(1))}
    east, top, notch_x, notch_y = (nanometres(value) for value in frame.groups())
    keepout_x = nanometres(keepout.group(1))

    # Hold the lists to each other, since the document gives the kept edges once
    by_edge = {revision: {edge: [row for row in rows if row["edge"] == edge] for edge in KEPT_EDGES + ["west"]}
               for revision, rows in pins.items()}
    fields = ("pin", "direction", "edge", "layer", "x", "y")
    kept = {revision: [tuple(row[field] for field in fields) for edge in KEPT_EDGES for row in by_edge[revision][edge]]
            for revision in pins}
    if kept["A"] != kept["B"]:
        differing = [first[0] for first, second in zip(kept["A"], kept["B"]) if first != second]
        problems.append(f"{len(differing) or abs(len(kept['A']) - len(kept['B']))} kept pins differ between the lists, "
                        f"first {differing[:3]}")
    west_rows = {revision: by_edge[revision]["west"] for revision in pins}
    west_a = [(row["pin"], row["y"], row["x"] - west["A"]) for row in west_rows["A"]]
    west_b = [(row["pin"], row["y"], row["x"] - west["B"]) for row in west_rows["B"]]
    if west_a != west_b or not west_a:
        problems.append("the west pins differ in order, height or distance from the west edge")
    if len(pins["A"]) != sum(len(rows) for rows in by_edge["A"].values()):
        problems.append("revision A lists pins on no edge that the document knows")

    # Hold every pin shape to the keep-out and the notch, in the shared frame
    for revision, (size, shapes, obstructions) in abstracts.items():
        notch = (notch_x - west[revision], notch_y, east - west[revision], top)
        if size != (east - west[revision], top):
            problems.append(f"revision {revision}'s abstract is {size}, not {(east - west[revision], top)} nm")
        for layer, boxes in obstructions.items():
            for box in boxes:
                if min(box[2], notch[2]) > max(box[0], notch[0]) and min(box[3], notch[3]) > max(box[1], notch[1]):
                    problems.append(f"revision {revision}'s abstract obstructs the notch on {layer}")
        listed = {row["pin"]: row for row in pins[revision]}
        for name, boxes in shapes.items():
            if name not in listed:
                continue
            for layer, box in boxes:
                if listed[name]["edge"] in ("north", "south") and box[0] + west[revision] < keepout_x:
                    problems.append(f"{name} of revision {revision} lies west of the keep-out")
                if box[2] > notch[0] and box[3] > notch[1]:
                    problems.append(f"{name} of revision {revision} lies in the notch")
                centre = ((box[0] + box[2]) // 2 + west[revision], (box[1] + box[3]) // 2)
                if (layer, centre) != (listed[name]["layer"], (listed[name]["x"], listed[name]["y"])):
                    problems.append(f"{name} of revision {revision} is at {centre} on {layer} in the abstract")
        missing = sorted(set(listed) - set(shapes))
        if missing:
            problems.append(f"revision {revision}'s abstract lacks {len(missing)} listed pins, first {missing[:3]}")
    if problems:
        for problem in problems[:20]:
            print(f"pin_order: FAIL {problem}")
        print(f"pin_order: {len(problems)} problems, no document written")
        return 1

    # Measure the notch stand-off and the first pins east of the keep-out
    notch_pins = [box for name, boxes in abstracts["A"][1].items() for layer, box in boxes
                  if name in {row["pin"] for row in by_edge["A"]["notch"]}]
    standoff = min(min(notch_x - box[2] for box in notch_pins if box[2] <= notch_x),
                   min(notch_y - box[3] for box in notch_pins if box[3] <= notch_y))
    first_north = by_edge["A"]["north"][0]
    first_south = by_edge["A"]["south"][0]
    obstructed = sorted(abstracts["A"][2], key=lambda name: (not name.startswith("M"), name))
    size_a = abstracts["A"][0]
    size_b = abstracts["B"][0]

    # Write the document
    metals = sorted((name for name in obstructed if re.fullmatch(r"M\d+", name)), key=lambda name: int(name[1:]))
    lines = title("Wadena-BPU pin order", "=")
    lines += paragraph(
        "Wadena-BPU has the same 844 signal pins in both revisions. Revision B's die starts at the strip's east "
        f"edge, {um(west['B'])} um east of revision A's, in the coordinate frame that both revisions share. Every "
        "north, south, east and notch pin has the same layer and coordinates in both revisions, and the west pins "
        "keep their order and heights on revision B's west edge. You build against the places below, which "
        "give each pin's centre in the shared frame.")
    lines += paragraph(
        "This document is generated by ``scripts/pin_order.py`` (``make pin-order``) from the pin lists "
        "``views/wadena_bpu_a_pins.csv`` and ``views/wadena_bpu_b_pins.csv``, the abstracts "
        "``views/wadena_bpu_a.lef`` and ``views/wadena_bpu_b.lef``, and the pin comparison of the final layouts "
        "(``scripts/check_floorplan.py --routed``). Make it again after a layout changes rather than edit it.")
    lines += title("Outline", "-")
    notch_text = f"x {um(notch_x)} to {um(east)}, y {um(notch_y)} to {um(top)}"
    lines += table(["Figure", "Revision A", "Revision B"], [
        ("West edge (um)", um(west["A"]), um(west["B"])),
        ("East edge (um)", um(east), um(east)),
        ("Height (um)", um(top), um(top)),
        ("Abstract size (um)", f"{um(size_a[0])} x {um(size_a[1])}", f"{um(size_b[0])} x {um(size_b[1])}"),
        ("Notch (um)", notch_text, notch_text),
    ])
    lines.append("")
    lines += paragraph(
        "Each abstract counts from its own die's south-west corner, so revision B's abstract coordinates are "
        f"{um(west['B'])} um less than the x coordinates here. The abstracts obstruct the notched outline on "
        f"{metals[0]} to {metals[-1]} and on {len(obstructed) - len(metals)} base layers. No obstruction, pin or "
        "cell of the block lies in the notch, which holds the fetch unit's micro-BTB, and the notch pins stand "
        f"{um(standoff)} um inside the notch edges.")
    lines += title("Edges", "-")
    summary = []
    for edge, heading in EDGE_TITLES + [("west", "West edge")]:
        rows = by_edge["A"][edge]
        layers = ", ".join(sorted({row["layer"] for row in rows}))
        summary.append((heading.split()[0], len(rows), layers,
                        "same places" if edge != "west" else "same order and heights"))
    lines += table(["Edge", "Pins", "Layer", "In revision B"], summary)
    lines.append("")
    lines += paragraph(
        f"No north or south pin lies west of x = {um(keepout_x)} um, which is revision B's west edge plus a tenth "
        f"of its width. The first north pin, ``{first_north['pin']}``, is at x = {um(first_north['x'])} um, and the "
        f"first south pin, ``{first_south['pin']}``, at x = {um(first_south['x'])} um.")
    lines += paragraph(
        "In the tables below the pins of an edge are in order along it, from west to east on the north and south "
        "edges, from south to north on the east and west edges, and on the notch first along its west edge from "
        "south to north, then along its south edge from west to east. A bus range such as ``rsp_token[154:149]`` "
        "gives its bits in the order of the places. A range with a pitch has a pin at every pitch from its first "
        "place to its last. Where the pins stand at uneven steps, which follow the tracks, every place is listed.")
    for edge, heading in EDGE_TITLES:
        lines += title(heading, "-")
        lines += paragraph(f"These {len(by_edge['A'][edge])} pins are the same in both revisions.")
        lines += pin_table(by_edge["A"][edge])
        lines.append("")
    lines += title("West edge", "-")
    for revision in ("A", "B"):
        lines += paragraph(f"Revision {revision}:")
        lines += pin_table(west_rows[revision])
        lines.append("")
    lines += title("Comparison of the revisions", "-")
    lines += paragraph(
        f"The pin comparison of the final layouts found {kept_count.group(1)} kept pins that differ, and its pin "
        "items give these results.")
    lines += table(["Item", "Result"], [(item[0].upper() + item[1:], verdict(comparison[item])) for item in PIN_ITEMS])
    lines.append("")
    lines += paragraph(
        "``scripts/pin_order.py`` also compares the two pin lists and the abstracts. It writes this document only "
        "when the kept edges are equal, the west pins keep their order and heights, and every pin shape lies "
        "outside the keep-out and the notch and at its listed place.")
    while lines[-1] == "":
        lines.pop()
    with open(args.output, "w") as document:
        document.write("\n".join(lines) + "\n")
    counts = ", ".join(f"{len(by_edge['A'][edge])} {edge}" for edge in KEPT_EDGES + ["west"])
    print(f"pin_order: wrote {args.output} ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
