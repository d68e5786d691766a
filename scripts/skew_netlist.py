#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# skew_netlist.py : netlist copy with a late reset at named registers
# ----------------------------------------------------------------------------
"""Copy a flat netlist, delaying the reset pin of every flop of the named
registers behind a delayed copy of its reset net. Fails when a name matches no
flop, or a matched flop has no reset pin."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(")
RESET_PIN = re.compile(r"\.RESET_B\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")


def register_of(instance):
    """RTL register name of a flop instance: its name up to the cell suffix."""
    name = instance.lstrip("\\")
    name = name.split("$")[0]
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--delay", type=float, required=True, help="ns")
    parser.add_argument("--registers", nargs="+", required=True)
    args = parser.parse_args()

    try:
        lines = open(args.netlist).read().split("\n")
    except OSError as error:
        print(f"skew_netlist: FAIL {error}")
        return 1

    found = {name: [] for name in args.registers}
    delayed = {}
    current = None
    for index, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match:
            register = register_of(match.group(2))
            current = register if register in found else None
            if current is not None:
                found[current].append(match.group(2))
            continue
        if current is None:
            continue
        pin = RESET_PIN.search(line)
        if pin:
            net = pin.group(1).strip()
            if net not in delayed:
                delayed[net] = f"skewed_reset_{len(delayed)}"
            lines[index] = line[:pin.start(1)] + delayed[net] + line[pin.end(1):]
            found[current][-1] = None
        if line.strip() == ");":
            current = None

    status = 0
    for name, instances in found.items():
        if not instances:
            print(f"skew_netlist: FAIL no flop of register {name}")
            status = 1
        elif any(instance is not None for instance in instances):
            print(f"skew_netlist: FAIL a flop of register {name} has no reset pin")
            status = 1
    end = max(i for i, line in enumerate(lines) if line.strip() == "endmodule") if status == 0 else -1
    if status == 0 and end < 0:
        print("skew_netlist: FAIL no endmodule")
        status = 1
    if status:
        return status

    added = []
    for net, skewed in delayed.items():
        added.append(f"  wire {skewed};")
        added.append(f"  assign #({args.delay}) {skewed} = {net} ;")
    lines[end:end] = added
    with open(args.output, "w") as output:
        output.write("`timescale 1ns / 1ps\n")
        output.write("\n".join(lines))
    for name, instances in found.items():
        print(f"skew_netlist: {name}, {len(instances)} flops, reset {args.delay} ns late")
    return 0


if __name__ == "__main__":
    sys.exit(main())
