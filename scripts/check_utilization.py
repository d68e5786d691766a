#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_utilization.py : final cell and SRAM area over the core
# ----------------------------------------------------------------------------

import argparse
import re
import sys

UTILIZATION_TARGET = 56.0
UTILIZATION_TOLERANCE = 2.0
FILLERS = re.compile(r"^sg13g2_(fill|decap)_\d+$")
SRAM_PREFIX = "RM_IHPSG13_"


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


def read_core(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?(CORE_AREA|DIE_AREA)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = [float(value) for value in match.group(2).split()]
    for key in ("CORE_AREA", "DIE_AREA"):
        if len(settings.get(key, [])) != 4:
            raise ValueError(f"{path} sets no {key}")
    return settings["CORE_AREA"], settings["DIE_AREA"]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise ValueError("DEF has no UNITS or DIEAREA line")
    scale = float(units.group(1))

    rows = [(int(x) / scale, int(y) / scale, int(count), int(step) / scale)
            for x, y, count, step in re.findall(
                r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;",
                text, re.M)]
    if not rows:
        raise ValueError("DEF has no rows")

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("DEF has no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s", entry + " ", re.S)
        if not match:
            raise ValueError(f"unplaced or unparsed component: {entry[:80]}")
        components.append((match.group(1), match.group(2)))
    if len(components) != int(section.group(1)):
        raise ValueError("COMPONENTS count does not match its entries")
    return [int(value) / scale for value in die.groups()], rows, components


def main():
    parser = argparse.ArgumentParser(description="Measures the utilization of a final DEF over its core.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--outline", required=True, help="flow settings with CORE_AREA and DIE_AREA")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        sizes = read_lef_sizes(args.lef)
        core, die = read_core(args.outline)
        def_die, rows, components = read_def(args.def_path)
    except (OSError, ValueError) as error:
        print(f"check_utilization: FAIL cannot read the inputs: {error}")
        return 1

    failures = []
    if any(abs(a - b) > 0.01 for a, b in zip(def_die, die)):
        failures.append(f"the DEF's die {def_die} is not the outline's {die}")
    tolerance = 0.01
    for x, y, count, step in rows:
        if (x < core[0] - tolerance or y < core[1] - tolerance
                or x + count * step > core[2] + tolerance or y > core[3] - tolerance):
            failures.append(f"a row at ({x:.2f}, {y:.2f}) lies outside the core")
            break

    # Standard cells and SRAMs count, filler and decap cells do not
    cell_area = 0.0
    sram_area = 0.0
    counted = 0
    for name, master in components:
        if FILLERS.match(master):
            continue
        if master not in sizes:
            print(f"check_utilization: FAIL no LEF size for {master} ({name})")
            return 1
        width, height = sizes[master]
        if master.startswith(SRAM_PREFIX):
            sram_area += width * height
        else:
            cell_area += width * height
        counted += 1

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + sram_area) / core_area
    print(f"check_utilization: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um = {core_area:,.0f} um2")
    print(f"check_utilization: {counted} instances, standard cells {cell_area:,.0f} um2, SRAMs {sram_area:,.0f} um2")
    print(f"check_utilization: utilization {utilization:.1f}%, target {UTILIZATION_TARGET:.0f}% "
          f"+- {UTILIZATION_TOLERANCE:.0f} points")
    if abs(utilization - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {utilization:.1f}%, target {UTILIZATION_TARGET:.0f}% "
                        f"+- {UTILIZATION_TOLERANCE:.0f} points")

    for failure in failures:
        print(f"check_utilization: FAIL {failure}")
    if failures:
        return 1
    print("check_utilization: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
