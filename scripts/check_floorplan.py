# Floorplan and scan check

import argparse
import bisect
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from utilization import die_points, polygon_area, read_layout, read_settings, utilization

GOOD_ORIENTATIONS = {"R0", "MX", "MY", "R180"}
EDGE_GROUPS = {
    "req_": {"north"},
    "rsp_": {"north", "notch"},
    "upd_": {"south"},
    "clk": {"south"},
    "rst_n": {"south"},
    "rdr_": {"west"},
    "reg_": {"east"},
    "scan_": {"east"},
}


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        status = "PASS" if ok else "FAIL"
        print(f"check: {status} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"layer {name} is not a metal layer")
    return int(match.group(1))


def outline(block):
    # Return the outline numbers of the notched die: west, east, top, notch corner
    points = die_points(block)
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        raise ValueError(f"die is not a rectangle with one corner notch: {points}")
    west, notch_x, east = xs
    south, notch_y, top = ys
    if (east, top) in points or (notch_x, notch_y) not in points:
        raise ValueError(f"die notch is not in the north-east corner: {points}")
    return {"west": west, "east": east, "south": south, "top": top, "notch_x": notch_x, "notch_y": notch_y}


def pin_side(box, shape, standoff=0):
    # Name the die edge that a pin shape touches, or stands off by at most the notch standoff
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
    return "inside"


def pins(block):
    result = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        result[bterm.getName()] = shapes
    return result


def track_grid(block, layer_name):
    layer = block.getDataBase().getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    if grid is None:
        return None
    return grid.getGridX(), grid.getGridY()


TRACKS = {}


def on_track(block, shape):
    layer_name, x0, y0, x1, y1 = shape
    if layer_name not in TRACKS:
        grids = track_grid(block, layer_name)
        TRACKS[layer_name] = (set(grids[0]), set(grids[1])) if grids else (set(), set())
    layer = block.getDataBase().getTech().findLayer(layer_name)
    if layer.getDirection() == "VERTICAL":
        return (x0 + x1) // 2 in TRACKS[layer_name][0]
    return (y0 + y1) // 2 in TRACKS[layer_name][1]


def routed_above(def_path, top):
    # Name the signal nets of a DEF that have wiring above a metal level
    found = set()
    in_nets = False
    name = None
    with open(def_path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                in_nets = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if not in_nets:
                continue
            if words[0] == "-":
                name = words[1]
            for word in words:
                match = re.fullmatch(r"M(\d+)", word)
                if match and int(match.group(1)) > top:
                    found.add(name)
    return found


def clock_root(net):
    for _ in range(64):
        if net is None:
            return ""
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        following = None
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            for source in iterm.getInst().getITerms():
                if source.isInputSignal() and source.getMTerm().getName() in ("A", "CLK"):
                    following = source.getNet()
        net = following
    return ""


def sync_instances(settings):
    pattern = re.compile(r"\b" + settings["SCAN_SYNC_MODULE"] + r"\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(")
    found = set()
    for path in glob.glob("rtl/*.sv"):
        with open(path) as source:
            found.update(pattern.findall(source.read()))
    return found


def sync_first_stages(block, instances):
    # The first stage of a synchronizer is its flop whose data comes from outside it
    groups = {}
    for inst in block.getInsts():
        if not inst.getMaster().isSequential():
            continue
        parts = re.split(r"[./]", inst.getName())
        for depth, part in enumerate(parts):
            if re.sub(r"\[.*$", "", part) in instances:
                groups.setdefault(".".join(parts[: depth + 1]), []).append(inst)
                break
    first = set()
    for members in groups.values():
        names = {inst.getName() for inst in members}
        for inst in members:
            if not any(driver in names for driver in data_sources(inst.findITerm("D").getNet())):
                first.add(inst.getName())
    return first


def data_sources(net):
    # Name the cells that drive a net, looking back through buffers and inverters
    sources = set()
    for _ in range(8):
        if net is None:
            break
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            break
        driver = drivers[0]
        sources.add(driver.getName())
        if not driver.getMaster().getName().startswith(("BUF", "INV", "HB")):
            break
        inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return sources


def scan_loads(net):
    # Scan inputs and output ports that a net reaches, through buffers and inverters
    loads = []
    ports = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if iterm.getMTerm().getName() == "SI":
                loads.append(iterm)
            elif master.startswith(("BUF", "INV", "HB")):
                output = [pin for pin in iterm.getInst().getITerms() if pin.isOutputSignal()]
                pending += [pin.getNet() for pin in output]
    return loads, ports


def trace_chain(block, index):
    # Follow scan_in[index] through SI and QN to a port
    start = block.findBTerm(f"scan_in[{index}]")
    if start is None or start.getNet() is None:
        return None, "scan input unconnected"
    net = start.getNet()
    chain = []
    seen = set()
    while True:
        loads, ports = scan_loads(net)
        if not loads:
            return chain, ", ".join(sorted(ports)) if ports else "no scan output"
        if len(loads) > 1:
            return chain, f"net {net.getName()} feeds {len(loads)} scan inputs"
        inst = loads[0].getInst()
        if inst.getName() in seen:
            return chain, "loop"
        seen.add(inst.getName())
        chain.append(inst)
        net = inst.findITerm("QN").getNet()
        if net is None:
            return chain, f"{inst.getName()} QN unconnected"


def check_revision(checker, label, block, settings, target, final):
    dbu = block.getDbUnitsPerMicron()
    margin = round(float(settings["FLOOR_CORE_MARGIN"]) * dbu)
    figures = utilization(block, margin)
    # A placed layout has yet to get its tree and repair cells, so it is held only below the band
    tolerance = 100.0 * float(settings["FLOOR_UTIL_TOLERANCE"])
    in_band = figures["utilization_pct"] <= target + tolerance
    if final:
        in_band = in_band and figures["utilization_pct"] >= target - tolerance
    checker.item(f"{label} utilization", in_band,
                 f"{figures['utilization_pct']:.2f}% ({figures['used_um2']:.1f} of {figures['core_um2']:.1f} um2), "
                 f"target {target:.0f}% +/- {tolerance:.1f}" + ("" if final else ", upper bound only before routing"))

    shape = outline(block)
    notch = (shape["notch_x"], shape["notch_y"], shape["east"], shape["top"])

    # Notch empty of cells, pins and wires
    def in_notch(x0, y0, x1, y1):
        return min(x1, notch[2]) > max(x0, notch[0]) and min(y1, notch[3]) > max(y0, notch[1])

    intruders = []
    for inst in block.getInsts():
        box = inst.getBBox()
        if in_notch(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            intruders.append(inst.getName())
    for name, shapes in pins(block).items():
        if any(in_notch(*shape[1:]) for shape in shapes):
            intruders.append(name)
    for net in block.getNets():
        for swire in net.getSWires():
            if any(in_notch(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in swire.getWires()):
                intruders.append(f"{net.getName()} supply wire")
    checker.item(f"{label} notch empty", not intruders, f"{len(intruders)} objects inside, first {intruders[:3]}")

    # Macro orientations
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    bad = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in GOOD_ORIENTATIONS]
    checker.item(f"{label} macro orientations", not bad and macros,
                 f"{len(macros)} macros, {len(bad)} not in R0, MX, MY, R180 {bad[:3]}")

    # Macro pins on the tracks of their layer
    off_track = []
    for inst in macros:
        master = inst.getMaster()
        _, y = inst.getLocation()
        flipped = inst.getOrient() in ("MX", "R180")
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            box = mterm.getMPins()[0].getGeometry()[0]
            center = (box.yMin() + box.yMax()) // 2
            center = y + (master.getHeight() - center if flipped else center)
            layer = box.getTechLayer()
            tracks = TRACKS.setdefault(("macro", layer.getName()), set(block.findTrackGrid(layer).getGridY()))
            if center not in tracks:
                off_track.append(f"{inst.getName()}/{mterm.getName()}")
            x, _ = inst.getLocation()
            mirrored = inst.getOrient() in ("MY", "R180")
            pin_x0 = x + (master.getWidth() - box.xMax() if mirrored else box.xMin())
            pin_x1 = x + (master.getWidth() - box.xMin() if mirrored else box.xMax())
            above = block.getDataBase().getTech().findRoutingLayer(layer.getRoutingLevel() + 1)
            columns = TRACKS.setdefault(("above", above.getName()), sorted(block.findTrackGrid(above).getGridX()))
            if any(pin_x0 <= column <= pin_x1 for column in columns[bisect.bisect_left(columns, pin_x0) - 1:][:3]):
                off_track.append(f"{inst.getName()}/{mterm.getName()} under {above.getName()}")
    checker.item(f"{label} macro pins on tracks", not off_track,
                 f"{len(off_track)} macro pins off their layer's tracks or under a track of the layer above {off_track[:3]}")

    # Pairs facing their channels
    pairs = {}
    for inst in macros:
        parts = re.split(r"[./]", inst.getName())
        key = ".".join(parts[:-2]) if inst.getMaster().getName() == settings["FLOOR_TABLE_MACRO"] else "checkpoint"
        pairs.setdefault(key, []).append(inst)
    unfaced = []
    for key, members in pairs.items():
        members.sort(key=lambda inst: inst.getBBox().xMin())
        if len(members) != 2:
            unfaced.append(f"{key} has {len(members)} macros")
            continue
        west_macro, east_macro = members
        faced = (west_macro.getOrient() in ("MY", "R180") and east_macro.getOrient() in ("R0", "MX")
                 and west_macro.getBBox().yMin() == east_macro.getBBox().yMin()
                 and west_macro.getBBox().xMax() < east_macro.getBBox().xMin())
        if not faced:
            unfaced.append(f"{key} {west_macro.getOrient()} {east_macro.getOrient()}")
    checker.item(f"{label} pairs face their channel", not unfaced,
                 f"{len(pairs)} pairs, {len(unfaced)} not facing {unfaced[:3]}")
    tables = len([key for key in pairs if key != "checkpoint"])
    checker.item(f"{label} table tiles", int(settings["FLOOR_TABLES_MIN"]) + 1 <= tables <= int(settings["FLOOR_TABLES_MAX"]) + 1,
                 f"{tables} tiles for {tables - 1} tagged tables and the base")

    return shape, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--revision-a", required=True)
    parser.add_argument("--revision-b", required=True)
    parser.add_argument("--routed", action="store_true", help="also hold every port's net to have wires")
    args = parser.parse_args()
    settings = read_settings(args.config)
    checker = Checker()
    print(f"check: reading {args.revision_a} and {args.revision_b}", flush=True)
    block_a = read_layout(args.revision_a, settings)
    block_b = read_layout(args.revision_b, settings)
    dbu = block_a.getDbUnitsPerMicron()

    shape_a, macros_a = check_revision(checker, "revision A", block_a, settings,
                                       100.0 * float(settings["FLOOR_UTIL_TARGET_A"]), args.routed)
    shape_b, macros_b = check_revision(checker, "revision B", block_b, settings,
                                       100.0 * float(settings["FLOOR_UTIL_TARGET_B"]), args.routed)

    # Strip
    strip = shape_b["west"] - shape_a["west"]
    unit = round(float(settings["FLOOR_STRIP_PITCH"]) * dbu)
    base_area = polygon_area(die_points(block_a))
    strip_area = strip * (shape_a["top"] - shape_a["south"])
    same_frame = all(shape_a[key] == shape_b[key] for key in ("east", "south", "top", "notch_x", "notch_y"))
    checker.item("strip width", strip > 0 and strip % unit == 0,
                 f"{strip / dbu:.3f} um, {strip / unit:.2f} units of {unit / dbu:.2f} um")
    share = float(settings["FLOOR_STRIP_SHARE"])
    share_tolerance = float(settings["FLOOR_STRIP_SHARE_TOLERANCE"])
    checker.item("strip share", abs(strip_area - share * base_area) <= share_tolerance * base_area,
                 f"{strip_area / dbu / dbu:.3f} of {base_area / dbu / dbu:.3f} um2, {100.0 * strip_area / base_area:.4f}%")
    checker.item("revision B in the frame of revision A", same_frame,
                 f"east {shape_b['east'] / dbu:.3f}, top {shape_b['top'] / dbu:.3f}, notch ({shape_b['notch_x'] / dbu:.3f}, "
                 f"{shape_b['notch_y'] / dbu:.3f}) um")
    intrusions = []
    for inst in macros_a:
        box = inst.getBBox()
        halo = inst.getHalo()
        west_edge = box.xMin() - (halo.xMin() if halo is not None else 0)
        if west_edge < shape_b["west"]:
            intrusions.append(inst.getName())
    checker.item("strip free of macros and halos", not intrusions, f"{len(intrusions)} macros or halos in it {intrusions[:3]}")

    # Outline proportions
    width = shape_a["east"] - shape_a["west"]
    height = shape_a["top"] - shape_a["south"]
    notch_width = shape_a["east"] - shape_a["notch_x"]
    notch_height = shape_a["top"] - shape_a["notch_y"]
    aspect = float(settings["FLOOR_ASPECT"])
    aspect_band = float(settings["FLOOR_ASPECT_BAND"])
    row = round(0.27 * dbu)
    checker.item("outline proportions", abs(width / height - aspect) <= aspect_band
                 and abs(3 * notch_width / width - 1) < 0.02 and abs(4 * notch_height - height) <= 2 * row,
                 f"{width / dbu:.3f} x {height / dbu:.3f} um ({width / height:.3f}:1), notch {notch_width / dbu:.3f} x "
                 f"{notch_height / dbu:.3f} um ({notch_width / width:.4f} of the width, {notch_height / height:.4f} of the height)")

    # Pin sides, keep-out, kept pins and tracks
    keepout = shape_b["west"] + round(float(settings["FLOOR_KEEPOUT_SHARE"]) * (shape_b["east"] - shape_b["west"]))
    standoff = round(float(settings["FLOOR_NOTCH_PIN_STANDOFF"]) * dbu)
    pins_a = pins(block_a)
    pins_b = pins(block_b)
    for label, block, shape, found in (("revision A", block_a, shape_a, pins_a), ("revision B", block_b, shape_b, pins_b)):
        wrong = []
        close = []
        for name, shapes in found.items():
            group = next((prefix for prefix in EDGE_GROUPS if name.startswith(prefix) or name == prefix), None)
            if group is None or not shapes:
                wrong.append(f"{name} unplaced or unknown")
                continue
            for layer_name, x0, y0, x1, y1 in shapes:
                side = pin_side((x0, y0, x1, y1), shape, standoff)
                if side not in EDGE_GROUPS[group]:
                    wrong.append(f"{name} on {side}")
                if side in ("north", "south") and x0 < keepout:
                    close.append(name)
        checker.item(f"{label} pin sides", not wrong, f"{len(found)} ports, {len(wrong)} on a wrong side {wrong[:3]}")
        checker.item(f"{label} north and south keep-out", not close,
                     f"{len(close)} pins west of {keepout / dbu:.3f} um {close[:3]}")
    moved = [name for name in pins_a if not name.startswith("rdr_") and pins_a[name] != pins_b.get(name)]
    checker.item("kept pins equal", not moved, f"{len(moved)} north, south, east or notch pins differ {moved[:3]}")
    off_track = [name for name, shapes in pins_b.items() for shape in shapes if not on_track(block_b, shape)]
    checker.item("revision B pins on its tracks", not off_track, f"{len(off_track)} off track {off_track[:3]}")
    west_a = sorted((shapes[0][2], name) for name, shapes in pins_a.items() if name.startswith("rdr_"))
    west_b = sorted((shapes[0][2], name) for name, shapes in pins_b.items() if name.startswith("rdr_"))
    checker.item("west pins in order and at their heights", west_a == west_b and west_a,
                 f"{len(west_a)} pins, {'same' if west_a == west_b else 'different'} order and heights")

    # Port nets routed
    if args.routed:
        for label, block in (("revision A", block_a), ("revision B", block_b)):
            # Skip inputs that nothing reads, such as the ignored address bits 4 to 0
            bare = [bterm.getName() for bterm in block.getBTerms()
                    if bterm.getSigType() not in ("POWER", "GROUND")
                    and (bterm.getNet() is None
                         or (bterm.getNet().getWire() is None and len(bterm.getNet().getITerms()) > 0))]
            checker.item(f"{label} port nets routed", not bare,
                         f"{len(block.getBTerms())} ports, {len(bare)} whose net has no wires {bare[:3]}")

    # Scan chains
    instances = sync_instances(settings)
    checker.item("synchronizers found", bool(instances), f"{sorted(instances)}")
    chain_count = int(settings["SCAN_CHAINS_CORE"]) + int(settings["SCAN_CHAINS_PORT"])
    for label, block in (("revision A", block_a), ("revision B", block_b)):
        first_stages = sync_first_stages(block, instances)
        flops = [inst for inst in block.getInsts()
                 if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith("ICG")]
        plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
        checker.item(f"{label} every flop a scan flop", not plain and flops,
                     f"{len(flops)} flops, {len(plain)} without scan {plain[:3]}")
        on_chain = {}
        problems = []
        for index in range(chain_count):
            chain, end = trace_chain(block, index)
            if chain is None or f"scan_out[{index}]" not in end.split(", "):
                problems.append(f"chain {index} ends at {end}")
                continue
            shared = block.findBTerm(f"scan_out[{index}]").getNet()
            if shared is not None and len(shared.getBTerms()) > 1:
                problems.append(f"scan_out[{index}] shares its net with another port")
            clocks = {clock_root(inst.findITerm("CLK").getNet()) for inst in chain}
            expected = settings["SCAN_CORE_CLOCK"] if index < int(settings["SCAN_CHAINS_CORE"]) else settings["SCAN_PORT_CLOCK"]
            if clocks != {expected}:
                problems.append(f"chain {index} clocked by {sorted(clocks)}")
            if chain and chain[-1].getName() in first_stages:
                problems.append(f"chain {index} ends on synchronizer stage {chain[-1].getName()}")
            for inst in chain:
                on_chain[inst.getName()] = on_chain.get(inst.getName(), 0) + 1
            print(f"check: chain {index} on {expected}: {len(chain)} flops", flush=True)
        missing = [inst.getName() for inst in flops if on_chain.get(inst.getName(), 0) != 1]
        checker.item(f"{label} scan chains", not problems and not missing,
                     f"{chain_count} chains, {len(on_chain)} flops on them, {len(missing)} flops on none, "
                     f"{len(first_stages)} synchronizer first stages; {problems[:3]} {missing[:3]}")

    # Routing layers
    top_signal = layer_number(settings["PLACE_SIGNAL_LAYERS"].split("-")[1])
    top_clock = layer_number(settings["PLACE_CLOCK_LAYERS"].split("-")[1])
    checker.item("routing layer settings", top_signal <= 7 and top_clock <= 7,
                 f"signals to M{top_signal}, clocks to M{top_clock}")
    for label, path, found in (("revision A", args.revision_a, pins_a), ("revision B", args.revision_b, pins_b)):
        high = {name for name, shapes in found.items() if any(layer_number(shape[0]) > 7 for shape in shapes)}
        high.update(routed_above(path, 7))
        checker.item(f"{label} signals on M1 to M7", not high, f"{len(high)} signal pins or nets above M7 {sorted(high)[:3]}")

    print(f"check_floorplan: {checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
