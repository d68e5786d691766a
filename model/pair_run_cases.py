#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pair_run_cases.py : writes the cases of runs of two-part pairs
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import aralia_model as model  # noqa: E402
from check_cases import HEADERS  # noqa: E402
from generate_cases import Case, case_problems, write_case  # noqa: E402
from search_cases import pitch2_swath  # noqa: E402

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
FOLDER     = REPOSITORY / "tests" / "cases"

# Runs from 13, the longest that 8-entry update queues hold, to the bound of
# the interface specification, section 7.1
RUNS = (13, 14, 15, 16)


def main():
    parser = argparse.ArgumentParser(description="Write one case for each run of two-part pairs.")
    parser.add_argument("--k", type=int, default=10, help="number of thinning stages")
    parser.add_argument("--out", type=pathlib.Path, default=FOLDER, help="cases folder")
    args = parser.parse_args()

    failed = False
    for run in RUNS:
        case = Case(f"pair_run_{run}", [pitch2_swath(run + 1)], every=True)
        result = model.run(case.swaths, args.k)
        problems = case_problems(case, result, args.k)
        if result.pair_run != run:
            problems.append(f"pair run {result.pair_run}, expected {run}")
        shortages = model.queue_shortages(case.swaths, args.k).events
        if shortages:
            problems.append(f"update queues of {model.QUEUE_DEPTH} entries short at {shortages[0]}")
        if not problems:
            problems = write_case(case, result, args.k, args.out / case.name)
            for path in (args.out / case.name).glob("*.hex"):
                text = path.read_text()
                path.write_text(text.replace(HEADERS[0], HEADERS[1], 1))
        print(f"pair_run_{run}: pair run {result.pair_run}, parts {result.parts[model.CONDUCTOR]}"
              f"+{result.parts[model.SPACE]}, branches {result.branches_closed}")
        for problem in problems:
            print(f"  error: {problem}")
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
