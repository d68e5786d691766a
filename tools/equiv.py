#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equiv.py : eqcheck of the placed netlist against the RTL
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys

CLOCKS = ["pix_clk", "hclk", "test_clk"]
RESETS = ["pix_rst_n", "hresetn"]

# Findings of the reference that leave values open in the RTL
OPEN_VALUES = ("x", "undriven", "full_case", "parallel_case")


def without_scan_outputs(text):
    """The chains drive scan_out only in the layout, so it leaves the copy."""
    header_end = text.index(");", text.index("module "))
    header = re.sub(r",\s*scan_out\b", "", text[:header_end])
    body = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text[header_end:])
    return header + body


def open_values(findings):
    with open(findings) as handle:
        return [line.rstrip() for line in handle if line.split(" ", 1)[0] in OPEN_VALUES]


def main():
    parser = argparse.ArgumentParser(description="Proves the placed netlist equal to the RTL.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--k", required=True)
    parser.add_argument("--work", required=True, help="a real folder, not reached through a link")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--wall", default="300")
    parser.add_argument("--threads", default="8")
    parser.add_argument("--reset-cycles", default="4")
    parser.add_argument("--trace", action="store_true", help="waves of a difference in trace.vcd")
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # ------------------------------------------------------------------------
    # Reference and netlist
    # ------------------------------------------------------------------------
    findings = os.path.join(work, "ref_findings.txt")
    reference = subprocess.run(
        ["gatesyn", "ref", "--top", args.design, "-G", f"K={args.k}", "--remove-port", "scan_out",
         "--threads", args.threads, "-o", os.path.join(inputs, "ref.v"), "--findings", findings]
        + [word for library in args.liberty for word in ("--lib", library)] + args.rtl)
    if reference.returncode:
        sys.exit("equiv: the reference could not be written")

    with open(args.netlist) as handle:
        netlist = without_scan_outputs(handle.read())
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    # ------------------------------------------------------------------------
    # Job
    # ------------------------------------------------------------------------
    # Where the RTL leaves a value open (x), the netlist may hold any value
    # there; otherwise no netlist can agree with every value of the x, and the
    # check ends without an answer. Each such finding is printed.
    golden_x = "free"
    for line in open_values(findings):
        print(f"equiv: open value in the RTL: {line}")
        golden_x = "dont_care"

    # Scan and test mode are held off: the functional mode is compared.
    job = os.path.join(work, "job.yaml")
    with open(job, "w") as handle:
        handle.write(f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: {args.design}
verilog_design2_top: {args.design}
liberty_files: [{", ".join(args.liberty)}]
mode: replace
golden_x: {golden_x}
coarse_cells: true
clock: [{", ".join(CLOCKS)}]
control_rule: off
constants: {{scan_en: 0, test_mode: 0}}
reset: {{{", ".join(f"{name}: 0" for name in RESETS)}}}
reset_cycles: {args.reset_cycles}
hints: ['in/stages']
threads: {args.threads}
budget_wall_s: {args.wall}
report_json: report.json
log_file: eqcheck.log
""")
        if args.trace:
            handle.write("trace_vcd: trace.vcd\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"equiv: eqcheck exit {result.returncode} (0 equal, 1 different, 2 no answer)")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
