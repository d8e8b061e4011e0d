# Floorplan check on a broken layout

import argparse
import os
import subprocess
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

from utilization import read_layout, read_settings

# Each fault below must turn exactly these items of the check to FAIL
EXPECTED = [
    "revision A macro orientations",
    "revision A pairs face their channel",
    "revision A macro pins on tracks",
    "strip free of macros and halos",
    "revision B notch empty",
    "revision B north and south keep-out",
    "kept pins equal",
    "revision B pins on its tracks",
    "revision B macro pins on tracks",
    "revision B pairs face their channel",
    "revision A scan chains",
]


def move_pin(block, name, dx, dy):
    for bpin in block.findBTerm(name).getBPins():
        boxes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in bpin.getBoxes()]
        for box in list(bpin.getBoxes()):
            odb.dbBox.destroy(box)
        for layer, x0, y0, x1, y1 in boxes:
            odb.dbBox.create(bpin, layer, x0 + dx, y0 + dy, x1 + dx, y1 + dy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--revision-a", required=True)
    parser.add_argument("--revision-b", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    settings = read_settings(args.config)
    os.makedirs(args.out, exist_ok=True)
    block_a = read_layout(args.revision_a, settings)
    block_b = read_layout(args.revision_b, settings)
    dbu = block_a.getDbUnitsPerMicron()

    # Turn one table macro by 90 degrees and move the checkpoint pair into the strip
    tables = sorted((inst for inst in block_a.getInsts() if inst.getMaster().getName() == settings["FLOOR_TABLE_MACRO"]),
                    key=lambda inst: inst.getName())
    tables[0].setPlacementStatus("PLACED")
    tables[0].setOrient("R90")
    checkpoints = [inst for inst in block_a.getInsts() if inst.getMaster().getName() == settings["FLOOR_CKPT_MACRO"]]
    for inst in checkpoints:
        inst.setPlacementStatus("PLACED")
        x, y = inst.getLocation()
        inst.setLocation(x - round(10 * dbu), y)
    print(f"fault: {tables[0].getName()} turned R90, checkpoint pair moved 10 um west")

    # Break the first scan chain after its third flop
    # Follow the port's input buffer, if placement gave it one, to the first flop
    net = block_a.findBTerm("scan_in[0]").getNet()
    loads = []
    for _ in range(4):
        loads = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI"]
        if loads:
            break
        buffers = [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(buffers) != 1:
            break
        outputs = [iterm for iterm in buffers[0].getITerms() if iterm.isOutputSignal()]
        net = outputs[0].getNet()
    if not loads:
        print("bad floorplan: no scan flop found behind scan_in[0]")
        return 1
    victim = loads[0].getInst()
    for _ in range(3):
        following = victim.findITerm("QN").getNet()
        loads = [iterm for iterm in following.getITerms() if iterm.getMTerm().getName() == "SI"]
        if not loads:
            break
        victim = loads[0].getInst()
    victim.findITerm("SI").disconnect()
    print(f"fault: scan input of {victim.getName()} disconnected")

    # Put a cell in the notch, a north pin into the keep-out and a south pin off its track
    points = [(point.getX(), point.getY()) for point in block_b.getDieAreaPolygon().getPoints()]
    east = max(x for x, _ in points)
    top = max(y for _, y in points)
    cell = next(inst for inst in block_b.getInsts() if inst.getMaster().getName().startswith("SDF"))
    cell.setLocation(east - round(5 * dbu), top - round(5 * dbu))
    move_pin(block_b, "req_addr[0]", -round(15 * dbu), 0)
    move_pin(block_b, "upd_token[7]", 7, 0)
    print(f"fault: {cell.getName()} in the notch, req_addr[0] 15 um west, upd_token[7] 7 nm east")

    # Lift one table macro of revision B off its pin tracks
    lifted = sorted((inst for inst in block_b.getInsts() if inst.getMaster().getName() == settings["FLOOR_TABLE_MACRO"]),
                    key=lambda inst: inst.getName())[-1]
    lifted.setPlacementStatus("PLACED")
    x, y = lifted.getLocation()
    lifted.setLocation(x, y + 24)
    print(f"fault: {lifted.getName()} lifted 24 nm")

    bad_a = os.path.join(args.out, "a.def")
    bad_b = os.path.join(args.out, "b.def")
    odb.write_def(block_a, bad_a)
    odb.write_def(block_b, bad_b)

    # Run the check and hold it to the expected failures
    result = subprocess.run(os.environ.get("CHECK_COMMAND", "openroad -no_init -no_splash -exit -python").split()
                            + ["scripts/check_floorplan.py", "--config", args.config,
                               "--revision-a", bad_a, "--revision-b", bad_b],
                            capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith("check")]
    print("\n".join(lines))
    failed = {line[len("check: FAIL "):].split(":")[0] for line in lines if line.startswith("check: FAIL")}
    missing = [item for item in EXPECTED if item not in failed]
    extra = [item for item in sorted(failed) if item not in EXPECTED]
    for item in missing:
        print(f"bad floorplan: '{item}' did not fail")
    for item in extra:
        print(f"bad floorplan: '{item}' failed too")
    if result.returncode == 0:
        print("bad floorplan: the check exited 0 on a broken layout")
    problems = len(missing) + len(extra) + (result.returncode == 0)
    print(f"bad floorplan: {len(EXPECTED) - len(missing)} passed, {problems} failed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
