#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_faults.py : floorplan check on its good and bad cases
# ----------------------------------------------------------------------------

import argparse
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
CHECK = HERE.parents[1] / "scripts" / "check_floorplan.py"

# Case, settings, and the failure it must give (None: must pass)
CASES = [
    ("good.def",            "settings.mk",   None),
    ("bad_utilization.def", "settings.mk",   "FAIL utilization:"),
    ("bad_keepout.def",     "settings.mk",   "FAIL keep-out:"),
    ("bad_pin_side.def",    "settings.mk",   "FAIL pin side:"),
    ("bad_orientation.def", "settings.mk",   "FAIL orientation:"),
    ("bad_supply_pins.def", "settings.mk",   "FAIL supply pins:"),
    ("good.def",            "bad_layers.mk", "FAIL routing layers:"),
    ("missing.def",         "settings.mk",   "FAIL cannot read the inputs"),
]


def main():
    parser = argparse.ArgumentParser(description="Runs the floorplan check on its cases.")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    wrong = 0
    for case, settings, expected in CASES:
        result = subprocess.run(
            [sys.executable, str(CHECK), "--def", str(HERE / case), "--config", str(HERE / settings),
             "--lef", *args.lef],
            capture_output=True, text=True)
        output = result.stdout + result.stderr
        if expected is None:
            right = result.returncode == 0
        else:
            right = result.returncode == 1 and expected in output
        wrong += not right
        verdict = "as expected" if right else "WRONG"
        print(f"run_faults: {case} with {settings}: exit {result.returncode}, {verdict}")
        if not right:
            print(output)
    print(f"run_faults: {len(CASES) - wrong} of {len(CASES)} cases as expected")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
