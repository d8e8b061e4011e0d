# Utilization on the notched outline

import argparse
import os
import sys

import odb

FILL_PREFIXES = ("FILLER", "DECAP")


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            line = line.strip()
            if not line.startswith("export "):
                continue
            name, _, value = line[len("export "):].partition("=")
            settings[name.strip().rstrip("?:").strip()] = value.strip()
    return settings


def read_layout(def_path, settings):
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    database = odb.dbDatabase.create()
    odb.read_lef(database, f"{platform}/lef/asap7_tech_1x_201209.lef")
    for flavor in settings["VT_FLAVORS"].split():
        odb.read_lef(database, f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef")
    for macro in (settings["FLOOR_TABLE_MACRO"], settings["FLOOR_CKPT_MACRO"]):
        odb.read_lef(database, f"{platform}/lef/{macro}.lef")
    chip = odb.read_def(database.getTech(), def_path)
    if chip is None:
        raise RuntimeError(f"cannot read {def_path}")
    return chip.getBlock()


def die_points(block):
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    if points[0] == points[-1]:
        points = points[:-1]
    return points


def polygon_area(points):
    total = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) // 2


def inset(points, margin):
    # Move each corner of an orthogonal polygon inward along both of its edges' normals
    sign = 1 if sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1])) > 0 else -1
    moved = []
    count = len(points)
    for index in range(count):
        previous = points[index - 1]
        current = points[index]
        following = points[(index + 1) % count]
        offset_x = 0
        offset_y = 0
        for (ax, ay), (bx, by) in ((previous, current), (current, following)):
            dx = (bx > ax) - (bx < ax)
            dy = (by > ay) - (by < ay)
            offset_x += -dy * sign
            offset_y += dx * sign
        moved.append((current[0] + offset_x * margin, current[1] + offset_y * margin))
    return moved


def utilization(block, margin):
    dbu = block.getDbUnitsPerMicron()
    core = polygon_area(inset(die_points(block), margin))
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(FILL_PREFIXES):
            continue
        used += master.getWidth() * master.getHeight()
    return {
        "core_um2": core / dbu / dbu,
        "used_um2": used / dbu / dbu,
        "utilization_pct": 100.0 * used / core,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("layouts", nargs="+")
    args = parser.parse_args()
    settings = read_settings(args.config)
    for path in args.layouts:
        block = read_layout(path, settings)
        margin = round(float(settings["FLOOR_CORE_MARGIN"]) * block.getDbUnitsPerMicron())
        figures = utilization(block, margin)
        print(f"utilization: {path}: {figures['used_um2']:.1f} um2 of cells, taps and macros "
              f"on {figures['core_um2']:.1f} um2 of core, {figures['utilization_pct']:.2f}%")


if __name__ == "__main__":
    sys.exit(main())
