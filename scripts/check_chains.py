#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_chains.py : scan chain balance, groups and order
# ----------------------------------------------------------------------------

import argparse
import re
import sys

CHAINS = 8
GROUPS = 4
BALANCE_LIMIT = 5.0

GROUP_GATE = re.compile(r"^u_clock\.g_group\[(\d+)\]\.u_gate\.u_cell$")
FABRIC_GATE = "u_clock.u_fabric_gate.u_cell"
BUFFERS = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTERS = re.compile(r"^sg13g2_inv_\d+$")
FIRST_STAGE = re.compile(r"^(.*)\.stage1_q(\$.*)?$")
TEST_CONTROL = re.compile(r"^u_clock\.(phase_q|u_pix_reset_sync\.|u_fabric_reset_sync\.)")
TEST_CONTROL_COUNT = 6
TOKEN = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def plain(name):
    if name.startswith("\\"):
        return re.sub(r"\s+", "", name[1:])
    return name


def read_directions(paths):
    outputs = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs[master] = set()
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
                    outputs[master].add(pin)
                elif words[0] == "END" and words[1] == pin:
                    pin = None
    return outputs


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(re.sub(r"//[^\n]*", " ", text))
    instances = {}
    inputs = set()
    aliases = {}
    keywords = {"module", "endmodule", "wire", "assign"}
    position = 0
    statement = []
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token != ";" and token != "endmodule":
            statement.append(token)
            continue
        if statement and statement[0] in ("input", "output"):
            bits = None
            names = statement[1:]
            if names and names[0] == "[":
                first, second = int(names[1]), int(names[3])
                bits = range(min(first, second), max(first, second) + 1)
                names = names[5:]
            if statement[0] == "input":
                for name in (plain(token) for token in names if token != ","):
                    if bits is None:
                        inputs.add(name)
                    else:
                        inputs.update(f"{name}[{bit}]" for bit in bits)
        elif len(statement) == 4 and statement[0] == "assign" and statement[2] == "=":
            aliases[plain(statement[1])] = plain(statement[3])
        elif len(statement) >= 3 and statement[0] not in keywords and statement[2] == "(":
            instances[plain(statement[1])] = (statement[0], connections(statement[3:-1]))
        elif statement and statement[0] not in keywords:
            raise ValueError(f"unparsed statement: {' '.join(statement[:6])}")
        statement = []
    if not instances:
        raise ValueError("netlist has no instances")
    return instances, inputs, aliases


def connections(tokens):
    pins = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != ".":
            position += 1
            continue
        pin = tokens[position + 1]
        depth = 0
        value = []
        position += 2
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == "(":
                depth += 1
                if depth == 1:
                    continue
            elif token == ")":
                depth -= 1
                if depth == 0:
                    break
            value.append(token)
        if len(value) == 1:
            pins[pin] = plain(value[0])
    return pins


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            header = re.match(r"^chain (\d+) group (\d+) (\S+) (\S+) (\d+)$", line.rstrip())
            if header:
                chain, group, scan_in, scan_out, length = header.groups()
                chains.append({"chain": int(chain), "group": int(group), "in": scan_in, "out": scan_out,
                               "length": int(length), "registers": []})
            elif line.startswith("  ") and chains and len(line.split()) == 1:
                chains[-1]["registers"].append(line.strip())
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    return chains


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, instances, inputs, aliases, outputs):
        self.instances = instances
        self.driver = {}
        for net in inputs:
            self.driver[net] = ("port", net)
        for net, source in aliases.items():
            self.driver[net] = ("assign", source)
        for name, (master, pins) in instances.items():
            if master not in outputs:
                raise ValueError(f"no LEF view of {master} ({name})")
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.driver[net] = (name, pin)

    def source(self, net):
        """Driver of a net past buffers, delay cells and pairs of inverters."""
        seen = set()
        inverted = False
        while net in self.driver and net not in seen:
            seen.add(net)
            name, pin = self.driver[net]
            if name == "port":
                return ("port", net) if not inverted else (None, f"{net} inverted")
            if name == "assign":
                net = pin
                continue
            master, pins = self.instances[name]
            if INVERTERS.match(master):
                inverted = not inverted
            elif not BUFFERS.match(master):
                return (name, pin) if not inverted else (None, f"{name} inverted")
            net = pins.get("A")
        return (None, net)


