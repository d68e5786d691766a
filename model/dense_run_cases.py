#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# dense_run_cases.py : writes the cases of dense two-part pair runs
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import aralia_model as model  # noqa: E402
from check_cases import HEADERS  # noqa: E402
from generate_cases import REPORT_ALL, Artwork, Case, case_problems, write_case  # noqa: E402

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
FOLDER     = REPOSITORY / "tests" / "cases"
HEADER     = HEADERS[2]

RUN    = model.PAIR_RUN_BOUND
GROUPS = 7
LEFT   = 100
TOP    = 2
BOTTOM = 12

# Case name and the gap after each run, in pairs, taken in turn
CASES = (
    ("dense_runs_1", (1,)),
    ("dense_runs_1_2_4_8", (1, 2, 4, 8)),
)


def dense_runs_swath(gaps, groups=GROUPS):
    """Runs of RUN pairs, each pair holding a conductor and a space pixel one
    pixel wide, separated by gaps of whole pairs of one class.

    Strokes one pixel wide stand on lines TOP to BOTTOM - 1 under a bar on
    line TOP, whose pixels are junctions, so that every stroke and every
    space between two strokes is a part of its own. A run of (conductor,
    space) pairs ends in a conductor gap and the next run is of (space,
    conductor) pairs, which ends in a space gap. A gap 2g pixels wide, aligned
    to a pair, thins to one skeleton pixel, or is too wide to reduce, so it
    holds g pairs without two parts.
    """
    columns = []
    conductor_first = True
    for group in range(groups):
        columns += ([True, False] if conductor_first else [False, True]) * RUN
        if group < groups - 1:
            columns += [conductor_first] * (2 * gaps[group % len(gaps)])
            conductor_first = not conductor_first

    # A space at the east end would open into bare board and thin away
    if not columns[-1]:
        columns.append(True)

    art = Artwork(16)
    for offset, copper in enumerate(columns):
        if copper:
            art.vertical(LEFT + offset, 1, TOP, BOTTOM)
    art.horizontal(TOP, 1, LEFT, LEFT + len(columns))
    return art.swath(REPORT_ALL)


def main():
    parser = argparse.ArgumentParser(description="Write the cases of dense runs of two-part pairs.")
    parser.add_argument("--k", type=int, default=10, help="number of thinning stages")
    parser.add_argument("--out", type=pathlib.Path, default=FOLDER, help="cases folder")
    args = parser.parse_args()

    failed = False
    for name, gaps in CASES:
        case = Case(name, [dense_runs_swath(gaps)], every=True)
        result = model.run(case.swaths, args.k)
        problems = case_problems(case, result, args.k)
        if result.pair_run != RUN:
            problems.append(f"pair run {result.pair_run}, expected {RUN}")

        # Queue use with the depth unlimited, and the depth that the case needs
        peak, needed = model.queue_use(case.swaths, args.k)
        short = model.resources(case.swaths, args.k).queue_short
        first = (f"line {short[0][0]} pair {short[0][1]} {'conductor' if short[0][2] else 'space'}"
                 if short else "none")

        if not problems:
            problems = write_case(case, result, args.k, args.out / name)
            for path in (args.out / name).glob("*.hex"):
                text = path.read_text()
                path.write_text(text.replace(HEADERS[0], HEADER, 1))
        print(f"{name}: pair run {result.pair_run}, parts {result.parts[model.SPACE]}/"
              f"{result.parts[model.CONDUCTOR]} (space/conductor), density {result.density}, "
              f"branches {result.branches_closed}, queue peak {peak[model.SPACE]}/{peak[model.CONDUCTOR]} "
              f"unlimited, depth needed {needed}, first shortage at {model.QUEUE_DEPTH} entries {first}")
        for problem in problems:
            print(f"  error: {problem}")
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
