#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# dense_run_cases.py : writes the cases of dense update-queue traffic
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import aralia_model as model  # noqa: E402
from bound_classes import CheckerError, classify  # noqa: E402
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
    return art


def zigzag(art, peaks, height, left, top):
    """A conductor one pixel wide that rises and falls at 45 degrees, with
    `peaks` peaks on line `top`, the first at column `left`, 2 * height apart.
    Every peak starts a part, and every valley merges two."""
    for peak in range(peaks):
        column = left + 2 * height * peak
        for step in range(height + 1):
            if peak < peaks - 1 or step == 0:
                art.conductor[top + step, column + step] = True
            if peak > 0:
                art.conductor[top + step, column - step] = True
    return art


def strokes(art, first, count, pitch, top, bottom):
    for stroke in range(count):
        art.vertical(first + pitch * stroke, 1, top, bottom)
    return art


def line_ends_swath(margin):
    """Fourteen strokes at the east end of lines 2 to 9 and fourteen at the
    west end of lines 6 to 13, `margin` pixels from the ends, so that the east
    run of each line is still queued when the west run of the next starts."""
    art = Artwork(16)
    for stroke in range(14):
        art.vertical(model.COLUMNS - 1 - margin - 2 * stroke, 1, 2, 10)
    return strokes(art, margin, 14, 2, 6, 14)


# Case name, artwork and the pair run that the artwork is drawn for. The
# zigzag of 66 peaks runs short of queue room before its merge table fills,
# so the sawtooth of 66 peaks spaces its valleys three pairs apart, which the
# queues hold, and meets the merge table alone.
CASES = (
    ("dense_runs_1",              lambda: dense_runs_swath((1,)),                          RUN),
    ("dense_runs_1_2_4_8",        lambda: dense_runs_swath((1, 2, 4, 8)),                  RUN),
    ("dense_runs_zigzag_8",       lambda: zigzag(Artwork(16), 8, 1, 101, 6),               0),
    ("dense_runs_sawtooth_16",    lambda: zigzag(Artwork(16), 16, 2, 101, 6),              0),
    ("dense_runs_zigzag_strokes", lambda: strokes(zigzag(Artwork(16), 4, 1, 101, 6),
                                                  110, 14, 2, 2, 12),                      13),
    ("dense_runs_line_ends",      lambda: line_ends_swath(8),                              13),
    ("dense_runs_line_ends_4",    lambda: line_ends_swath(4),                              13),
    ("dense_runs_pitch_3_38",     lambda: strokes(Artwork(16), 101, 38, 3, 2, 12),         1),
    ("dense_runs_pitch_3_60",     lambda: strokes(Artwork(16), 101, 60, 3, 2, 12),         1),
    ("dense_runs_zigzag_66",      lambda: zigzag(Artwork(16), 66, 1, 101, 6),              0),
    ("dense_runs_sawtooth_66",    lambda: zigzag(Artwork(16), 66, 3, 101, 6),              0),
)


def dense_case(name, swath, stages):
    """A case inside the density bound expects every record exactly. One
    beyond it expects label overflow, and its classes are checked branch by
    branch where the model names every branch that meets a shortage, which
    it does for queue shortages alone. Label and merge-table shortages
    change the queue traffic of both classes, since one issue slot serves
    them, so a case that meets one has no class checked branch by branch."""
    found, term, margin = classify([swath], stages)
    if found == "inside":
        return Case(name, [swath], every=True), found, term, margin
    unmodelled = [problem for problem in model.resources([swath], stages).problems() if " queue short " not in problem]
    branches = {branch.cls for branch in model.run([swath], stages).branches}
    exact = () if unmodelled else tuple((0, cls) for cls in (model.SPACE, model.CONDUCTOR) if cls in branches)
    return Case(name, [swath], overflow=True, every=True, exact=exact), found, term, margin


def main():
    parser = argparse.ArgumentParser(description="Write the cases of dense update-queue traffic.")
    parser.add_argument("--k", type=int, default=10, help="number of thinning stages")
    parser.add_argument("--out", type=pathlib.Path, default=FOLDER, help="cases folder")
    parser.add_argument("--dry-run", action="store_true", help="check the cases, write nothing")
    args = parser.parse_args()

    failed = False
    for name, draw, pair_run in CASES:
        try:
            case, found, term, margin = dense_case(name, draw().swath(REPORT_ALL), args.k)
        except CheckerError as error:
            print(f"{name}: error: {error}")
            return 1
        result = model.run(case.swaths, args.k)
        problems = case_problems(case, result, args.k)
        if result.pair_run != pair_run:
            problems.append(f"pair run {result.pair_run}, expected {pair_run}")

        # Queue use with the depth unlimited, the depth that the case needs,
        # and the merge-table entries of the fullest line
        peak, needed = model.queue_use(case.swaths, args.k)
        used = model.resources(case.swaths, args.k)
        short = used.queue_short
        first = (f"line {short[0][0]} pair {short[0][1]} {'conductor' if short[0][2] else 'space'}"
                 if short else "none")
        table = used.table_need.max(axis=0)

        if not problems and not args.dry_run:
            problems = write_case(case, result, args.k, args.out / name)
            for path in (args.out / name).glob("*.hex"):
                text = path.read_text()
                path.write_text(text.replace(HEADERS[0], HEADER, 1))
        checked = ("every record exact" if found == "inside" else
                   f"by branch in {len(case.exact)} class{'es' if len(case.exact) > 1 else ''}" if case.exact else "records a subset")
        print(f"{name}: {found} the bound, {term} margin {margin}, {checked}")
        print(f"  pair run {result.pair_run}, parts {result.parts[model.SPACE]}/"
              f"{result.parts[model.CONDUCTOR]} (space/conductor), density {result.density}, "
              f"branches {result.branches_closed}, queue peak {peak[model.SPACE]}/{peak[model.CONDUCTOR]} "
              f"unlimited, depth needed {needed}, first shortage at {model.QUEUE_DEPTH} entries {first}, "
              f"shortages {len(short)}, merge-table need {table[model.SPACE]}/{table[model.CONDUCTOR]} "
              f"of {model.TABLE_ENTRIES}")
        for problem in problems:
            print(f"  error: {problem}")
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