def group_gates(netlist, failures):
    gates = {}
    enables = {}
    for name, (_master, pins) in netlist.instances.items():
        match = GROUP_GATE.match(name)
        if match:
            gates[name] = int(match.group(1))
            enables[netlist.source(pins.get("GATE"))] = int(match.group(1))
    if sorted(gates.values()) != list(range(GROUPS)):
        failures.append(f"group gates: found groups {sorted(gates.values())}, 0 to {GROUPS - 1} expected")
    fabric = netlist.instances.get(FABRIC_GATE)
    if fabric is None:
        failures.append(f"group gates: no {FABRIC_GATE}")
    else:
        enable = netlist.source(fabric[1].get("GATE"))
        if enable not in enables:
            failures.append("group gates: the fabric clock gate shares its enable with no group gate")
        else:
            gates[FABRIC_GATE] = enables[enable]
    return gates


def clock_group(netlist, gates, register):
    """Group gate that a register's clock comes through, past buffers and unit clock gates."""
    net = netlist.instances[register][1].get("CLK")
    for _step in range(100):
        name, pin = netlist.source(net)
        if name in gates:
            return gates[name], name
        if name is None or name == "port":
            return None, f"{pin} with no group gate"
        master, pins = netlist.instances[name]
        if pin != "GCLK":
            return None, f"{name} ({master})"
        net = pins.get("CLK")
    return None, "a clock loop"


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def check_structure(chains, failures):
    numbers = sorted(chain["chain"] for chain in chains)
    if numbers != list(range(CHAINS)):
        failures.append(f"definition: chains {numbers}, 0 to {CHAINS - 1} expected")
    for chain in chains:
        if chain["length"] != len(chain["registers"]):
            failures.append(f"definition: chain {chain['chain']} states {chain['length']} registers "
                            f"and lists {len(chain['registers'])}")
        if chain["group"] != chain["chain"] // 2:
            failures.append(f"definition: chain {chain['chain']} is in group {chain['group']}, "
                            f"group {chain['chain'] // 2} expected")
        if chain["in"] != f"scan_in[{chain['chain']}]" or chain["out"] != f"scan_out[{chain['chain']}]":
            failures.append(f"definition: chain {chain['chain']} runs from {chain['in']} to {chain['out']}")
    names = [name for chain in chains for name in chain["registers"]]
    if len(names) != len(set(names)):
        failures.append(f"definition: {len(names) - len(set(names))} registers are listed twice")


def check_balance(chains, failures):
    def spread(lengths):
        return 100.0 * (max(lengths) - min(lengths)) / max(lengths)

    worst = 0.0
    for group in range(GROUPS):
        lengths = [len(chain["registers"]) for chain in chains if chain["group"] == group]
        if lengths:
            worst = max(worst, spread(lengths))
            print(f"check_chains: group {group}  chains {' '.join(f'{length:5d}' for length in lengths)}"
                  f"  spread {spread(lengths):5.1f}%")
    lengths = [len(chain["registers"]) for chain in chains]
    overall = spread(lengths)
    print(f"check_chains: balance within each group {worst:.1f}%, across all {len(lengths)} chains {overall:.1f}%"
          f" (limit {BALANCE_LIMIT:.0f}%)")
    if overall > BALANCE_LIMIT:
        failures.append(f"balance: chains of {min(lengths)} to {max(lengths)} registers, "
                        f"spread {overall:.1f}% across all chains, limit {BALANCE_LIMIT:.0f}%")


