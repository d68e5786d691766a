#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equiv_outcome.py : one line per eqcheck run, from its report
# ----------------------------------------------------------------------------

import argparse
import json
import os
import sys

MEANING = {0: "equal", 1: "different", 2: "no answer", 3: "netlist refused", 4: "job refused",
           5: "could not run"}


def where(point):
    """Box pins carry the instance path; ports do not."""
    return "SRAM pin" if "." in point else "port"


def main():
    parser = argparse.ArgumentParser(description="Prints the outcome of one equivalence run.")
    parser.add_argument("--work", required=True, help="the run's folder, with report.json")
    parser.add_argument("--label", required=True)
    parser.add_argument("--exit", type=int, required=True, help="exit code of the run")
    args = parser.parse_args()

    report_path = os.path.join(args.work, "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"{args.label}: exit {args.exit} failed, no report ({error})")
        return 1

    # A run that stopped before the check, such as a reference that could not
    # be written, leaves an exit code that the report does not hold.
    if report.get("exit_code") != args.exit or args.exit not in MEANING:
        print(f"{args.label}: exit {args.exit} failed, the report says {report.get('verdict')} "
              f"with exit {report.get('exit_code')}")
        return 1

    seconds = round(report["resources"]["wall_s"])
    line = f"{args.label}: exit {args.exit} {MEANING[args.exit]} after {seconds} s"
    if args.exit == 1:
        first = report["comparison"]["differences"][0]
        line += (f", first at {where(first['golden'])} {first['golden']} in frame {first['frames']}"
                 f" of the trace, {report['comparison']['differences_found']} found")
    elif args.exit > 1:
        line += f", {report['why']}"
    print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
