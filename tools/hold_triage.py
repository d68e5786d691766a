#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_triage.py : hold buffers by endpoint, mode and region
# ----------------------------------------------------------------------------
"""Breaks down the hold buffers of a routed build by the endpoint that each
one serves, the modes that bind that endpoint at sign-off and the floorplan
area that holds it, and compares the routed repair's hold slack with the
sign-off's at the fast corner. Given "measure" first, it reads the router's
views of every mode and corner with and without the hold buffers instead, and
tables the slack without them, the margins, the chain neighbours by clock
leaf and the error of the model. Every input must be present and parse, or
the script stops with an error."""

import argparse
import bisect
import csv
import math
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
HOLD_NONE = re.compile(r"\[INFO RSZ-0033\] No hold violations found")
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
    # One repair may report its hold buffers in more than one pass, a second
    # pass for the ends that take setup slack. A repair that found no hold
    # violation says so and counts none.
    clean = HOLD_NONE.findall(text)
    if len(margins) != 1 or not (counts or clean):
        fail(f"{path}: expected one hold repair of {step}, found {len(margins)} commands "
             f"and {len(counts)} hold counts")
    return [{"step": step, "margin": float(margins[0]), "count": sum(counts), "log": path}]


def read_routed_repair(path, script):
    with open(need(path)) as handle:
        text = handle.read()
    with open(need(script)) as handle:
        margin = ROUTED_MARGIN.search(handle.read().replace("\\\n", " "))
    if not margin:
        fail(f"{script}: no hold margin of the routed repair")
    start = ROUTED_START.search(text)
    marks = list(ROUTED_ROUND.finditer(text))
    rounds = [mark.groups() for mark in marks]
    # Each kept round counts the hold buffers reported since the round before;
    # a round of setup or limits alone reports none.
    counts = []
    begin = start.end() if start else 0
    for mark in marks:
        counts.append(sum(int(count) for count in HOLD_INSERTED.findall(text[begin:mark.start()])))
        begin = mark.end()
    stray = HOLD_INSERTED.findall(text[begin:]) if marks else []
    if not start or not rounds or stray or not any(counts):
        fail(f"{path}: routed repair has {len(rounds)} kept rounds and {sum(counts)} hold buffers "
             f"in them, {len(stray)} hold counts after the last")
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
        f"all repair scenes, under {args.window} ns": merged_rows,
    }
    for mode in MODES:
        views[f"{mode}, under {args.window} ns"] = [row for row in near if row["mode"] == mode]
    for mode in MODES:
        views[f"port paths, {mode}"] = [row for row in views["port paths"] if row["mode"] == mode]
    views["port paths, all repair scenes"] = [row for row in merged_correlation(merged, signoff)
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
    lines.append("Repair steps (on the flow's repair constraints of each step):")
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


# ----------------------------------------------------------------------------
# Hold slack without the hold buffers
# ----------------------------------------------------------------------------
MEASURE_FIELDS = ("view", "endpoint", "slack", "startpoint", "buffer_delay", "buffer_wire", "buffers",
                  "launch_clock", "capture_clock", "clock_to_output", "hold_time", "crpr",
                  "launch_net", "capture_net")
TIMES = ("slack", "buffer_delay", "buffer_wire", "launch_clock", "capture_clock", "clock_to_output",
         "hold_time", "crpr")
SHORT = {"fast_1p32V_m40C": "fast", "typ_1p20V_25C": "typ", "slow_1p08V_125C": "slow"}
REPAIR_CELLS = ("sg13g2_buf_1", "sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1")
MAIN_CLASSES = ("scan data from a chain register", "scan data from a scan_in port", "register data (D)",
                "SRAM functional pin", "SRAM BIST pin", "output port")
CHAIN_HEAD = re.compile(r"^chain (\d+) group (\d+) (\S+) (\S+) (\d+)$")
CHAINS_FILE = "flow/results/ihp-sg13g2/aralia_src/base/scan_chains.txt"
CHANGED = 0.0005


def read_measure_view(path, views):
    """Rows of each view by endpoint, the least slack where two clocks
    capture one endpoint; the declared counts of the session must match."""
    rows = {view: {} for view in views}
    lines = Counter()
    declared = None
    header = None
    with open(need(path)) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("#"):
                found = re.match(r"# endpoints (.*)$", line)
                if found:
                    words = found.group(1).split()
                    declared = dict(zip(words[::2], (int(word) for word in words[1::2])))
                continue
            fields = line.split("\t")
            if fields[0] == "view":
                header = tuple(fields)
                continue
            if len(fields) != len(MEASURE_FIELDS) or fields[0] not in rows:
                fail(f"unparsed line in {path}: {line[:100]}")
            row = dict(zip(MEASURE_FIELDS, fields))
            for key in TIMES:
                row[key] = float(row[key]) if row[key] else None
            row["buffers"] = [entry.split(":") for entry in row["buffers"].split(",")] if row["buffers"] else []
            lines[fields[0]] += 1
            known = rows[fields[0]].get(row["endpoint"])
            if known is None or row["slack"] < known["slack"]:
                rows[fields[0]][row["endpoint"]] = row
    if header != MEASURE_FIELDS:
        fail(f"{path} has no header line of the measuring views")
    if declared is None or any(declared.get(view) != lines[view] or not rows[view] for view in views):
        fail(f"{path} declares {declared} endpoint paths and holds {dict(lines)}")
    if any(set(rows[view]) != set(rows[views[0]]) for view in views):
        fail(f"{path}: the views time different endpoints")
    return rows


def read_chains(path):
    """Neighbour pairs (launching, capturing register) of every chain, and the
    first register of each chain with its scan_in port."""
    pairs = []
    heads = []
    chain = None
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            found = CHAIN_HEAD.match(line.strip())
            if found:
                if chain and len(chain["registers"]) != chain["length"]:
                    fail(f"{path}: chain {chain['name']} lists {len(chain['registers'])} registers, "
                         f"its head line {chain['length']}")
                chain = {"name": found.group(1), "scan_in": found.group(3),
                         "length": int(found.group(5)), "registers": []}
                heads.append(chain)
                continue
            if chain is None or not line.startswith("  "):
                fail(f"unparsed line in {path}: {line.strip()}")
            chain["registers"].append(line.strip())
    if not heads:
        fail(f"no chains in {path}")
    if len(chain["registers"]) != chain["length"]:
        fail(f"{path}: chain {chain['name']} lists {len(chain['registers'])} registers, "
             f"its head line {chain['length']}")
    for chain in heads:
        registers = chain["registers"]
        pairs += list(zip(registers, registers[1:]))
    return pairs, heads


def spread(values):
    """Count, least, p10, median, p90 and most of a list of values."""
    if not values:
        return {"count": 0}
    return {"count": len(values), "min": min(values), "p10": quantile(values, 0.1),
            "median": quantile(values, 0.5), "p90": quantile(values, 0.9), "max": max(values)}


def error_figures(values):
    if not values:
        return {"count": 0}
    return {"count": len(values), "mean": statistics.mean(values), "sd": statistics.pstdev(values),
            "p1": quantile(values, 0.01), "median": quantile(values, 0.5), "p99": quantile(values, 0.99),
            "min": min(values), "max": max(values)}


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def measure_main(argv):
    parser = argparse.ArgumentParser(prog="hold_triage.py measure",
                                     description="Hold slack of every endpoint without its hold buffers.")
    parser.add_argument("--build", required=True, help="build folder of the run")
    parser.add_argument("--views", required=True,
                        help="folder of corner_, placement_ and removal_ views from tools/hold_triage.tcl")
    parser.add_argument("--repair-view", help="folder of repair_<mode>_fast.tsv of make hold-triage")
    parser.add_argument("--signoff", default="signoff/aralia_src-workload",
                        help="sign-off folder inside the build")
    parser.add_argument("--margins", default="0,0.025,0.05,0.075,0.1,0.125,0.15,0.175,0.2",
                        help="repair margins to tabulate, in ns")
    parser.add_argument("--endpoints", required=True, help="one row per endpoint")
    parser.add_argument("--tables", required=True, help="the tables as CSV")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args(argv)
    build = args.build
    margins = [float(value) for value in args.margins.split(",")]

    # Views of the router's timer
    corner = {}
    for mode in MODES:
        for name in CORNERS:
            corner[(mode, name)] = read_measure_view(
                os.path.join(args.views, f"corner_{mode}_{SHORT[name]}.tsv"), ("with", "without"))
    placement = {mode: read_measure_view(os.path.join(args.views, f"placement_{mode}_fast.tsv"),
                                         ("with", "without")) for mode in MODES}
    removal = {mode: read_measure_view(os.path.join(args.views, f"removal_{mode}_fast.tsv"),
                                       ("with", "removed")) for mode in MODES}
    signoff = {key: read_signoff(os.path.join(build, args.signoff, "timing", key[0], key[1], "sta.tsv"))
               for key in corner}
    repair = {mode: read_repair_view(os.path.join(args.repair_view, f"repair_{mode}_fast.tsv"))
              for mode in MODES} if args.repair_view else None
    pairs, heads = read_chains(os.path.join(build, CHAINS_FILE))

    endpoints = set()
    for views in corner.values():
        endpoints.update(views["with"])
    start_of = {}
    for key in [(mode, FAST) for mode in reversed(MODES)] + list(corner):
        for endpoint, row in corner[key]["with"].items():
            start_of.setdefault(endpoint, row["startpoint"])
    kind = {endpoint: endpoint_class(endpoint, start_of[endpoint]) for endpoint in endpoints}

    def delta(key, endpoint):
        views = corner[key]
        return views["with"][endpoint]["slack"] - views["without"][endpoint]["slack"]
    buffered = {endpoint for endpoint in endpoints
                if any(endpoint in corner[key]["with"] and delta(key, endpoint) > CHANGED for key in corner)}

    # The model against the worst path alone
    checks = []
    for key, views in corner.items():
        moved = bypass = others = 0
        widest = 0.0
        for endpoint, row in views["with"].items():
            alone = row["slack"] - row["buffer_delay"]
            after = views["without"][endpoint]
            if after["slack"] < alone - CHANGED:
                moved += 1
                widest = max(widest, alone - after["slack"])
                if not after["buffers"]:
                    bypass += 1
                elif {entry[0] for entry in after["buffers"]} != {entry[0] for entry in row["buffers"]}:
                    others += 1
        checks.append({"mode": key[0], "corner": SHORT[key[1]], "endpoints": len(views["with"]),
                       "on path": sum(1 for row in views["with"].values() if row["buffers"]),
                       "changed": sum(1 for endpoint in views["with"] if delta(key, endpoint) > CHANGED),
                       "other path worst": moved, "other buffers": others, "bypassing": bypass,
                       "largest shift": widest})

    # The model against the buffers taken out, on placement wires
    validation = {}
    unmoved = {}
    for mode in MODES:
        model, taken = placement[mode], removal[mode]
        for endpoint, row in model["with"].items():
            if abs(row["slack"] - taken["with"][endpoint]["slack"]) > 1e-6:
                fail(f"{mode}: the placement sessions differ at {endpoint} before any change")
            change = row["slack"] - model["without"][endpoint]["slack"]
            error = model["without"][endpoint]["slack"] - taken["removed"][endpoint]["slack"]
            if change > CHANGED:
                validation.setdefault((mode, kind.get(endpoint) or endpoint_class(endpoint, row["startpoint"])),
                                      []).append(error)
            else:
                unmoved.setdefault(mode, []).append(row["slack"] - taken["removed"][endpoint]["slack"])
    if not validation:
        fail("no endpoint changed in the placement sessions")

    # Router's view against sign-off's, with the buffers
    offsets = {}
    unmatched = Counter()
    for key, views in corner.items():
        for endpoint, row in views["with"].items():
            if endpoint not in signoff[key]:
                unmatched[key] += 1
                continue
            offset = row["slack"] - signoff[key][endpoint][0]
            name = "port path" if is_port_path(endpoint, row["startpoint"]) else kind[endpoint]
            offsets.setdefault((key, name, endpoint in buffered), []).append(offset)
        share = unmatched[key] / len(views["with"])
        if share > 0.01:
            fail(f"{key[0]} {key[1]}: {unmatched[key]} of {len(views['with'])} endpoints are not in sign-off's table")

    # Slack without buffers in each view, least over modes and corners
    def least(values):
        values = [value for value in values if value is not None]
        return min(values) if values else None
    router = {}
    anchored = {}
    repaired = {}
    fast_router = {}
    for endpoint in endpoints:
        router[endpoint] = least(corner[key]["without"][endpoint]["slack"]
                                 for key in corner if endpoint in corner[key]["with"])
        fast_router[endpoint] = least(corner[(mode, FAST)]["without"][endpoint]["slack"]
                                      for mode in MODES if endpoint in corner[(mode, FAST)]["with"])
        anchored[endpoint] = least(signoff[key][endpoint][0] - delta(key, endpoint)
                                   for key in corner if endpoint in corner[key]["with"] and endpoint in signoff[key])
        if repair:
            repaired[endpoint] = least(repair[mode][endpoint][0] - delta((mode, FAST), endpoint)
                                       for mode in MODES
                                       if endpoint in corner[(mode, FAST)]["with"] and endpoint in repair[mode])
    worst_key = Counter()
    for endpoint in buffered:
        cases = [(corner[key]["without"][endpoint]["slack"], key) for key in corner if endpoint in corner[key]["with"]]
        worst_key[min(cases)[1]] += 1

    # Delays of the repair's cells at the fast corner
    delays = defaultdict(dict)
    for mode in reversed(MODES):
        for row in corner[(mode, FAST)]["with"].values():
            for buffer, cell, value in row["buffers"]:
                delays[cell].setdefault(buffer, float(value))
    for cell in REPAIR_CELLS:
        if not delays.get(cell):
            fail(f"no {cell} on any worst path at the fast corner")
    cell_delay = {cell: quantile(list(values.values()), 0.5) for cell, values in delays.items()}
    step = cell_delay["sg13g2_dlygate4sd3_1"]

    def buffers_for(deficit):
        return math.ceil(deficit / step - 1e-9) if deficit > 0 else 0

    # Buffers by margin and class
    margin_rows = []
    # The sign-off view with the median error of the model in capture taken
    # off each buffered endpoint of a class that the removal measured.
    bias = {name: quantile(values, 0.5) for (mode, name), values in validation.items() if mode == "capture"}
    corrected = {endpoint: (value - bias.get(kind[endpoint], 0.0) if endpoint in buffered else value)
                 for endpoint, value in anchored.items() if value is not None}
    for view_name, slacks in (("router", router), ("router, fast corner", fast_router),
                              ("sign-off", anchored), ("sign-off, model error taken off", corrected),
                              ("repair", repaired)):
        if not slacks:
            continue
        for margin in margins:
            for name in sorted(set(kind.values())):
                members = [endpoint for endpoint in endpoints if kind[endpoint] == name
                           and slacks.get(endpoint) is not None]
                missing = [endpoint for endpoint in members if slacks[endpoint] < margin]
                margin_rows.append({"view": view_name, "margin": margin, "class": name,
                                    "endpoints": len(missing),
                                    "buffers": sum(buffers_for(margin - slacks[endpoint]) for endpoint in missing),
                                    "buf_1 only": sum(math.ceil((margin - slacks[endpoint]) / cell_delay["sg13g2_buf_1"] - 1e-9)
                                                      for endpoint in missing)})

    # Scan data pairs by clock leaf
    pair_rows = {}
    strays = Counter()
    for mode in MODES:
        views = corner[(mode, FAST)]
        for launch, capture in pairs:
            endpoint = f"{capture}/SCD"
            row = views["with"].get(endpoint)
            if row is None:
                strays[(mode, "not timed")] += 1
                continue
            if instance_of(row["startpoint"]) != launch or row["launch_clock"] is None or row["capture_clock"] is None:
                strays[(mode, "other start")] += 1
                continue
            group = "same leaf net" if row["launch_net"] == row["capture_net"] else "different leaf nets"
            credit = -row["crpr"] if row["crpr"] < 0 else row["crpr"]
            pair_rows.setdefault(("SCD", mode, group), []).append({
                "skew": row["capture_clock"] - row["launch_clock"] - credit,
                "raw skew": row["capture_clock"] - row["launch_clock"], "credit": credit,
                "clock to output": row["clock_to_output"], "hold time": row["hold_time"],
                "with": row["slack"], "without": views["without"][endpoint]["slack"],
                "buffered": int(delta((mode, FAST), endpoint) > CHANGED)})
        for endpoint, row in views["with"].items():
            if kind[endpoint] != "register data (D)" or endpoint not in buffered:
                continue
            if row["launch_clock"] is None or row["capture_clock"] is None:
                continue
            # A path between two clock edges has no skew to compare.
            if abs(row["capture_clock"] - row["launch_clock"]) > 2.0:
                strays[(mode, "D pins between clock edges")] += 1
                continue
            group = "same leaf net" if row["launch_net"] == row["capture_net"] else "different leaf nets"
            credit = -row["crpr"] if row["crpr"] < 0 else row["crpr"]
            pair_rows.setdefault(("D, buffered", mode, group), []).append({
                "skew": row["capture_clock"] - row["launch_clock"] - credit,
                "raw skew": row["capture_clock"] - row["launch_clock"], "credit": credit,
                "clock to output": row["clock_to_output"], "hold time": row["hold_time"],
                "with": row["slack"], "without": views["without"][endpoint]["slack"],
                "buffered": int(delta((mode, FAST), endpoint) > CHANGED)})
    if not any(key[0] == "SCD" for key in pair_rows):
        fail("no scan data pair of the chain file is timed")

    # Endpoint rows
    keys = list(corner)
    with open(args.endpoints, "w", newline="") as handle:
        handle.write(f"# Generated by tools/hold_triage.py measure from {os.path.abspath(build)}\n")
        writer = csv.writer(handle)
        writer.writerow(["endpoint", "class", "startpoint", "buffered", "router_least", "signoff_least"]
                        + [f"{label}_{mode}_{SHORT[name]}" for mode, name in keys
                           for label in ("with", "without", "signoff")])
        for endpoint in sorted(endpoints):
            cells = []
            for key in keys:
                views = corner[key]
                if endpoint in views["with"]:
                    cells += [f"{views['with'][endpoint]['slack']:.4f}", f"{views['without'][endpoint]['slack']:.4f}",
                              f"{signoff[key][endpoint][0]:.4f}" if endpoint in signoff[key] else ""]
                else:
                    cells += ["", "", ""]
            writer.writerow([endpoint, kind[endpoint], start_of[endpoint], int(endpoint in buffered),
                             f"{router[endpoint]:.4f}",
                             f"{anchored[endpoint]:.4f}" if anchored[endpoint] is not None else ""] + cells)

    # Tables
    lines = [f"hold_triage measure: {len(endpoints)} endpoints, {len(buffered)} whose slack moves "
             f"without the hold buffers, in {os.path.abspath(build)}", ""]
    with open(args.tables, "w", newline="") as handle:
        handle.write(f"# Generated by tools/hold_triage.py measure from {os.path.abspath(build)}\n")
        writer = csv.writer(handle)
        writer.writerow(["table", "key", "detail", "figure", "value"])

        lines.append("Worst path alone against the timer's own search, by mode and corner:")
        for check in checks:
            for figure in ("endpoints", "on path", "changed", "other path worst", "other buffers", "bypassing",
                           "largest shift"):
                writer.writerow(["model check", f"{check['mode']} {check['corner']}", "", figure,
                                 f"{check[figure]:.4f}" if figure == "largest shift" else check[figure]])
            lines.append(f"  {check['mode']:<8} {check['corner']:<5} endpoints {check['endpoints']:>6}  "
                         f"buffer on worst path {check['on path']:>6}  changed {check['changed']:>6}  "
                         f"other path worst {check['other path worst']:>5} (other buffers {check['other buffers']:>5}, "
                         f"bypassing {check['bypassing']:>4}, "
                         f"largest {check['largest shift']:.3f} ns)")
        lines.append("")

        lines.append("Model minus buffers taken out, placement wires, fast corner, ns:")
        for (mode, name), values in sorted(validation.items(), key=lambda item: (MODES.index(item[0][0]), item[0][1])):
            figures = error_figures(values)
            for figure, value in figures.items():
                writer.writerow(["model minus removal", mode, name, figure,
                                 value if figure == "count" else f"{value:.4f}"])
            lines.append(f"  {mode:<8} {name:<34} n {figures['count']:>6}  mean {figures['mean']:+.4f}  "
                         f"sd {figures['sd']:.4f}  p1 {figures['p1']:+.4f}  median {figures['median']:+.4f}  "
                         f"p99 {figures['p99']:+.4f}  min {figures['min']:+.4f}  max {figures['max']:+.4f}")
        for mode, values in unmoved.items():
            figures = error_figures(values)
            for figure, value in figures.items():
                writer.writerow(["removal on endpoints without buffers", mode, "", figure,
                                 value if figure == "count" else f"{value:.4f}"])
            lines.append(f"  {mode:<8} {'endpoints the model leaves alone':<34} n {figures['count']:>6}  "
                         f"with minus removed: p1 {figures['p1']:+.4f}  median {figures['median']:+.4f}  "
                         f"min {figures['min']:+.4f}  max {figures['max']:+.4f}")
        lines.append("")

        lines.append("Router's slack minus sign-off's, with the buffers, ns:")
        for (key, name, moved), values in sorted(offsets.items(), key=lambda item: (
                MODES.index(item[0][0][0]), CORNERS.index(item[0][0][1]), item[0][1], item[0][2])):
            figures = error_figures(values)
            label = f"{key[0]} {SHORT[key[1]]}"
            detail = f"{name}{', buffered' if moved else ''}"
            for figure, value in figures.items():
                writer.writerow(["router minus sign-off", label, detail, figure,
                                 value if figure == "count" else f"{value:.4f}"])
            if name in MAIN_CLASSES or name == "port path":
                lines.append(f"  {label:<14} {detail:<44} n {figures['count']:>6}  mean {figures['mean']:+.4f}  "
                             f"median {figures['median']:+.4f}  p1 {figures['p1']:+.4f}  p99 {figures['p99']:+.4f}  "
                             f"min {figures['min']:+.4f}  max {figures['max']:+.4f}")
        for key, count in sorted(unmatched.items()):
            writer.writerow(["router minus sign-off", f"{key[0]} {SHORT[key[1]]}", "not in sign-off's table",
                             "count", count])
        lines.append("")

        lines.append("Repair cells on worst paths at the fast corner, arc delay in ns:")
        for cell, values in sorted(delays.items()):
            figures = spread(list(values.values()))
            for figure, value in figures.items():
                writer.writerow(["repair cell delay, fast corner", cell, "", figure,
                                 value if figure == "count" else f"{value:.4f}"])
            lines.append(f"  {cell:<24} n {figures['count']:>5}  min {figures['min']:.4f}  p10 {figures['p10']:.4f}  "
                         f"median {figures['median']:.4f}  p90 {figures['p90']:.4f}  max {figures['max']:.4f}")
        lines.append(f"  model: ceil(deficit / {step:.4f}) cells of sg13g2_dlygate4sd3_1's median delay")
        lines.append("")

        lines.append("Worst mode and corner without the buffers, buffered endpoints:")
        for key, count in worst_key.most_common():
            writer.writerow(["worst mode and corner without buffers", f"{key[0]} {SHORT[key[1]]}", "", "count", count])
            lines.append(f"  {key[0]:<8} {SHORT[key[1]]:<5} {count:>6}")
        lines.append("")

        for row in margin_rows:
            for figure in ("endpoints", "buffers", "buf_1 only"):
                writer.writerow([f"margin, {row['view']} view", f"{row['margin']:.3f}", row["class"], figure, row[figure]])
        for view_name in dict.fromkeys(row["view"] for row in margin_rows):
            lines.append(f"Endpoints under each margin and buffers to reach it, {view_name} view:")
            lines.append("  margin  " + "  ".join(f"{name[:22]:>22}" for name in MAIN_CLASSES) + "   other      total")
            for margin in margins:
                chosen = [row for row in margin_rows if row["view"] == view_name and row["margin"] == margin]
                by_class = {row["class"]: row for row in chosen}
                other = [row for row in chosen if row["class"] not in MAIN_CLASSES]
                cells = [f"{by_class[name]['endpoints']:>9} {by_class[name]['buffers']:>6}" if name in by_class
                         else f"{0:>9} {0:>6}" for name in MAIN_CLASSES]
                lines.append(f"  {margin:.3f}   " + "  ".join(f"{cell:>22}" for cell in cells)
                             + f"   {sum(row['endpoints'] for row in other):>3} {sum(row['buffers'] for row in other):>3}"
                             + f"   {sum(row['endpoints'] for row in chosen):>6} {sum(row['buffers'] for row in chosen):>6}")
            lines.append("")

        lines.append("Chain neighbours and buffered D pins by clock leaf, fast corner, ns:")
        for (what, mode, group), rows in sorted(pair_rows.items(), key=lambda item: (item[0][0], MODES.index(item[0][1]), item[0][2])):
            figures = {field: spread([row[field] for row in rows]) for field in rows[0] if field != "buffered"}
            for field, values in figures.items():
                for figure, value in values.items():
                    writer.writerow([f"{what} by clock leaf", f"{mode}, {group}", field, figure,
                                     value if figure == "count" else f"{value:.4f}"])
            moved = sum(row["buffered"] for row in rows)
            writer.writerow([f"{what} by clock leaf", f"{mode}, {group}", "buffered", "count", moved])
            lines.append(f"  {what} {mode:<8} {group:<20} n {len(rows):>5}  buffered {moved:>5}  skew {figures['skew']['median']:+.4f} "
                         f"({figures['skew']['min']:+.4f} to {figures['skew']['max']:+.4f})  credit {figures['credit']['median']:.4f}  "
                         f"clock to Q {figures['clock to output']['median']:.4f}  hold time {figures['hold time']['median']:+.4f}  "
                         f"with min {figures['with']['min']:.4f} p10 {figures['with']['p10']:.4f} median {figures['with']['median']:.4f}  "
                         f"without min {figures['without']['min']:+.4f} p10 {figures['without']['p10']:+.4f} "
                         f"median {figures['without']['median']:+.4f}")
        for (mode, reason), count in sorted(strays.items()):
            writer.writerow(["SCD by clock leaf", mode, reason, "count", count])
            lines.append(f"  SCD {mode:<8} pairs left out, {reason}: {count}")
        lines.append(f"  chains {len(heads)}, neighbour pairs {len(pairs)}")

    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    if sys.argv[1:2] == ["measure"]:
        measure_main(sys.argv[2:])
    else:
        main()
