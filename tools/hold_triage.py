#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_triage.py : hold buffers by endpoint, mode and region
# ----------------------------------------------------------------------------
"""Breaks down the hold buffers of a routed build by the endpoint that each
one serves, the modes that bind that endpoint at sign-off and the floorplan
area that holds it, and compares the routed repair's hold slack with the
sign-off's at the fast corner. Every input must be present and parse, or the
script stops with an error."""

import argparse
import bisect
import csv
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

MODES = ("func", "shift", "capture")
CORNERS = ("fast_1p32V_m40C", "typ_1p20V_25C", "slow_1p08V_125C")
FAST = CORNERS[0]
CLASSES = ("SRAM functional pin", "SRAM BIST pin", "scan data from a scan_in port",
           "scan data from a chain register", "register data (D)", "register scan enable (SCE)",
           "register reset (RESET_B)", "clock gate enable (GATE)", "output port")
HOLD_NAME = re.compile(r"^hold(\d+)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
HOLD_INSERTED = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers\.")
REPAIR_COMMAND = re.compile(r"^repair_timing .*-hold_margin (\S+)")
ROUTED_START = re.compile(r"\[INFO RCX-0910\] Routed: .*hold slack (\S+),")
ROUTED_ROUND = re.compile(r"\[INFO RCX-0911\] Round (\d+) kept: .*hold slack (\S+),")
ROUTED_MARGIN = re.compile(r"^repair_routed_timing .*-hold_margin (\S+)", re.MULTILINE)
LOG_DIR = "flow/logs/ihp-sg13g2/aralia_src/base"
AREAS_FILE = "flow/results/ihp-sg13g2/aralia_src/base/floorplan_areas.txt"


def fail(message):
    sys.exit(f"hold_triage: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------
def read_pin_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(need(path)) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
    if not directions:
        fail("no pin directions in the LEF files")
    return directions


def read_def(path, with_nets):
    """Components with master and place; with_nets adds each net's pins."""
    components = {}
    nets = []
    section = None
    current = None
    with open(need(path)) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS ") and with_nets:
                section = "nets"
                continue
            if stripped.startswith("END "):
                if section == "nets" and current is not None:
                    nets.append(current)
                section = None
                current = None
                continue
            if section == "components" and stripped.startswith("- "):
                words = stripped.split()
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                if not place:
                    fail(f"component without a place in {path}: {stripped[:80]}")
                components[unescape(words[1])] = (words[2], int(place.group(1)), int(place.group(2)))
            elif section == "nets":
                if stripped.startswith("- "):
                    if current is not None:
                        nets.append(current)
                    current = [unescape(stripped.split()[1]), [], True]
                    stripped = stripped.split(None, 2)[2] if len(stripped.split()) > 2 else ""
                if current is None or not current[2]:
                    continue
                head, plus, _ = stripped.partition("+")
                head = head.split(";")[0]
                for instance, pin in CONNECTION.findall(head):
                    current[1].append((unescape(instance), pin))
                if plus or stripped.endswith(";"):
                    current[2] = False
    if not components:
        fail(f"no components in {path}")
    if with_nets and not nets:
        fail(f"no nets in {path}")
    return components, [(name, pins) for name, pins, _ in nets]


def read_areas(path):
    areas = []
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("|")
            if len(fields) != 4:
                fail(f"unparsed line in {path}: {line.strip()}")
            box = [float(value) for value in fields[3].split()]
            if len(box) != 4:
                fail(f"unparsed box in {path}: {line.strip()}")
            areas.append((fields[0], box))
    if not areas:
        fail(f"no channels or regions in {path}")
    return areas


def area_of(x, y, areas):
    for name, (x0, y0, x1, y1) in areas:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name

    def distance(box):
        x0, y0, x1, y1 = box
        return max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1)
    nearest = min(areas, key=lambda area: distance(area[1]))
    return f"outside, nearest {nearest[0]}"


# ----------------------------------------------------------------------------
# Repair steps from the flow's logs
# ----------------------------------------------------------------------------
def read_placed_repair(path, step):
    """Hold margin and hold buffer count of one repair_timing step."""
    with open(need(path)) as handle:
        text = handle.read()
    margins = [m.group(1) for m in map(REPAIR_COMMAND.match, text.splitlines()) if m]
    counts = [int(count) for count in HOLD_INSERTED.findall(text)]
    if len(margins) != 1 or len(counts) != 1:
        fail(f"{path}: expected one hold repair of {step}, found {len(margins)} commands "
             f"and {len(counts)} hold counts")
    return [{"step": step, "margin": float(margins[0]), "count": counts[0], "log": path}]


def read_routed_repair(path, script):
    with open(need(path)) as handle:
        text = handle.read()
    with open(need(script)) as handle:
        margin = ROUTED_MARGIN.search(handle.read().replace("\\\n", " "))
    if not margin:
        fail(f"{script}: no hold margin of the routed repair")
    start = ROUTED_START.search(text)
    rounds = ROUTED_ROUND.findall(text)
    body = text[start.end():] if start else ""
    counts = [int(count) for count in HOLD_INSERTED.findall(body)]
    if not start or not rounds or len(counts) != len(rounds):
        fail(f"{path}: routed repair has {len(rounds)} kept rounds and {len(counts)} hold counts")
    steps = []
    for (number, slack), count in zip(rounds, counts):
        steps.append({"step": f"routed round {number}", "margin": float(margin.group(1)),
                      "count": count, "log": path, "slack_after": float(slack)})
    steps[0]["slack_before"] = float(start.group(1))
    return steps


def assign_steps(holds, cts_names, steps):
    """Clock-tree buffers are those already in its DEF; the later steps share
    one name counter, so the rest go to them in order of their numbers."""
    total = sum(step["count"] for step in steps)
    if total != len(holds):
        fail(f"the logs count {total} hold buffers, the routed DEF holds {len(holds)}")
    cts_holds = sorted(name for name in holds if name in cts_names)
    if len(cts_holds) != steps[0]["count"]:
        fail(f"the clock tree DEF holds {len(cts_holds)} hold buffers, its log counts {steps[0]['count']}")
    later = sorted((name for name in holds if name not in cts_names),
                   key=lambda name: int(HOLD_NAME.match(name).group(1)))
    step_of = {name: steps[0]["step"] for name in cts_holds}
    start = 0
    for step in steps[1:]:
        for name in later[start:start + step["count"]]:
            step_of[name] = step["step"]
        start += step["count"]
    return step_of


# ----------------------------------------------------------------------------
# Slack tables
# ----------------------------------------------------------------------------
def read_signoff(path):
    """Worst early slack of every endpoint from a sign-off timing table."""
    slacks = {}
    worst = None
    with open(need(path)) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and fields[1] == "min":
                worst = float(fields[2])
            if fields[0] != "slack" or fields[1] != "min":
                continue
            if len(fields) < 6:
                fail(f"unparsed slack line in {path}: {line.strip()}")
            endpoint, slack = fields[5], float(fields[4])
            if endpoint not in slacks or slack < slacks[endpoint][0]:
                slacks[endpoint] = (slack, fields[2], fields[6] if len(fields) > 6 else "")
    if worst is None or not slacks:
        fail(f"{path} has no early slack section")
    if abs(min(slack for slack, _, _ in slacks.values()) - worst) > 1e-6:
        fail(f"{path}: worst early slack {worst} is not the least endpoint slack")
    return slacks


def read_repair_view(path):
    """Least slack of each endpoint; an endpoint that two clocks capture is
    listed once for each."""
    slacks = {}
    declared = None
    count = 0
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("#"):
                found = re.search(r"endpoints (\d+), worst (\S+)", line)
                if found:
                    declared = int(found.group(1))
                continue
            if line.startswith("endpoint\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"unparsed line in {path}: {line.strip()}")
            count += 1
            slack = float(fields[1])
            if fields[0] not in slacks or slack < slacks[fields[0]][0]:
                slacks[fields[0]] = (slack, fields[2])
    if declared is None or declared != count or not slacks:
        fail(f"{path} declares {declared} endpoint paths and holds {count}")
    return slacks


# ----------------------------------------------------------------------------
# Endpoints served by each buffer
# ----------------------------------------------------------------------------
def build_graph(components, nets, directions, ports):
    """Loads of each driver pin, and the output pins of each instance."""
    loads = {}
    outputs = defaultdict(list)
    for name, pins in nets:
        drivers = []
        sinks = []
        for instance, pin in pins:
            if instance == "PIN":
                (sinks if ports.get(pin) == "OUTPUT" else drivers).append((instance, pin))
                continue
            master = components[instance][0] if instance in components else None
            if master is None:
                fail(f"net {name} names unknown instance {instance}")
            direction = directions.get(master, {}).get(pin)
            if direction is None:
                fail(f"no direction for pin {pin} of {master}")
            (drivers if direction == "OUTPUT" else sinks).append((instance, pin))
        for instance, pin in drivers:
            loads[(instance, pin)] = sinks
            if instance != "PIN":
                outputs[instance].append(pin)
    return loads, outputs


def served_endpoints(buffer, loads, outputs, endpoints, limit=40):
    """Endpoints reached forward from a buffer through logic that is not timed."""
    found = set()
    seen = set()
    frontier = [buffer]
    for _ in range(limit):
        following = []
        for instance in frontier:
            for pin in outputs.get(instance, []):
                for sink, sink_pin in loads.get((instance, pin), []):
                    name = sink_pin if sink == "PIN" else f"{sink}/{sink_pin}"
                    if name in endpoints:
                        found.add(name)
                    elif sink != "PIN" and sink not in seen:
                        seen.add(sink)
                        following.append(sink)
        if not following:
            return found
        frontier = following
    fail(f"the cone of {buffer} is deeper than {limit} cells")


def endpoint_class(endpoint, startpoint):
    if "/" not in endpoint:
        return "output port"
    pin = endpoint.rsplit("/", 1)[1]
    if ".u_macro/" in endpoint:
        return "SRAM BIST pin" if "_BIST_" in pin else "SRAM functional pin"
    if pin == "SCD":
        return "scan data from a scan_in port" if startpoint.startswith("scan_in[") \
            else "scan data from a chain register"
    named = {"D": "register data (D)", "SCE": "register scan enable (SCE)",
             "RESET_B": "register reset (RESET_B)", "GATE": "clock gate enable (GATE)"}
    if pin not in named:
        fail(f"no class for endpoint pin {endpoint}")
    return named[pin]


def binding_modes(endpoint, signoff, margin):
    """Modes whose fast-corner slack lies within the margin of the worst."""
    slacks = {mode: signoff[(mode, FAST)][endpoint][0]
              for mode in MODES if endpoint in signoff[(mode, FAST)]}
    worst = min(slacks.values())
    return "+".join(mode for mode in MODES if mode in slacks and slacks[mode] <= worst + margin), slacks


def worst_corner(endpoint, signoff):
    cases = [(signoff[key][endpoint][0], key) for key in signoff if endpoint in signoff[key]]
    return min(cases)[1]


# ----------------------------------------------------------------------------
# Correlation of the repair's view with sign-off
# ----------------------------------------------------------------------------
def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def is_port_path(endpoint, startpoint):
    """Port budgets count from a reference register that each timer picks
    for itself, so port paths are compared apart from the others."""
    return "/" not in endpoint or "/" not in startpoint


def correlation(repair, signoff):
    """Repair slack minus sign-off slack: positive where the repair saw more."""
    rows = []
    for mode in MODES:
        view = repair[mode]
        sign = signoff[(mode, FAST)]
        if set(view) != set(sign):
            fail(f"{mode}: the repair view and sign-off time different endpoints "
                 f"({len(set(view) ^ set(sign))} differ)")
        for endpoint, (slack, _, start) in sign.items():
            rows.append({"difference": view[endpoint][0] - slack, "mode": mode,
                         "endpoint": endpoint, "repair": view[endpoint][0], "signoff": slack,
                         "startpoint": start, "port": is_port_path(endpoint, start),
                         "class": "port path" if is_port_path(endpoint, start)
                         else endpoint_class(endpoint, start)})
    return rows


def merged_correlation(merged, signoff):
    """The repair's own constraints against the least sign-off slack of the modes."""
    rows = []
    for endpoint, (slack, start) in merged.items():
        signed = [signoff[(mode, FAST)][endpoint][0] for mode in MODES
                  if endpoint in signoff[(mode, FAST)]]
        if signed:
            rows.append({"difference": slack - min(signed), "mode": "merged", "endpoint": endpoint,
                         "repair": slack, "signoff": min(signed), "startpoint": start,
                         "port": is_port_path(endpoint, start), "class": ""})
    if not rows:
        fail("the repair's own constraints time no endpoint that sign-off times")
    return rows


def describe(rows):
    if not rows:
        fail("no endpoints to compare")
    differences = [row["difference"] for row in rows]
    return {"endpoints": len(rows), "mean": statistics.mean(differences),
            "deviation": statistics.pstdev(differences),
            "p0.1": quantile(differences, 0.001), "p1": quantile(differences, 0.01),
            "median": quantile(differences, 0.5), "p99": quantile(differences, 0.99),
            "p99.9": quantile(differences, 0.999), "max": max(differences)}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def table(title, counter, total, lines):
    lines.append(title)
    for key, count in sorted(counter.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"  {key:<52} {count:>6}  {100.0 * count / total:5.1f}%")
    lines.append(f"  {'total':<52} {total:>6}")
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder of the run")
    parser.add_argument("--repair-view", required=True,
                        help="folder of repair_<mode>_fast.tsv from tools/hold_triage.tcl")
    parser.add_argument("--routed-repair", required=True, help="the routed repair's Tcl")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--signoff", default="signoff/aralia_src-workload",
                        help="sign-off folder inside the build")
    parser.add_argument("--margin", type=float, default=0.05,
                        help="slack within this of an endpoint's worst mode binds it, in ns")
    parser.add_argument("--window", type=float, default=0.4,
                        help="repair slack under which an endpoint counts as near hold, in ns")
    parser.add_argument("--csv", required=True, help="one row per hold buffer")
    parser.add_argument("--tables", required=True, help="the breakdown tables as CSV")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    build = args.build

    # Repair steps, areas and slack tables
    steps = read_placed_repair(os.path.join(build, LOG_DIR, "4_1_cts.log"), "clock tree")
    steps += read_placed_repair(os.path.join(build, LOG_DIR, "5_1_grt.log"), "global route")
    steps += read_routed_repair(os.path.join(build, LOG_DIR, "5_2_route.log"), args.routed_repair)
    areas = read_areas(os.path.join(build, AREAS_FILE))
    repair = {mode: read_repair_view(os.path.join(args.repair_view, f"repair_{mode}_fast.tsv"))
              for mode in MODES}
    merged = read_repair_view(os.path.join(args.repair_view, "repair_flow_fast.tsv"))
    signoff = {}
    for mode in MODES:
        for corner in CORNERS:
            signoff[(mode, corner)] = read_signoff(
                os.path.join(build, args.signoff, "timing", mode, corner, "sta.tsv"))
    endpoints = set()
    for slacks in signoff.values():
        endpoints.update(slacks)

    # Layout
    directions = read_pin_directions(args.lef)
    placed, _ = read_def(os.path.join(build, "flow/placed.def"), False)
    cts, _ = read_def(os.path.join(build, "flow/4_cts.def"), False)
    routed, nets = read_def(os.path.join(build, "flow/5_route.def"), True)
    with open(need(os.path.join(build, "flow/5_route.def"))) as handle:
        text = handle.read()
    if "\nPINS " not in text or "\nEND PINS" not in text:
        fail("the routed DEF has no PINS section")
    pins_section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    del text
    ports = {name: direction for name, direction in
             re.findall(r"- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\w+)", pins_section)}
    if not ports:
        fail("no ports in the routed DEF")

    holds = {name for name in routed if HOLD_NAME.match(name) and name not in placed}
    stale = {name for name in placed if HOLD_NAME.match(name)}
    if not holds or stale:
        fail(f"{len(holds)} hold buffers after placement, {len(stale)} already in the placed DEF")
    step_of = assign_steps(holds, set(cts), steps)

    # Buffers
    loads, outputs = build_graph(routed, nets, directions, ports)
    records = []
    served_by = defaultdict(list)
    mixed = 0
    for buffer in sorted(holds, key=lambda name: int(HOLD_NAME.match(name).group(1))):
        served = served_endpoints(buffer, loads, outputs, endpoints)
        if not served:
            fail(f"{buffer} reaches no timing endpoint")

        def fast_worst(endpoint):
            return min(signoff[(mode, FAST)][endpoint][0] for mode in MODES
                       if endpoint in signoff[(mode, FAST)])
        endpoint = min(served, key=lambda name: (fast_worst(name), name))
        start = next(signoff[(mode, FAST)][endpoint][2] for mode in MODES
                     if endpoint in signoff[(mode, FAST)])
        kind = endpoint_class(endpoint, start)
        if len({endpoint_class(name, start) for name in served}) > 1:
            mixed += 1
        modes, slacks = binding_modes(endpoint, signoff, args.margin)
        master, x, y = routed[buffer]
        records.append({
            "buffer": buffer, "cell": master, "step": step_of[buffer],
            "x_um": f"{x / 1000:.2f}", "y_um": f"{y / 1000:.2f}",
            "area": area_of(x / 1000, y / 1000, areas),
            "endpoint": endpoint, "endpoints_reached": len(served), "class": kind,
            "startpoint": start, "binding_modes": modes,
            "worst_corner": "/".join(worst_corner(endpoint, signoff)),
            **{f"signoff_{mode}_fast": f"{slacks[mode]:.4f}" if mode in slacks else ""
               for mode in MODES},
            **{f"repair_{mode}_fast": f"{repair[mode][endpoint][0]:.4f}"
               if endpoint in repair[mode] else "" for mode in MODES},
        })
        served_by[endpoint].append(buffer)

    with open(args.csv, "w", newline="") as handle:
        handle.write(f"# Generated by tools/hold_triage.py from {os.path.abspath(build)}\n")
        writer = csv.DictWriter(handle, fieldnames=list(records[0]))
        writer.writeheader()
        writer.writerows(records)

    # Correlation
    buffered = set(served_by)
    all_rows = correlation(repair, signoff)
    inner = [row for row in all_rows if not row["port"]]
    near = [row for row in inner if row["repair"] < args.window]
    merged_rows = [row for row in merged_correlation(merged, signoff)
                   if not row["port"] and row["repair"] < args.window]
    views = {
        "register and SRAM paths": inner,
        f"the same, repair slack under {args.window} ns": near,
        "the same, with hold buffers": [row for row in near if row["endpoint"] in buffered],
        "port paths": [row for row in all_rows if row["port"]],
        f"merged constraints, under {args.window} ns": merged_rows,
    }
    for mode in MODES:
        views[f"{mode}, under {args.window} ns"] = [row for row in near if row["mode"] == mode]
    for mode in MODES:
        views[f"port paths, {mode}"] = [row for row in views["port paths"] if row["mode"] == mode]
    views["port paths, merged constraints"] = [row for row in merged_correlation(merged, signoff)
                                               if row["port"]]
    for kind in sorted({row["class"] for row in near}):
        views[f"{kind}, under {args.window} ns"] = [row for row in near if row["class"] == kind]
    worst_rows = sorted(near, key=lambda row: -row["difference"])[:12]
    port_rows = sorted(views["port paths"], key=lambda row: -abs(row["difference"]))[:6]

    # Tables
    total = len(records)
    breakdowns = {
        "by repair step": Counter(record["step"] for record in records),
        "by endpoint class": Counter(record["class"] for record in records),
        "by binding mode at the fast corner": Counter(record["binding_modes"] for record in records),
        "by worst mode and corner": Counter(record["worst_corner"] for record in records),
        "by floorplan area": Counter(record["area"] for record in records),
        "by cell": Counter(record["cell"] for record in records),
    }
    class_mode = Counter((record["class"], record["binding_modes"]) for record in records)
    class_area = Counter((record["class"], record["area"]) for record in records)
    class_step = Counter((record["class"], record["step"]) for record in records)
    class_endpoints = Counter(record["class"] for record in records
                              if served_by[record["endpoint"]][0] == record["buffer"])

    with open(args.tables, "w", newline="") as handle:
        handle.write(f"# Generated by tools/hold_triage.py from {os.path.abspath(build)}\n")
        writer = csv.writer(handle)
        writer.writerow(["table", "key", "detail", "value"])
        for title, counter in breakdowns.items():
            for key, count in sorted(counter.items()):
                writer.writerow([title, key, "", count])
        for (kind, modes), count in sorted(class_mode.items()):
            writer.writerow(["by endpoint class and binding mode", kind, modes, count])
        for (kind, area), count in sorted(class_area.items()):
            writer.writerow(["by endpoint class and floorplan area", kind, area, count])
        for (kind, step), count in sorted(class_step.items()):
            writer.writerow(["by endpoint class and repair step", kind, step, count])
        for kind, count in sorted(class_endpoints.items()):
            writer.writerow(["endpoints served by endpoint class", kind, "", count])
        for label, rows in views.items():
            for key, value in describe(rows).items():
                writer.writerow([f"repair minus sign-off, fast corner, {label}", key, "",
                                 value if key == "endpoints" else f"{value:.4f}"])

    lines = [f"hold_triage: {total} hold buffers in {os.path.abspath(build)}", ""]
    lines.append("Repair steps (all on the flow's merged constraints):")
    for step in steps:
        extra = f", worst hold after {step['slack_after']:.3f} ns" if "slack_after" in step else ""
        lines.append(f"  {step['step']:<16} margin {step['margin']:.2f} ns  {step['count']:>5} buffers{extra}")
    lines.append("")
    for title, counter in breakdowns.items():
        table(f"Hold buffers {title}:", counter, total, lines)
    table("Endpoints served by endpoint class:", class_endpoints, len(served_by), lines)
    lines.append(f"Buffers whose cone reaches endpoints of more than one class: {mixed}")
    lines.append(f"Endpoints served: {len(served_by)}; binding margin {args.margin} ns")
    lines.append("")
    lines.append("Repair slack minus sign-off slack at the fast corner, ns:")
    for label, rows in views.items():
        figures = describe(rows)
        lines.append(f"  {label:<44} n {figures['endpoints']:>6}  mean {figures['mean']:+.4f}  "
                     f"sd {figures['deviation']:.4f}  p1 {figures['p1']:+.4f}  "
                     f"median {figures['median']:+.4f}  p99 {figures['p99']:+.4f}  "
                     f"p99.9 {figures['p99.9']:+.4f}  max {figures['max']:+.4f}")
    lines.append("")
    lines.append(f"Worst register and SRAM endpoints, repair slack under {args.window} ns:")
    for row in worst_rows:
        lines.append(f"  {row['difference']:+.4f}  {row['mode']:<8} repair {row['repair']:.4f}  "
                     f"sign-off {row['signoff']:.4f}  {row['startpoint']} -> {row['endpoint']}")
    lines.append("")
    lines.append("Widest port paths:")
    for row in port_rows:
        lines.append(f"  {row['difference']:+.4f}  {row['mode']:<8} repair {row['repair']:.4f}  "
                     f"sign-off {row['signoff']:.4f}  {row['startpoint']} -> {row['endpoint']}")
    lines.append("")
    cover = max(row["difference"] for row in near)
    floor = min(row["signoff"] for row in all_rows)
    lines.append(f"Margin that covers every register and SRAM endpoint under {args.window} ns: "
                 f"{cover:.3f} ns; p99.9 {describe(near)['p99.9']:.3f} ns "
                 f"(in use {steps[-1]['margin']:.2f} ns, worst sign-off hold {floor:.3f} ns)")
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
