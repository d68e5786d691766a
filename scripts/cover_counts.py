#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cover_counts.py : table of the graph cover counts
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

# Highest values seen, not event counts
MAXIMA = ("entries_most", "busy_most", "line_ops_most", "line_all_ops_most", "queue_most", "open_most",
          "open_all_most", "fifo_most")

NAMES = (
    "touching_roots",
    "touching_at_bound",
    "release_on_close",
    "hit_new",
    "hit_old",
    "hit_old_late",
    "hit_expired",
    "hit_old_late_36",
    "entries_most",
    "insert_58_used",
    "hit_39",
    "merge_511",
    "busy_most",
    "take_123_busy",
    "after_other_marker",
    "after_own_marker",
    "line_ops_most",
    "line_all_ops_most",
    "queue_most",
    "queue_short",
    "open_most",
    "open_all_most",
    "fifo_most",
)

CLASSES = (0, 1)

LINE = re.compile(r"^cover (\w+) (\d+) (\d+)$")


def read_log(path):
    """Counts of one run by (name, class), and the problems found."""
    counts = {}
    problems = []
    verdict = "no verdict"
    for text in path.read_text(errors="replace").splitlines():
        if text.startswith("BENCH "):
            verdict = text
        if not text.startswith("cover"):
            continue
        found = LINE.match(text.strip())
        if not found:
            problems.append(f"{path.name}: unparsed line '{text}'")
            continue
        name, cls, count = found.group(1), int(found.group(2)), int(found.group(3))
        if name not in NAMES or cls not in CLASSES:
            problems.append(f"{path.name}: unknown count '{text}'")
        elif (name, cls) in counts:
            problems.append(f"{path.name}: count {name} {cls} given twice")
        else:
            counts[(name, cls)] = count
    for name in NAMES:
        for cls in CLASSES:
            if (name, cls) not in counts:
                problems.append(f"{path.name}: count {name} {cls} missing")
    return counts, verdict, problems


def main():
    parser = argparse.ArgumentParser(description="Print the graph cover counts of bench runs.")
    parser.add_argument("logs", nargs="+", type=pathlib.Path, help="run logs, one a run")
    args = parser.parse_args()

    runs = []
    problems = []
    for path in args.logs:
        if not path.is_file():
            problems.append(f"{path}: log missing")
            continue
        counts, verdict, found = read_log(path)
        runs.append((path.stem, counts))
        problems += found
        print(f"cover_counts: {path.stem} {verdict}")

    # One row a count and class, one column a run, and the total
    width = max([len(run) for run, _ in runs] + [6])
    header = f"{'count':20s} {'class':>5s} " + " ".join(f"{run:>{width}s}" for run, _ in runs)
    print(header + f" {'total':>{width}s}")
    for name in NAMES:
        for cls in CLASSES:
            values = [counts.get((name, cls)) for _, counts in runs]
            shown = [f"{'-' if value is None else value:>{width}}" for value in values]
            known = [value for value in values if value is not None]
            total = max(known, default=0) if name in MAXIMA else sum(known)
            print(f"{name:20s} {cls:5d} " + " ".join(shown) + f" {total:>{width}}")

    for problem in problems:
        print(f"cover_counts: FAIL {problem}")
    if problems:
        return 1
    print(f"cover_counts: pass, {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
