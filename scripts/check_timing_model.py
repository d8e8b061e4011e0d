# Timing model against the port budgets

import argparse
import bisect
import csv
import re
import sys
import tomllib

# Slews at the block's pins
# The tables are read at the slews that the budgets' BUFx4 driver gives at SS, about 20 ps
# into a data pin of 2 fF and 45 ps into the 10 fF of clk. reg_clk takes the same 45 ps.
DATA_SLEW_PS = 20.0
CLOCK_SLEW_PS = 45.0
CORNERS = ["SS", "TT", "FF"]
INTERFACES = {
    "req": "request",
    "rsp": "response",
    "upd": "update",
    "rdr": "redirect",
    "reg": "register port",
    "scan": "scan",
    "rst": "core reset",
}


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    return re.findall(r'"[^"]*"|[(){};:,]|[^\s(){};:,"]+', text)


def parse_liberty(path):
    # Read the library into nested groups, with each attribute's words
    with open(path) as model:
        words = tokens(model.read())
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(words):
        name = words[position]
        if name == "}":
            stack.pop()
            position += 1
            continue
        if words[position + 1] == ":":
            end = words.index(";", position)
            stack[-1].attributes[name] = " ".join(words[position + 2:end]).strip('"')
            position = end + 1
            continue
        if words[position + 1] != "(":
            raise ValueError(f"unreadable Liberty near '{' '.join(words[position:position + 6])}'")
        close = words.index(")", position)
        arguments = [word.strip('"') for word in words[position + 2:close] if word != ","]
        following = words[close + 1] if close + 1 < len(words) else ";"
        if following == "{":
            group = Group(name, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            position = close + 2
        else:
            stack[-1].attributes[name] = arguments
            position = close + 2 if following == ";" else close + 1
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.arguments[0], {}) if group.arguments else {}
        self.variables = [template.get(f"variable_{n}") for n in (1, 2) if template.get(f"variable_{n}")]
        self.indices = []
        for n in range(1, len(self.variables) + 1):
            index = group.attributes.get(f"index_{n}", template.get(f"index_{n}"))
            self.indices.append(numbers(index[0]))
        self.values = [numbers(row) for row in group.attributes["values"]]

    def lookup(self, settings):
        # Interpolate linearly, and extrapolate from the last two points
        if not self.variables:
            return self.values[0][0]
        points = [settings[variable] for variable in self.variables]
        if len(points) == 1:
            return interpolate(self.indices[0], self.values[0] if len(self.values) == 1 else
                               [row[0] for row in self.values], points[0])
        rows = [interpolate(self.indices[1], row, points[1]) for row in self.values]
        return interpolate(self.indices[0], rows, points[0])


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, point), 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (point - low) / (high - low)


def read_model(path):
    # Collect each pin's direction and its arcs as (related pin, type, early, tables)
    library = parse_liberty(path)
    templates = {group.arguments[0]: {key: value for key, value in group.attributes.items()}
                 for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in the model")
    pins = {}
    for pin in cells[0].children("pin") + [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]:
        arcs = []
        for timing in pin.children("timing"):
            tables = {group.kind: Table(group, templates) for group in timing.groups}
            arcs.append((timing.attributes.get("related_pin"), timing.attributes.get("timing_type"),
                         "sdf_cond" in timing.attributes, tables))
        pins[pin.arguments[0]] = {"direction": pin.attributes.get("direction"), "arcs": arcs}
    return pins


def read_sdc(path):
    # Read the written constraints, one port a command
    with open(path) as constraints:
        text = re.sub(r"\\\n", " ", constraints.read())
    sdc = {"clocks": {}, "inputs": {}, "outputs": {}, "max_delay": {}, "constant": set(), "load": {}}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        ports = re.findall(r"get_ports \{([^}]*)\}", line)
        clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", line)
        if words[0] == "create_clock":
            name = re.search(r"-name (\S+)", line).group(1)
            period = float(re.search(r"-period (\S+)", line).group(1))
            sdc["clocks"][name] = {"period": period, "port": ports[0], "setup": 0.0}
        elif words[0] == "set_clock_uncertainty" and "-setup" in words:
            sdc["clocks"][words[-1]]["setup"] = float(words[words.index("-setup") + 1])
        elif words[0] in ("set_input_delay", "set_output_delay") and "-max" in words:
            kind = "inputs" if words[0] == "set_input_delay" else "outputs"
            for port in ports:
                sdc[kind][port] = (clock.group(1), float(words[1]))
        elif words[0] == "set_max_delay" and "-from" in words and ports and "-to" not in words:
            for port in ports:
                sdc["max_delay"][port] = float(words[-1])
        elif words[0] == "set_case_analysis":
            sdc["constant"].update(ports)
        elif words[0] == "set_load":
            for port in ports:
                sdc["load"][port] = float(next(word for word in words[1:] if re.fullmatch(r"[\d.]+", word)))
    if not sdc["clocks"] or not sdc["inputs"] or not sdc["outputs"]:
        raise ValueError("no clocks, input delays or output delays")
    return sdc


def read_clock_report(path):
    figures = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) == 2 and words[0].endswith("_ps"):
                figures[words[0]] = float(words[1])
    return figures


