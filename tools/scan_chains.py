# Scan chains traced through a netlist

import argparse
import glob
import os
import re
import sys

MODEL_FOLDER = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"


def cell_pins():
    """Output pins of each kit cell, by cell name without its threshold suffix."""
    outputs = {}
    files = glob.glob(os.path.join(MODEL_FOLDER, "asap7sc7p5t_*.v"))
    if not files:
        sys.exit(f"scan: no cell models in {MODEL_FOLDER}")
    for path in files:
        with open(path) as channel:
            text = channel.read()
        for name, body in re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b.*?;(.*?)^endmodule", text, re.S | re.M):
            declared = re.findall(r"^\s*output\s+([^;]+);", body, re.M)
            outputs[name] = {pin.strip() for line in declared for pin in line.split(",")}
    return outputs


def base_name(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def net_name(text):
    """One net, as a single name: an escaped name loses its backslash, a bit keeps its index."""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path):
        with open(path) as channel:
            text = channel.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
        if len(modules) != 1:
            sys.exit(f"scan: expected one module in {path}, found {len(modules)}")
        self.top, _, body = modules[0]
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        self.instances = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            self.read_statement(statement)

    def read_statement(self, statement):
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output"):
            match = re.match(r"(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
            direction, high, low, names = match.groups()
            for name in names.split(","):
                name = net_name(name)
                bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)
            return
        if keyword in ("wire", "supply0", "supply1"):
            return
        if keyword == "assign":
            match = re.match(r"assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r")\s*$", statement, re.S)
            if match is None:
                sys.exit(f"scan: unread assign: {statement[:120]}")
            self.aliases[net_name(match.group(1))] = net_name(match.group(2))
            return
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if match is None:
            sys.exit(f"scan: unread statement: {statement[:120]}")
        cell, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(" + IDENTIFIER + r"|[^()]*)\s*\)", connections):
            if net and not net.lstrip().startswith("{") and "'" not in net:
                pins[pin] = net_name(net)
        self.instances[net_name(name)] = (cell, pins)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def index_drivers(netlist, outputs):
    """The cell and pin that drive each net."""
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        cell_outputs = outputs.get(base_name(cell), set())
        for pin, net in pins.items():
            if pin in cell_outputs:
                drivers[netlist.resolve(net)] = (name, pin)
    return drivers


def walk_back(netlist, drivers, net, through_gates):
    """Follow a net back through buffers and inverters (and clock gates) to a port or another cell."""
    parity = 0
    for _ in range(256):
        net = netlist.resolve(net)
        if net in netlist.inputs:
            return net, None, parity
        if net not in drivers:
            return net, "undriven", parity
        name, pin = drivers[net]
        cell, pins = netlist.instances[name]
        kind = base_name(cell)
        if BUFFER.match(kind):
            net = pins["A"]
        elif INVERTER.match(kind):
            parity ^= 1
            net = pins["A"]
        elif through_gates and CLOCK_GATE.match(kind):
            net = pins["CLK"]
        else:
            return net, name, parity
    return net, "loop", parity


def trace_chains(netlist, drivers, args):
    """Each chain from scan_in to scan_out as (index, clock, flops, parity), with the faults found."""
    faults = []

    # Find the flops
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    plain_flops = sorted(name for name, (cell, _) in netlist.instances.items() if PLAIN_FLOP.match(cell))
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")
    print(f"scan: {len(scan_flops)} scan flops")

    # Trace each chain back from its scan output
    chains = []
    on_chain = {}
    for index in range(args.chains):
        clock = args.port_clock if index == args.port_chain else args.core_clock
        net = f"scan_out[{index}]"
        parity = 0
        flops = []
        while True:
            net, name, step = walk_back(netlist, drivers, net, False)
            parity ^= step
            if name is None:
                break
            if name in ("undriven", "loop") or name not in scan_flops or drivers.get(netlist.resolve(net), (None, ""))[1] != "QN":
                faults.append(f"chain {index}: {net} comes from {name}, not from a scan flop's QN")
                break
            if name in on_chain:
                faults.append(f"chain {index}: {name} is already on chain {on_chain[name]}")
                break
            on_chain[name] = index
            flops.append(name)
            parity ^= 1
            net = netlist.instances[name][1].get("SI", "")
        if name is None and net != f"scan_in[{index}]":
            faults.append(f"chain {index}: starts at {net}, not at scan_in[{index}]")
        if not flops:
            faults.append(f"chain {index}: holds no flop")
        flops.reverse()

        # Check the clock and the scan enable of every flop
        for flop in flops:
            pins = netlist.instances[flop][1]
            root, stop, _ = walk_back(netlist, drivers, pins.get("CLK", ""), True)
            if stop is not None or root != clock:
                faults.append(f"chain {index}: {flop} is clocked from {stop or root}, not from {clock}")
                break
            enable, stop, enable_parity = walk_back(netlist, drivers, pins.get("SE", ""), False)
            if stop is not None or enable != args.scan_enable or enable_parity:
                faults.append(f"chain {index}: {flop} has its scan enable from {stop or enable}")
                break
        chains.append((index, clock, flops, parity))
        print(f"scan: chain {index} on {clock}, {len(flops)} flops, {'inverting' if parity else 'not inverting'}")

    # Find scan flops on no chain
    missing = sorted(scan_flops - set(on_chain))
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    return chains, on_chain, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--port-chain", type=int, default=15)
    parser.add_argument("--core-clock", default="clk")
    parser.add_argument("--port-clock", default="reg_clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--include", required=True, help="SystemVerilog include with the traced chains")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    outputs = cell_pins()
    drivers = index_drivers(netlist, outputs)
    print(f"scan: {args.netlist}, {len(netlist.instances)} instances")
    chains, on_chain, faults = trace_chains(netlist, drivers, args)

    # Write the report and the include
    with open(args.report, "w") as channel:
        for index, clock, flops, parity in chains:
            first = flops[0] if flops else "-"
            last = flops[-1] if flops else "-"
            channel.write(f"chain {index} clock {clock} length {len(flops)} inverting {parity} first {first} last {last}\n")
        for fault in faults:
            channel.write(f"fault {fault}\n")
    with open(args.include, "w") as channel:
        channel.write("// Chains traced from the netlist by tools/scan_chains.py\n")
        channel.write(f"localparam int CHAINS = {args.chains};\n")
        channel.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(len(flops)) for _, _, flops, _ in chains) + "};\n")
        channel.write("localparam bit CHAIN_INVERTING [CHAINS] = '{" + ", ".join(str(parity) for *_, parity in chains) + "};\n")
        channel.write("localparam bit CHAIN_ON_PORT_CLOCK [CHAINS] = '{"
                      + ", ".join("1" if clock == args.port_clock else "0" for _, clock, _, _ in chains) + "};\n")

    for fault in faults:
        print(f"scan: FAULT {fault}")
    if faults:
        sys.exit(f"scan: {len(faults)} faults in the chains")
    print(f"scan: {len(on_chain)} flops on {args.chains} chains")


if __name__ == "__main__":
    main()
