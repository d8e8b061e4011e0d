#!/usr/bin/env python3
# Stub netlist for floorplan trials

import argparse
import pathlib
import re

CELL = "_ASAP7_75t_R"

PORTS = [
    ("input", "clk", 1),
    ("input", "rst_n", 1),
    ("input", "req_valid", 1),
    ("output", "req_ready", 1),
    ("input", "req_addr", 48),
    ("output", "rsp_valid", 1),
    ("output", "rsp_taken", 8),
    ("output", "rsp_conf", 16),
    ("output", "rsp_token", 288),
    ("input", "upd_valid", 1),
    ("output", "upd_ready", 1),
    ("input", "upd_addr", 48),
    ("input", "upd_branch", 8),
    ("input", "upd_taken", 8),
    ("input", "upd_mispredict", 8),
    ("input", "upd_token", 288),
    ("input", "rdr_valid", 1),
    ("input", "rdr_id", 6),
    ("input", "reg_clk", 1),
    ("input", "reg_rst_n", 1),
    ("input", "reg_req", 1),
    ("input", "reg_write", 1),
    ("input", "reg_addr", 8),
    ("input", "reg_wdata", 32),
    ("output", "reg_ack", 1),
    ("output", "reg_rdata", 32),
    ("input", "scan_en", 1),
    ("input", "scan_in", 16),
    ("output", "scan_out", 16),
]

REGFILE_INPUTS = [("raddr_in", 7), ("ren_in", 1), ("waddr_in", 7), ("wen_in", 1),
                  ("wdata_in", 64), ("wmask_in", 64)]
REGFILE_OUTPUTS = [("rdata_out", 64)]
CKPT_INPUTS = [("addr_in", 6), ("ce_in", 1), ("we_in", 1), ("wd_in", 256)]
CKPT_OUTPUTS = [("rd_out", 256)]


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{i}]" for i in range(width)]


def plain(name):
    return "n_" + re.sub(r"[.\[\]]", "_", name)


def escape(name):
    return "\\" + name + " "


class Netlist:
    def __init__(self):
        self.lines = []
        self.wires = set()
        self.count = 0

    def wire(self, name):
        self.wires.add(name)
        return name

    def cell(self, master, name, pins):
        connections = ", ".join(f".{pin}({net})" for pin, net in pins)
        self.lines.append(f"  {master}{CELL} {escape(name)} ({connections});")
        self.count += 1

    def flop(self, name, data, clock):
        output = self.wire(plain(name))
        self.cell("DFFHQNx1", name, [("CLK", clock), ("D", data), ("QN", output)])
        return output

    def xor(self, name, first, second):
        output = self.wire(plain(name))
        self.cell("XOR2xp5", name, [("A", first), ("B", second), ("Y", output)])
        return output


def build(tables):
    net = Netlist()
    inputs = {}
    for direction, name, width in PORTS:
        if direction == "input" and name not in ("clk", "reg_clk", "scan_en") and not name.startswith("scan_in"):
            inputs[name] = bits(name, width)

    # Register every functional input near its pin
    registered = {}
    for name, port_bits in inputs.items():
        unit = "u_request" if name.startswith("req_") else "u_update" if name.startswith("upd_") else \
            "u_history" if name.startswith("rdr_") else "u_regport" if name.startswith("reg_") else "u_reset"
        clock = "reg_clk" if name.startswith("reg_") else "clk"
        registered[name] = [net.flop(f"{unit}.{name}_q_reg[{i}]", bit, clock) for i, bit in enumerate(port_bits)]

    # Synchronize both resets and the register request
    sync_sources = [("u_reset.u_sync_reset", "clk", registered["rst_n"][0]),
                    ("u_regport.u_sync_port_reset", "reg_clk", registered["reg_rst_n"][0]),
                    ("u_regs.u_sync_request", "clk", registered["reg_req"][0])]
    for path, clock, source in sync_sources:
        first = net.flop(f"{path}.stage_first", source, clock)
        net.flop(f"{path}.stage_second", first, clock)

    # Gate the history clock
    gated = net.wire("u_history_gclk")
    net.cell("ICGx1", "u_history.u_gate.u_icg",
             [("CLK", "clk"), ("ENA", registered["req_valid"][0]), ("SE", "scan_en"), ("GCLK", gated)])

    request = registered["req_addr"]
    update = registered["upd_token"] + registered["upd_addr"]
    outputs = []

    # Tie each macro pin to its own register
    def macro(name, master, inputs_list, outputs_list, clocks, source, clock):
        pins = []
        k = 0
        for pin, width in inputs_list:
            signals = []
            for bit in range(width):
                mixed = net.xor(f"{name}_in{k}_x", source[k % len(source)], update[(k * 7) % len(update)])
                signals.append(net.flop(f"{name}_in{k}_reg", mixed, clock))
                k += 1
            pins.append((pin, "{" + ", ".join(reversed(signals)) + "}"))
        for pin in clocks:
            pins.append((pin, "clk"))
        for pin, width in outputs_list:
            signals = []
            for bit in range(width):
                data = net.wire(plain(f"{name}_{pin}_{bit}"))
                signals.append(data)
                outputs.append(net.flop(f"{name}_out{bit}_reg", data, clock))
            pins.append((pin, "{" + ", ".join(reversed(signals)) + "}"))
        connections = ", ".join(f".{pin}({signal})" for pin, signal in pins)
        net.lines.append(f"  {master} {escape(name)} ({connections});")

    for table in range(tables):
        for half in ("lo", "hi"):
            macro(f"u_table_{table}.u_ram_{half}.u_macro", "fakeregfile_128x64", REGFILE_INPUTS,
                  REGFILE_OUTPUTS, ["rclk", "wclk"], request, "clk")
    for half in ("lo", "hi"):
        macro(f"u_base.u_ram_{half}.u_macro", "fakeregfile_128x64", REGFILE_INPUTS,
              REGFILE_OUTPUTS, ["rclk", "wclk"], request, "clk")
    for half in ("lo", "hi"):
        macro(f"u_history.u_ckpt_{half}.u_macro", "fakeram7_64x256", CKPT_INPUTS, CKPT_OUTPUTS,
              ["clk"], request, gated)

    # Drive every functional output from a register
    assigns = []
    k = 0
    for direction, name, width in PORTS:
        if direction != "output" or name.startswith("scan_out"):
            continue
        unit = "u_regport" if name.startswith("reg_") else "u_select"
        clock = "reg_clk" if name.startswith("reg_") else "clk"
        for i, bit in enumerate(bits(name, width)):
            mixed = net.xor(f"{unit}.{name}_x{i}", outputs[k % len(outputs)], outputs[(k * 13 + 5) % len(outputs)])
            q = net.flop(f"{unit}.{name}_reg[{i}]", mixed, clock)
            assigns.append(f"  assign {bit} = {q};")
            k += 1
    for i in range(16):
        assigns.append(f"  assign scan_out[{i}] = 1'b0;")

    header = ["module wadena_bpu ("]
    header.append(",\n".join(f"  {name}" for _, name, _ in PORTS))
    header.append(");")
    declarations = []
    for direction, name, width in PORTS:
        span = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {direction} {span}{name};")
    declarations += [f"  wire {name};" for name in sorted(net.wires)]
    return "\n".join(header + declarations + net.lines + assigns + ["endmodule", ""]), net.count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", type=int, default=11)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    text, count = build(args.tables)
    pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.output).write_text(text)
    print(f"stub netlist: {args.tables} tables, {count} cells, {args.output}")


if __name__ == "__main__":
    main()
