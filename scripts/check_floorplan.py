#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed design against the floorplan rules
# ----------------------------------------------------------------------------

import argparse
import re
import sys

UTILIZATION_TARGET = 56.0
UTILIZATION_TOLERANCE = 2.0
SUPPLY_TAPS = 10
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SRAM_PREFIX = "RM_IHPSG13_"
FILLERS = re.compile(r"^sg13g2_(fill|decap)_\d+$")

PIN_SIDES = [
    ("west", re.compile(r"^(s_axis_\w+|pix_clk|pix_rst_n)$")),
    ("east", re.compile(r"^m_axis_\w+$")),
    ("south", re.compile(r".*")),
]


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": [], "pins": []}

    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise ValueError("DEF has no UNITS or DIEAREA line")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        raise ValueError("DEF has no COMPONENTS section")
    for entry in components.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"^-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         entry, re.S)
        if not match:
            if re.match(r"^-\s+\S+\s+\S+", entry) and "+ UNPLACED" not in entry and "+" in entry:
                raise ValueError(f"unparsed component: {entry[:80]}")
            name, master = entry.split()[1:3]
            design["components"].append((name, master, None, None, None))
            continue
        name, master, _status, x, y, orient = match.groups()
        design["components"].append((name, master, int(x) / scale, int(y) / scale, orient))
    if len(design["components"]) != int(components.group(1)):
        raise ValueError("COMPONENTS count does not match its entries")

    pins = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not pins:
        raise ValueError("DEF has no PINS section")
    for entry in pins.group(2).split(";\n"):
        entry = entry.strip().rstrip(";")
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        ports = []
        for port in re.split(r"\+\s+PORT", entry):
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if layer and place:
                x = int(place.group(1)) / scale
                y = int(place.group(2)) / scale
                ports.append((layer.group(1), x, y))
        design["pins"].append((name, use.group(1) if use else "SIGNAL", ports))
    return design


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def check_utilization(design, sizes, settings, failures):
    core = [float(value) for value in settings.get("CORE_AREA", "").split()]
    if len(core) != 4:
        failures.append("utilization: CORE_AREA is not set in the flow settings")
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placed = 0.0
    for _name, master, _x, _y, _orient in design["components"]:
        if FILLERS.match(master):
            continue
        if master not in sizes:
            failures.append(f"utilization: no LEF size for {master}")
            return
        width, height = sizes[master]
        placed += width * height
    utilization = 100.0 * placed / core_area
    print(f"check_floorplan: utilization {utilization:.1f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core")
    if abs(utilization - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization: {utilization:.1f}%, target {UTILIZATION_TARGET:.0f} +- {UTILIZATION_TOLERANCE:.0f} points")
    width = core[2] - core[0]
    height = core[3] - core[1]
    if abs(width / height - 1.5) > 0.02:
        failures.append(f"outline: core aspect {width / height:.3f}, target 3:2")


def sram_boxes(design, sizes):
    boxes = []
    for name, master, x, y, orient in design["components"]:
        if master.startswith(SRAM_PREFIX):
            width, height = sizes[master]
            boxes.append((name, orient, x, y, x + width, y + height))
    return boxes


def check_keepouts(design, sizes, settings, failures):
    halo = float(settings.get("SRAM_HALO", "nan"))
    if halo != halo:
        failures.append("keep-out: SRAM_HALO is not set in the flow settings")
        return
    srams = sram_boxes(design, sizes)
    intruders = 0
    for name, master, x, y, _orient in design["components"]:
        if master.startswith(SRAM_PREFIX) or x is None:
            continue
        width, height = sizes[master]
        for sram in srams:
            if (x < sram[4] + halo - 1e-3 and x + width > sram[2] - halo + 1e-3
                    and y < sram[5] + halo - 1e-3 and y + height > sram[3] - halo + 1e-3):
                intruders += 1
                if intruders <= 5:
                    failures.append(f"keep-out: {name} lies within {halo:g} um of {sram[0]}")
                break
    if intruders > 5:
        failures.append(f"keep-out: {intruders - 5} more cells inside SRAM keep-outs")


def check_orientation(design, sizes, failures):
    srams = sram_boxes(design, sizes)
    if not srams:
        failures.append("orientation: no SRAM in the design")
    for name, orient, x0, y0, x1, y1 in srams:
        if orient not in ("N", "FS"):
            failures.append(f"orientation: {name} is {orient}, only R0 (N) and MX (FS) face a channel")
    # The SRAM right below an unrotated one, across its channel, must be
    # mirrored, so that both pin edges face the channel.
    for upper in (sram for sram in srams if sram[1] == "N"):
        below = [other for other in srams
                 if other[5] <= upper[3] and other[2] < upper[4] and upper[2] < other[4]]
        if below:
            facing = max(below, key=lambda other: other[5])
            if facing[1] != "FS":
                failures.append(f"orientation: {facing[0]} below {upper[0]} is {facing[1]}, MX (FS) expected")


def check_pin_sides(design, failures):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    for name, use, ports in design["pins"]:
        if use in ("POWER", "GROUND"):
            continue
        if not ports:
            failures.append(f"pin side: {name} is not placed")
            continue
        bare = re.sub(r"\[\d+\]$", "", name)
        side = next(side for side, pattern in PIN_SIDES if pattern.match(bare))
        layer, x, y = ports[0]
        distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        actual = min(distances, key=distances.get)
        if actual != side:
            failures.append(f"pin side: {name} is on the {actual} edge, {side} expected")
        if layer not in SIGNAL_LAYERS:
            failures.append(f"routing layers: pin {name} is on {layer}")


def check_layers(settings, failures):
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        layer = settings.get(key)
        if layer not in SIGNAL_LAYERS:
            failures.append(f"routing layers: {key} is {layer}, signals stay on Metal1 to Metal5")


def check_supply_pins(design, failures):
    taps = {"VDD": 0, "VSS": 0}
    for name, use, ports in design["pins"]:
        if use not in ("POWER", "GROUND"):
            continue
        for layer, _x, _y in ports:
            if layer != "TopMetal2":
                failures.append(f"supply pins: {name} has a pin on {layer}, only TopMetal2 taps are allowed")
            elif name in taps:
                taps[name] += 1
            else:
                failures.append(f"supply pins: unknown supply {name}")
    total = taps["VDD"] + taps["VSS"]
    print(f"check_floorplan: {taps['VDD']} VDD and {taps['VSS']} VSS taps on TopMetal2")
    if total != SUPPLY_TAPS or taps["VDD"] != taps["VSS"]:
        failures.append(f"supply pins: {taps['VDD']} VDD and {taps['VSS']} VSS taps, five of each expected")


def main():
    parser = argparse.ArgumentParser(description="Checks a placed DEF against the floorplan rules.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", nargs="+", required=True, help="flow settings: config.mk and outline.mk")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    failures = []
    try:
        sizes = read_lef_sizes(args.lef)
        settings = read_settings(args.config)
        design = read_def(args.def_path)
    except (OSError, ValueError) as error:
        print(f"check_floorplan: FAIL cannot read the inputs: {error}")
        return 1

    check_utilization(design, sizes, settings, failures)
    check_keepouts(design, sizes, settings, failures)
    check_orientation(design, sizes, failures)
    check_pin_sides(design, failures)
    check_layers(settings, failures)
    check_supply_pins(design, failures)

    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    if failures:
        return 1
    print(f"check_floorplan: pass, {len(design['components'])} components, {len(design['pins'])} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
