#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bound_term_cases.py : writes the cases at and beyond each bound term
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import aralia_model as model  # noqa: E402
import density_bound  # noqa: E402
from check_cases import HEADERS  # noqa: E402
from dense_run_cases import zigzag  # noqa: E402
from generate_cases import REPORT_ALL, Artwork, Case, write_case  # noqa: E402

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
FOLDER     = REPOSITORY / "tests" / "cases"
HEADER     = HEADERS[3]

PITCH      = 8
HEIGHT     = 3

# ----------------------------------------------------------------------------
# Artwork
# ----------------------------------------------------------------------------


def freed_labels(long, short, left=4):
    """`long` strokes through the swath and `short` strokes on lines 1 to 3
    that start again on line 4, all at a pitch of 8 pixels. The short parts
    of lines 1 to 3 are freed in line 4, where their new parts take labels,
    so that line holds 120 open parts of each class and `short` conductor
    labels being freed."""
    art = Artwork(16)
    column = left
    for stroke in range(long + short):
        if stroke < long:
            art.vertical(column, 1, 0, art.lines)
        else:
            art.vertical(column, 1, 1, 3)
            art.vertical(column, 1, 4, 7)
        column += PITCH
    return art


def open_labels(count):
    """`count` strokes through the swath from column 3, 4 pixels apart, with
    every eighth gap too wide to reduce, so that the first line opens `count`
    conductor parts and fewer space parts, and no label is being freed."""
    art = Artwork(16)
    column = 3
    for stroke in range(count):
        art.vertical(column, 1, 0, art.lines)
        column += 15 if stroke % 8 == 7 else 4
    return art


def pair_runs(runs, gap, left=100):
    """Runs of two-part pairs in one line, each of strokes one pixel wide at
    a pitch of 2 pixels on lines 2 to 11, the next run `gap` pairs after the
    last stroke of the one before, across bare board too wide to reduce."""
    art = Artwork(16)
    column = left
    for number, run in enumerate(runs):
        if number:
            column += 2 * gap - 2
        for stroke in range(run + 1):
            art.vertical(column, 1, 2, 12)
            column += 2
    return art


def sawtooths(first, second, left=60):
    """Two sawtooths of height 3 with valleys three pairs apart, the second
    one line lower, so that their merges fall in two consecutive lines."""
    art = Artwork(16)
    zigzag(art, first, HEIGHT, left, 4)
    zigzag(art, second, HEIGHT, left + 2 * HEIGHT * first + 40, 5)
    return art

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------


# Case name, artwork, term and its margin
CASES = (
    ("dense_runs_parts_at",      lambda: freed_labels(115, 5),        "parts",  0),
    ("dense_runs_parts_beyond",  lambda: open_labels(127),            "parts",  -1),
    ("dense_runs_work_at",       lambda: pair_runs((16, 12), 12),     "work",   0),
    ("dense_runs_work_beyond",   lambda: pair_runs((16, 13), 12),     "work",   -1),
    ("dense_runs_merges_at",     lambda: sawtooths(33, 33),           "merges", 0),
    ("dense_runs_merges_beyond", lambda: sawtooths(33, 34),           "merges", -1),
)

# Words of the model's findings for each term
FINDINGS = {"parts": " label need ", "work": " queue short ", "merges": " merge-table need "}


def case_check(swaths, stages, term, margin):
    """The term at its margin and every other term inside, and the model
    holding the stream at margin 0 and finding the shortage beyond it."""
    problems = []
    bound = density_bound.check_bound(swaths, stages)
    if bound.terms[term] != margin:
        problems.append(f"{term} margin {bound.terms[term]}, expected {margin}")
    for other in density_bound.TERMS:
        if other != term and bound.terms[other] < 0:
            problems.append(f"{other} margin {bound.terms[other]} beyond the bound")
    found = model.resources(swaths, stages).problems()
    shortages = model.queue_shortages(swaths, stages).events
    if margin >= 0 and (found or shortages):
        problems.append(f"model finds {found[0] if found else 'a queue shortage'}")
    if margin < 0 and not any(FINDINGS[term] in line for line in found):
        problems.append(f"model finds no{FINDINGS[term]}shortage")
    return bound, found, shortages, problems


def main():
    parser = argparse.ArgumentParser(description="Write the cases at and beyond each term of the density bound.")
    parser.add_argument("--k", type=int, default=10, help="number of thinning stages")
    parser.add_argument("--out", type=pathlib.Path, default=FOLDER, help="cases folder")
    parser.add_argument("--dry-run", action="store_true", help="check the cases, write nothing")
    args = parser.parse_args()

    failed = False
    for name, draw, term, margin in CASES:
        case = Case(name, [draw().swath(REPORT_ALL)], every=True)
        result = model.run(case.swaths, args.k)
        bound, found, shortages, problems = case_check(case.swaths, args.k, term, margin)
        if not problems and not args.dry_run:
            problems = write_case(case, result, args.k, args.out / name)
            for path in (args.out / name).glob("*.hex"):
                text = path.read_text()
                path.write_text(text.replace(HEADERS[0], HEADER, 1))
        margins = ", ".join(f"{other} {bound.terms[other]}" for other in density_bound.TERMS)
        print(f"{name}: {margins}; parts {result.parts[model.SPACE]}/{result.parts[model.CONDUCTOR]} "
              f"(space/conductor), density {result.density}, pair run {result.pair_run}, "
              f"branches {result.branches_closed}, model: {found[0] if found else 'no label or table need'}, "
              f"{len(shortages)} queue shortages")
        for problem in problems:
            print(f"  error: {problem}")
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
