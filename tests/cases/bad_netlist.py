# Netlists with one fault each

import argparse
import re
import sys


# Exchange two bits wherever a pin or an assign names them
def exchange(text, first, second):
    names = "|".join(re.escape(name) for name in (first, second))
    pattern = re.compile(r"(\(\s*|assign\s+)(" + names + r")(?=\s*[)=])")
    text, count = pattern.subn(lambda match: match.group(1) + (second if match.group(2) == first else first), text)
    if count < 2:
        sys.exit(f"bad netlist: found {count} uses of {first} and {second}")
    print(f"bad netlist: exchanged {count} uses of {first} and {second}")
    return text


# Swap the loads of two input bits that feed unrelated registers
def swap_inputs(text):
    return exchange(text, "req_addr[5]", "upd_addr[5]")


# Tie the test enable of the first clock gate low, so that its flops stop in shift mode
def gate_test_enable_low(text):
    match = re.search(r"\bICG\w+\s+(\\\S+|\w+)\s*\(([^;]*?)\.SE\(([^()]*)\)", text, re.S)
    if match is None:
        sys.exit("bad netlist: no clock gate with a test enable")
    start, end = match.span(3)
    print(f"bad netlist: test enable of {match.group(1)} tied low in place of {match.group(3).strip()}")
    return text[:start] + "1'b0" + text[end:]


# Exchange the drivers of two scan outputs
def scan_outputs_swapped(text):
    return exchange(text, "scan_out[3]", "scan_out[4]")


FAULTS = {
    "swap-inputs": swap_inputs,
    "gate-test-enable-low": gate_test_enable_low,
    "scan-outputs-swapped": scan_outputs_swapped,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=sorted(FAULTS), required=True)
    args = parser.parse_args()
    with open(args.netlist) as channel:
        text = channel.read()
    text = FAULTS[args.fault](text)
    with open(args.output, "w") as channel:
        channel.write(text)


if __name__ == "__main__":
    main()
