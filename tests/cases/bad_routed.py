# Routed checks on broken inputs

import argparse
import os
import subprocess
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

from utilization import read_layout, read_settings

OPENROAD = os.environ.get("CHECK_OPENROAD", "openroad -no_init -no_splash -exit").split()


def run(label, command, expected, environment=None):
    # Run one check and hold it to the items that must fail
    print(f"bad routed: {label}: {' '.join(command)}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True, env={**os.environ, **(environment or {})})
    lines = [line for line in result.stdout.splitlines() if "PASS" in line or "FAIL" in line or "PENDING" in line]
    print("\n".join(lines))
    problems = 0
    if result.returncode == 0:
        print(f"bad routed: {label} exited 0 on a broken input")
        problems += 1
    for text in expected:
        if not any("FAIL" in line and text in line for line in lines):
            print(f"bad routed: {label} did not fail on '{text}'")
            problems += 1
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--def", dest="def_path", required=True, help="a routed DEF that passes the checks")
    parser.add_argument("--sdc", default="constraints/wadena_bpu_func.sdc")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    settings = read_settings(args.config)
    os.makedirs(args.out, exist_ok=True)
    block = read_layout(args.def_path, settings)
    database = block.getDataBase()
    dbu = block.getDbUnitsPerMicron()

    # Take one cell's supply off its net
    cell = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF"))
    supply = next(iterm for iterm in cell.getITerms() if iterm.getSigType() == "POWER")
    supply.disconnect()
    print(f"fault: {cell.getName()}/{supply.getMTerm().getName()} disconnected")

    # Take the wires off one signal net
    net = next(net for net in block.getNets() if net.getWire() is not None and net.getSigType() == "SIGNAL"
               and len(net.getITerms()) >= 2)
    odb.dbWire.destroy(net.getWire())
    print(f"fault: wires of {net.getName()} removed")

    # Move one macro onto another
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
    macros[0].setPlacementStatus("PLACED")
    macros[0].setLocation(*macros[1].getLocation())
    print(f"fault: {macros[0].getName()} moved onto {macros[1].getName()}")

    # Put a hold buffer before a macro input
    pin = next(iterm for iterm in macros[2].getITerms()
               if iterm.isInputSignal() and iterm.getMTerm().getSigType() == "SIGNAL" and iterm.getNet() is not None)
    old_net = pin.getNet()
    buffer = odb.dbInst.create(block, database.findMaster("BUFx2_ASAP7_75t_R"), "hold_case_0")
    buffer.setLocation(*macros[2].getLocation())
    buffer.setPlacementStatus("PLACED")
    new_net = odb.dbNet.create(block, "hold_case_net_0")
    pin.disconnect()
    pin.connect(new_net)
    buffer.findITerm("A").connect(old_net)
    buffer.findITerm("Y").connect(new_net)
    print(f"fault: hold_case_0 before {macros[2].getName()}/{pin.getMTerm().getName()}")

    # Turn two fifths of the logic cells to SLVT
    turned = 0
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL"))]
    for inst in cells[: 2 * len(cells) // 5]:
        name = inst.getMaster().getName()
        if name.endswith(("_R", "_L")):
            twin = database.findMaster(name.rsplit("_", 1)[0] + "_SL")
            if twin is not None:
                inst.swapMaster(twin)
                turned += 1
    print(f"fault: {turned} cells turned to SLVT")
    bad_def = os.path.join(args.out, "routed.def")
    odb.write_def(block, bad_def)

    # Drop the reset's bound and name a port that does not exist
    bad_sdc = os.path.join(args.out, "func.sdc")
    with open(args.sdc) as source, open(bad_sdc, "w") as target:
        for line in source:
            if line.startswith("set_max_delay") and "rst_n" in line and "reg_rst_n" not in line:
                continue
            target.write(line)
        target.write("set_false_path -to [get_ports no_such_port]\n")
    print("fault: constraints without the rst_n bound and with a port that does not exist")

    # Write a router report with one violation, a failing timing report and an empty pending list
    bad_drc = os.path.join(args.out, "drc.rpt")
    with open(bad_drc, "w") as report:
        report.write("violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (1.0, 1.0) - (1.1, 1.1) on Layer M2\n")
    bad_timing = os.path.join(args.out, "timing.txt")
    with open(bad_timing, "w") as report:
        report.write("mode func\ncorner FF\nsetup_wns_ps 12.0\nsetup_tns_ps 0.0\nhold_wns_ps -3.5\nhold_tns_ps -7.0\n")
    bad_pending = os.path.join(args.out, "pending")
    with open(bad_pending, "w") as pending:
        pending.write("wadena_bpu_b:routing  a row of the other revision\n")
    print("fault: one router violation, hold missed at FF, no pending row for them")

    # Run each check on its broken input
    problems = 0
    problems += run("check_routed", OPENROAD + ["scripts/check_routed.tcl"],
                    ["constraints match", "constrained endpoints", "legal macros", "connected supplies", "routed nets"],
                    {"CHECK_DEF": bad_def, "CHECK_SDC": bad_sdc})
    problems += run("check_slvt", OPENROAD + ["-python", "scripts/check_slvt.py", "--config", args.config, bad_def],
                    [bad_def])
    problems += run("check_macro_hold", OPENROAD + ["-python", "scripts/check_macro_hold.py", "--config", args.config,
                                                    bad_def], [bad_def])
    problems += run("check_results", [os.environ.get("PYTHON", "python3"), "scripts/check_results.py", "--name", "wadena_bpu_a",
                                      "--pending", bad_pending, "--drc", bad_drc, "--timing", bad_timing],
                    [bad_drc, "wadena_bpu_a:slack:hold/func/FF"])
    print(f"bad routed: {problems} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
