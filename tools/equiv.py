# Equivalence of a netlist and the RTL

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]
MACROS = ["fakeregfile_128x64", "fakeram7_64x256"]
CLOCKS = ["clk", "reg_clk"]
SCAN_OUTPUT = "scan_out"


def liberty_files():
    files = []
    folder = os.path.join(PLATFORM, "lib", "NLDM")
    for threshold in THRESHOLDS:
        for group in GROUPS:
            prefix = f"asap7sc7p5t_{group}_{threshold}_SS_nldm_"
            matches = sorted(name for name in os.listdir(folder) if name.startswith(prefix))
            if not matches:
                sys.exit(f"equiv: no {prefix}* Liberty in {folder}")
            files.append(os.path.join(folder, matches[0]))
    files += [os.path.join(folder, f"{macro}.lib") for macro in MACROS]
    return files


def remove_output(text, port):
    """Turn an output port of the top module into a plain wire."""
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("equiv: no module header in the netlist")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"equiv: the netlist has no port {port}")
    ports.remove(port)
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
    if count != 1:
        sys.exit(f"equiv: no output declaration of {port} in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", default="design.json", help="design description whose RTL and bench are taken")
    parser.add_argument("--work", required=True)
    parser.add_argument("--hints", default="build/synth/stages")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=3600)
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--eqcheck", default="eqcheck")
    args = parser.parse_args()

    # Read the RTL list
    with open(args.design) as channel:
        design = json.load(channel)
    rtl = [os.path.realpath(path) for path in design["files"]]

    # Start a clean work folder
    # The checker refuses paths through links and inputs in its own folder, so it runs in
    # the real folder with its inputs one folder below.
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)

    # Copy the netlist without the scan outputs
    with open(args.netlist) as channel:
        netlist = channel.read()
    with open(os.path.join(inputs, "netlist.v"), "w") as channel:
        channel.write(remove_output(netlist, SCAN_OUTPUT))
    print(f"equiv: netlist {args.netlist}, {len(netlist) // 1024} kB, {SCAN_OUTPUT} taken off")

    # Write the reference without the scan outputs
    libraries = liberty_files()
    command = [args.gatesyn, "ref", "--top", design["top"]]
    for library in libraries:
        command += ["--lib", library]
    command += ["--remove-port", SCAN_OUTPUT, "--findings", "in/ref.findings", "-o", "in/ref.v"] + rtl
    with open(os.path.join(work, "ref.log"), "w") as log:
        result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(open(os.path.join(work, "ref.log")).read()[-3000:])
        sys.exit(f"equiv: the reference was not written (exit {result.returncode})")
    with open(os.path.join(inputs, "ref.findings")) as channel:
        findings = [line.split()[0] for line in channel if line.strip()]
    print("equiv: reference findings " + ", ".join(f"{kind} {findings.count(kind)}" for kind in sorted(set(findings))))

    # Write the job
    # The scan enable is held at 0, so the scan paths are not compared. Both clocks are listed,
    # and the pulse rule is off because two clocks meet here. Crossings are checked elsewhere.
    hints = os.path.realpath(args.hints)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{design['top']}'",
        f"verilog_design2_top: '{design['top']}'",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in libraries) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(CLOCKS) + "]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if os.path.isdir(hints):
        job.append(f"hints: ['{hints}']")
    else:
        print(f"equiv: no hints in {args.hints}")
    with open(os.path.join(work, "job.yaml"), "w") as channel:
        channel.write("\n".join(job) + "\n")

    # Run the proof
    print(f"equiv: proving on {args.threads} threads, at most {args.budget} s, log in {work}/eqcheck.log")
    # Show the checker's progress, its verdict and its first findings as they come
    start = time.time()
    shown = 0
    with open(os.path.join(work, "eqcheck.out"), "w") as output:
        process = subprocess.Popen([args.eqcheck, "--config", "job.yaml"], cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            output.write(line)
            if re.search(r"at work|Verdict|Found difference", line) or ("diagnosis" in line and shown < 8):
                shown += "diagnosis" in line
                print(f"  {line.rstrip()[:400]}", flush=True)
        process.wait()
    seconds = time.time() - start

    # Judge the exit
    meanings = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "netlist refused",
                4: "job, library or reference refused", 5: "the checker could not run"}
    verdict = meanings.get(process.returncode, f"exit {process.returncode}")
    print(f"equiv: {verdict} in {seconds:.0f} s")
    with open(os.path.join(work, "result.txt"), "w") as channel:
        channel.write(f"netlist {os.path.realpath(args.netlist)}\nexit {process.returncode}\nverdict {verdict}\n"
                      f"seconds {seconds:.0f}\n")
    if process.returncode != 0:
        print("EQUIV FAIL")
        sys.exit(1)
    print("EQUIV PASS")


if __name__ == "__main__":
    main()