def interface(port):
    stem = port.split("_")[0]
    return INTERFACES.get(stem, stem)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="SS Liberty model")
    parser.add_argument("--sdc", required=True, help="functional constraints as the views write them")
    parser.add_argument("--pins", required=True, help="pin list of the same layout")
    parser.add_argument("--clock-reports", required=True, help="folder with clock_SS.txt, clock_TT.txt, clock_FF.txt")
    parser.add_argument("--signoff-config", required=True, help="sign-off configuration, for its unread inputs")
    args = parser.parse_args()
    failures = []

    # Read the model, the constraints, the pin list and the clock reports
    print(f"timing_model: reading {args.model}", flush=True)
    try:
        model = read_model(args.model)
        sdc = read_sdc(args.sdc)
        with open(args.pins) as listing:
            pin_list = {row["pin"]: row["direction"] for row in csv.DictReader(line for line in listing
                                                                               if not line.startswith("#"))}
        reports = {corner: read_clock_report(f"{args.clock_reports}/clock_{corner}.txt") for corner in CORNERS}
        with open(args.signoff_config, "rb") as config:
            unread = {name for entry in tomllib.load(config).get("allow", [])
                      if entry.get("what") == "unread_input" for name in entry.get("names", [])}
    except (OSError, ValueError, KeyError, IndexError, AttributeError, tomllib.TOMLDecodeError) as error:
        print(f"timing_model: FAIL cannot read the inputs: {error}")
        return 1
    print(f"timing_model: {len(model)} model pins, {len(sdc['inputs'])} input and {len(sdc['outputs'])} output "
          f"delays, {len(pin_list)} listed pins, {len(unread)} unread inputs", flush=True)

    # Hold the model's pins to the pin list and the constraints
    for name in sorted(set(pin_list) - set(model)):
        failures.append(f"{name} of the pin list is missing from the model")
    for name in sorted(set(model) - set(pin_list)):
        failures.append(f"model pin {name} is not in the pin list")
    for name in sorted(set(model) & set(pin_list)):
        if model[name]["direction"] != pin_list[name]:
            failures.append(f"{name} is {model[name]['direction']} in the model and {pin_list[name]} in the pin list")
    clock_ports = {clock["port"]: name for name, clock in sdc["clocks"].items()}
    constrained = set(sdc["inputs"]) | set(sdc["outputs"]) | set(sdc["max_delay"]) | sdc["constant"] | set(clock_ports)
    for name in sorted(constrained - set(model)):
        failures.append(f"{name} of the constraints is missing from the model")
    for name in sorted(set(model) - constrained):
        failures.append(f"model pin {name} has no constraint")

    # Find the mean insertion of each clock at SS
    mean = {}
    for clock in sdc["clocks"]:
        key = f"{clock}_insertion_mean_ps"
        if key not in reports["SS"]:
            failures.append(f"clock_SS.txt gives no {key}")
            continue
        mean[clock] = reports["SS"][key]

    # Measure each port's need against its budget
    # The model counts from the clock pin, so the mean insertion is added to a setup figure
    # and taken from a clock-to-output figure to count from the mean arrival, as the budgets
    # do. A bounded asynchronous input has no clock latency in its bound, so its need is the
    # same sum, with the mean standing in for its capture register's insertion.
    results = {}
    slews = {"related_pin_transition": CLOCK_SLEW_PS, "constrained_pin_transition": DATA_SLEW_PS,
             "input_net_transition": CLOCK_SLEW_PS}
    for name in sorted(set(model) & constrained - set(clock_ports) - sdc["constant"]):
        arcs = model[name]["arcs"]
        if name in sdc["outputs"]:
            clock, delay = sdc["outputs"][name]
            kind = "outputs"
            budget = sdc["clocks"][clock]["period"] - sdc["clocks"][clock]["setup"] - delay
            if name not in sdc["load"]:
                failures.append(f"{name} has no load in the constraints")
                continue
            settings = dict(slews, total_output_net_capacitance=sdc["load"][name])
            figures = [table.lookup(settings) for related, timing_type, early, tables in arcs
                       if clock_ports.get(related) == clock and timing_type == "rising_edge" and not early
                       for table_kind, table in tables.items() if table_kind in ("cell_rise", "cell_fall")]
            offset = -mean.get(clock, 0.0)
        else:
            setup = [(clock_ports.get(related), tables) for related, timing_type, early, tables in arcs
                     if timing_type == "setup_rising"]
            if name in sdc["inputs"]:
                clock, delay = sdc["inputs"][name]
                kind = "inputs"
                budget = sdc["clocks"][clock]["period"] - sdc["clocks"][clock]["setup"] - delay
            else:
                clock = setup[0][0] if setup else None
                kind = "bounded inputs"
                budget = sdc["max_delay"][name]
            figures = [table.lookup(slews) for related, tables in setup if related == clock
                       for table_kind, table in tables.items() if table_kind in ("rise_constraint", "fall_constraint")]
            if name in unread and not figures:
                continue
            offset = mean.get(clock, 0.0)
        if not figures:
            failures.append(f"{name} has no {'clock-to-output' if kind == 'outputs' else 'setup'} arc in the model")
            continue
        need = max(figures) + offset
        results.setdefault((interface(name), kind, clock), []).append((budget - need, name, budget, need))

    # Report the worst port of each group
    print(f"timing_model: tables read at {DATA_SLEW_PS:.0f} ps on data pins and {CLOCK_SLEW_PS:.0f} ps on clock pins")
    print(f"timing_model: {'group':<34} {'clock':<8} {'ports':>5} {'budget_ps':>10} {'need_ps':>9} {'margin_ps':>10}  worst port")
    for (name, kind, clock), entries in sorted(results.items()):
        margin, port, budget, need = min(entries)
        print(f"timing_model: {name + ' ' + kind:<34} {clock:<8} {len(entries):>5} {budget:>10.1f} {need:>9.1f} "
              f"{margin:>10.1f}  {port}")
        for margin, port, budget, need in sorted(entries):
            if margin < 0:
                failures.append(f"{port} needs {need:.1f} ps inside the block against a budget of {budget:.1f} ps")

    # State the insertion of each clock pin per corner
    print(f"timing_model: {'clock':<8} {'corner':<6} {'min_ps':>8} {'mean_ps':>8} {'max_ps':>8}  from the clock reports")
    for clock in sdc["clocks"]:
        for corner in CORNERS:
            keys = [f"{clock}_insertion_{figure}_ps" for figure in ("min", "mean", "max")]
            if not all(key in reports[corner] for key in keys):
                failures.append(f"clock_{corner}.txt lacks the insertion of {clock}")
                continue
            print(f"timing_model: {clock:<8} {corner:<6} " + " ".join(f"{reports[corner][key]:>8.1f}" for key in keys))
        tree = {timing_type: max(table.lookup(slews) for table in tables.values())
                for related, timing_type, early, tables in model.get(sdc["clocks"][clock]["port"], {"arcs": []})["arcs"]
                if timing_type in ("min_clock_tree_path", "max_clock_tree_path")}
        if len(tree) != 2:
            failures.append(f"the model has no clock tree path on {sdc['clocks'][clock]['port']}")
            continue
        print(f"timing_model: {clock:<8} model  {tree['min_clock_tree_path']:>8.1f} {'':>8} "
              f"{tree['max_clock_tree_path']:>8.1f}  clock tree path at SS")

    for failure in failures:
        print(f"timing_model: FAIL {failure}")
    print(f"timing_model: {'FAIL' if failures else 'PASS'} {args.model}, "
          f"{sum(len(entries) for entries in results.values())} port arcs, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