def check_order(netlist, chains, failures):
    for chain in chains:
        registers = chain["registers"]
        missing = [name for name in registers if name not in netlist.instances]
        if missing:
            failures.append(f"order: chain {chain['chain']} lists {len(missing)} registers that the netlist "
                            f"lacks, first {missing[0]}")
            continue
        previous = ("port", chain["in"])
        for position, name in enumerate(registers):
            scan_data = netlist.instances[name][1].get("SCD")
            found = netlist.source(scan_data)
            if found != previous:
                failures.append(f"order: chain {chain['chain']} register {position} ({name}) shifts from "
                                f"{found[0] or found[1]}, "
                                f"{'the port' if previous[0] == 'port' else previous[0]} expected")
                break
            previous = (name, "Q")
        else:
            found = netlist.source(chain["out"])
            if found != (registers[-1], "Q"):
                failures.append(f"order: {chain['out']} is driven from {found[0] or found[1]}, "
                                f"{registers[-1]} expected")


def check_groups(netlist, gates, chains, failures):
    wrong = 0
    traced = [0] * GROUPS
    for chain in chains:
        for name in chain["registers"]:
            if name not in netlist.instances:
                continue
            group, through = clock_group(netlist, gates, name)
            if group == chain["group"]:
                traced[group] += 1
            else:
                wrong += 1
                if wrong <= 5:
                    found = f"group {group} through {through}" if group is not None else through
                    failures.append(f"group: {name} of chain {chain['chain']} (group {chain['group']}) "
                                    f"is clocked from {found}")
    if wrong > 5:
        failures.append(f"group: {wrong - 5} more registers clocked outside their chain's group")
    print(f"check_chains: clocks traced to their group gate: {' '.join(str(count) for count in traced)}")


def check_synchronizers(chains, failures):
    for chain in chains:
        registers = chain["registers"]
        for position, name in enumerate(registers):
            match = FIRST_STAGE.match(name)
            if not match:
                continue
            if position == len(registers) - 1:
                failures.append(f"synchronizer: chain {chain['chain']} ends on {name}")
            elif not registers[position + 1].startswith(match.group(1) + ".stage2_q"):
                failures.append(f"synchronizer: {name} shifts into {registers[position + 1]}, "
                                f"not its own second stage")


def check_test_control(netlist, chains, failures):
    registers = [name for name, (_master, pins) in netlist.instances.items()
                 if "CLK" in pins and ("Q" in pins or "Q_N" in pins)]
    control = [name for name in registers if TEST_CONTROL.match(name)]
    if len(control) != TEST_CONTROL_COUNT:
        failures.append(f"test control: {len(control)} phase counter and reset synchronizer registers "
                        f"found, {TEST_CONTROL_COUNT} expected")
    chained = {name for chain in chains for name in chain["registers"]}
    for name in sorted(chained.intersection(control)):
        failures.append(f"test control: {name} is in a chain")

    unchained = [name for name in registers if name not in chained and name not in control]
    for name in unchained[:5]:
        failures.append(f"full scan: {name} is in no chain")
    if len(unchained) > 5:
        failures.append(f"full scan: {len(unchained) - 5} more registers in no chain")
    print(f"check_chains: {len(chained)} registers in chains, {len(control)} test control registers outside")


def main():
    parser = argparse.ArgumentParser(description="Checks the scan chains of a netlist against their definition.")
    parser.add_argument("--chains", required=True, help="chain definition")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro views, for pin directions")
    args = parser.parse_args()

    failures = []
    try:
        chains = read_chains(args.chains)
        instances, inputs, aliases = read_netlist(args.netlist)
        netlist = Netlist(instances, inputs, aliases, read_directions(args.lef))
    except (OSError, ValueError) as error:
        print(f"check_chains: FAIL cannot read the inputs: {error}")
        return 1

    check_structure(chains, failures)
    check_balance(chains, failures)
    gates = group_gates(netlist, failures)
    check_order(netlist, chains, failures)
    check_groups(netlist, gates, chains, failures)
    check_synchronizers(chains, failures)
    check_test_control(netlist, chains, failures)

    for failure in failures:
        print(f"check_chains: FAIL {failure}")
    if failures:
        return 1
    print(f"check_chains: pass, {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
