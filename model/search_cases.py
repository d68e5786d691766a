#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# search_cases.py : random graph shapes scored by the cover harness
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import aralia_model as model  # noqa: E402
from generate_cases import (CASES_FOLDER, REPORT_ALL, Artwork, Case,  # noqa: E402
                            bound_problems, write_case)

STAGES       = 10
LINES        = 20
FIFO_ENTRIES = 16
CLASSES      = (model.SPACE, model.CONDUCTOR)

# Cover count that shows each mutant's condition, on the conductor class
TARGETS = {
    95:  ("touching_at_bound", model.CONDUCTOR),
    101: ("release_on_close", model.CONDUCTOR),
    102: ("hit_old_late_36", model.CONDUCTOR),
}

# Further survivors run on every kept candidate
OTHER_MUTANTS = (2, 6, 7, 26, 98)

COVER_LINE = re.compile(r"^cover (\w+) (\d+) (\d+)$")

# Worst occupancy of each resource of the graph builder and the FIFO, with
# its capacity in the same unit
OCCUPANCY = (
    ("busy_most",     "free labels",            model.LABELS),
    ("entries_most",  "merge-table entries",    model.TABLE_ENTRIES),
    ("queue_most",    "update-queue entries",   model.QUEUE_DEPTH),
    ("open_most",     "open labels of a class", model.LABELS),
    ("open_all_most", "record words in use",    2 * model.LABELS),
    ("fifo_most",     "violation FIFO entries", FIFO_ENTRIES),
)

# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------


def spiral(art, rng, x, top):
    """Two nested caps joined by a cup, with both left legs running on below it."""
    cap = top + int(rng.integers(0, 3))
    cup = cap + int(rng.integers(6, 10))
    art.horizontal(cap, 1, x, x + 13)
    art.horizontal(cap + 2, 1, x + 4, x + 9)
    art.vertical(x, 1, cap, min(cup + int(rng.integers(2, 9)), art.lines))
    art.vertical(x + 4, 1, cap + 2, min(cup + int(rng.integers(2, 9)), art.lines))
    art.vertical(x + 8, 1, cap + 2, cup + 1)
    art.vertical(x + 12, 1, cap, cup + 1)
    art.horizontal(cup, 1, x + 8, x + 13)
    return 14


def u_shape(art, rng, x, top):
    """Two legs joined at the bottom, so two parts merge in one line."""
    width = int(rng.integers(3, 9))
    bottom = min(top + int(rng.integers(3, 12)), art.lines - 1)
    art.vertical(x, 1, top, bottom + 1)
    art.vertical(x + width, 1, top + int(rng.integers(0, 3)), bottom + 1)
    art.horizontal(bottom, 1, x, x + width + 1)
    return width + 2


def comb(art, rng, x, top):
    """A spine over 1-pixel teeth with 1-pixel gaps, so that each tooth line
    is a run of pairs of two parts."""
    teeth = int(rng.integers(10, 17))
    shift = int(rng.integers(0, 2))
    x += shift
    spine = top
    bottom = min(top + int(rng.integers(3, 10)), art.lines)
    art.horizontal(spine, 1, x - 1, x + 2 * teeth)
    for tooth in range(teeth):
        art.vertical(x + 2 * tooth, 1, spine, bottom)
    return 2 * teeth + shift + 2


def corner_comb(art, rng, x, top):
    """1-pixel teeth with 1-pixel gaps, each pair holding two parts, and east of
    them a corner where a line from the east turns down: the corner's pair has
    two touching roots above it while the update queues are full."""
    teeth = int(rng.integers(6, 14))
    parity = int(rng.integers(0, 2))
    x = x - x % 2 + parity
    length = int(rng.integers(4, 10))
    top = min(top, art.lines - length - 2)
    for tooth in range(teeth):
        art.vertical(x + 2 * tooth, 1, top, top + length)
    corner = x + 2 * teeth + int(rng.integers(0, 2))
    turn = top + int(rng.integers(1, length - 1))
    run = int(rng.integers(4, 12))
    art.horizontal(turn - 1, 1, corner, corner + run)
    art.vertical(corner, 1, turn - 1, min(top + length + int(rng.integers(0, 4)), art.lines))
    if rng.integers(0, 2):
        art.horizontal(turn + 1, 1, corner + 2, corner + run)
    return 2 * teeth + run + 3


def strokes(art, rng, x, top):
    """Short vertical strokes that end together, for a burst of closes."""
    count = int(rng.integers(2, 6))
    pitch = int(rng.integers(6, 10))
    bottom = min(top + int(rng.integers(2, 8)), art.lines)
    for stroke in range(count):
        art.vertical(x + pitch * stroke, int(rng.integers(1, 4)), top, bottom)
    return pitch * count


def line_end_cups(art, rng, top):
    """U shapes on the last columns, each closing in the last pair of a line."""
    for line in range(top, art.lines - 2, int(rng.integers(3, 6))):
        art.vertical(1019, 1, line, line + 3)
        art.vertical(1023, 1, line, line + 3)
        art.horizontal(line + 2, 1, 1019, 1024)


BLOCKS = {
    "spiral":  spiral,
    "u_shape": u_shape,
    "comb":    comb,
    "corner":  corner_comb,
    "strokes": strokes,
}

# ----------------------------------------------------------------------------
# Candidate families
# ----------------------------------------------------------------------------


def fill(art, rng, weights, gap_range, top_range, right=1012):
    names = list(weights)
    chances = np.array([weights[name] for name in names], dtype=float)
    chances /= chances.sum()
    x = int(rng.integers(2, 12))
    while x < right - 40:
        name = names[int(rng.choice(len(names), p=chances))]
        top = int(rng.integers(*top_range))
        x += BLOCKS[name](art, rng, x, top) + int(rng.integers(*gap_range))


def family_spirals(rng):
    """Spirals whose cups fall on two lines, so that the merges of those two
    lines fill the merge table, with left legs that run on below the cups."""
    art = Artwork(LINES)
    cap = int(rng.integers(0, 4))
    cup = cap + int(rng.integers(6, 9))
    x = int(rng.integers(2, 30))
    number = 0
    while x < 1000:
        top = cap + int(rng.integers(0, 2))
        bottom = cup + (number % 2 if rng.integers(0, 4) else int(rng.integers(0, 2)))
        art.horizontal(top, 1, x, x + 13)
        art.horizontal(top + 2, 1, x + 4, x + 9)
        art.vertical(x, 1, top, min(bottom + int(rng.integers(3, 9)), LINES))
        art.vertical(x + 4, 1, top + 2, min(bottom + int(rng.integers(2, 9)), LINES))
        art.vertical(x + 8, 1, top + 2, bottom + 1)
        art.vertical(x + 12, 1, top, bottom + 1)
        art.horizontal(bottom, 1, x + 8, x + 13)
        x += 14 + int(rng.integers(8, 14))
        number += 1
    return art


def family_combs(rng):
    art = Artwork(LINES)
    fill(art, rng, {"comb": 3, "u_shape": 1}, (20, 80), (1, 10))
    return art


def family_mix(rng):
    art = Artwork(LINES)
    fill(art, rng, {"spiral": 2, "u_shape": 2, "comb": 1, "strokes": 2}, (8, 20), (0, 12))
    if rng.integers(0, 2):
        line_end_cups(art, rng, int(rng.integers(0, 3)))
    return art


def family_corners(rng):
    art = Artwork(LINES)
    fill(art, rng, {"corner": 1}, (40, 120), (0, 10))
    return art


def family_closes(rng):
    """A field of strokes that ends on one line, and a second field with U
    shapes that starts two lines later, so that a burst of closes meets the
    queue traffic of the new parts and the expiry of their merges."""
    art = Artwork(LINES)
    pitch = int(rng.integers(14, 22))
    end = int(rng.integers(3, 9))
    start = end + 2
    x = int(rng.integers(2, 8))
    while x < 1010:
        width = int(rng.integers(2, pitch - 2))
        art.vertical(x, width, 0, end)
        x += pitch
    x = int(rng.integers(2, 12))
    while x < 1000:
        if rng.integers(0, 3):
            x += u_shape(art, rng, x, start + int(rng.integers(0, 3))) + int(rng.integers(14, 28))
        else:
            x += spiral(art, rng, x, start) + int(rng.integers(16, 28))
    if rng.integers(0, 2):
        line_end_cups(art, rng, start)
    return art


FAMILIES = {
    "closes":  family_closes,
    "corners": family_corners,
    "spirals": family_spirals,
    "combs":   family_combs,
    "mix":     family_mix,
}


def pitch2_swath(strokes):
    """1-pixel conductor strokes at a pitch of 2 pixels from column 100, on lines
    2 to 11 of 16: each line holds a run of strokes - 1 pairs of two parts."""
    art = Artwork(16)
    for stroke in range(strokes):
        art.vertical(100 + 2 * stroke, 1, 2, 12)
    return art.swath(REPORT_ALL)


def candidate_swaths(family, seed, swaths):
    """The swaths of one candidate: each drawn in copper, then every second one
    inverted. For the family "pitch2" the seed is the stroke count."""
    if family == "pitch2":
        return [pitch2_swath(seed)]
    rng = np.random.default_rng(seed)
    made = []
    for number in range(swaths):
        swath = FAMILIES[family](rng).swath(REPORT_ALL)
        if number % 2:
            swath.conductor = ~swath.conductor
        made.append(swath)
    return made

# ----------------------------------------------------------------------------
# Kept candidates
# ----------------------------------------------------------------------------

# Family, seed and swath count of each kept candidate, with the mutants that
# it catches alone on the mutated design
KEPT = (
    ("spirals", 1, 2, (98, 102)),
    ("corners", 11, 2, (95,)),
)


def kept_swaths():
    """Swaths of every kept candidate, in order, for a bench case."""
    made = []
    for family, seed, swaths, _ in KEPT:
        made += candidate_swaths(family, seed, swaths)
    return made

# ----------------------------------------------------------------------------
# Scoring
# ----------------------------------------------------------------------------


def write_follower(folder, follow):
    """Case ROOT/bound, which the graph run streams after the candidate: the
    committed bound case, or one bare swath that adds nothing to the counts."""
    if follow == "bound":
        (folder / "bound").symlink_to((CASES_FOLDER / "bound").resolve(), target_is_directory=True)
        return []
    case = Case("bound", [Artwork(16).swath(REPORT_ALL)], every=True)
    result = model.run(case.swaths, STAGES)
    if result.branches_closed:
        return [f"bare swath closes {result.branches_closed} branches"]
    return write_case(case, result, STAGES, folder / "bound")


def write_candidate(folder, family, seed, swaths, follow="bound"):
    """Case folder ROOT/graph of one candidate, or the bound problems that reject it.
    The family "kept" gives every kept candidate in one case."""
    made = kept_swaths() if family == "kept" else candidate_swaths(family, seed, swaths)
    case = Case("graph", made, every=True)
    result = model.run(case.swaths, STAGES)
    problems = bound_problems(case, result, STAGES)
    if len(result.records) != result.branches_closed:
        problems.append(f"{len(result.records)} records for {result.branches_closed} branches")
    if problems:
        return None, None, problems
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "smoke").mkdir(parents=True)
    shutil.copy(CASES_FOLDER / "smoke" / "meta.hex", folder / "smoke" / "meta.hex")
    problems = write_case(case, result, STAGES, folder / "graph")
    problems += write_follower(folder, follow)
    return result, model.queue_use(case.swaths, STAGES), problems


def read_counts(text):
    counts = {}
    verdict = None
    for line in text.splitlines():
        found = COVER_LINE.match(line.strip())
        if found:
            counts[f"{found.group(1)}.{found.group(2)}"] = int(found.group(3))
        if line.startswith("BENCH "):
            verdict = line.split()[1]
    return counts, verdict


def simulated_ns(text):
    found = re.search(r"\$finish at (\d+)", text)
    return int(found.group(1)) / 1000.0 if found else None


def score(args, family, seed):
    folder = args.root / f"{family}_{seed}"
    result, queue, problems = write_candidate(folder, family, seed, args.swaths, args.follow)
    entry = {"family": family, "seed": seed, "swaths": args.swaths}
    if result is None:
        entry["rejected"] = problems
        return entry
    if problems:
        raise RuntimeError(f"{family} {seed}: case not written: {'; '.join(problems)}")
    entry["density"] = result.density
    entry["parts"] = list(result.parts)
    entry["pair_run"] = result.pair_run
    entry["model_queue_peak"], entry["depth_needed"] = queue
    run = subprocess.run([str(args.bench), "+verilator+seed+1", "+verilator+rand+reset+1", "+verilator+error+limit+1000",
                          "+test=graph", f"+cases={folder}"], capture_output=True, text=True, timeout=300)
    counts, verdict = read_counts(run.stdout)
    entry["verdict"] = verdict
    entry["simulated_ns"] = simulated_ns(run.stdout)
    entry["counts"] = counts
    entry["hits"] = [mutant for mutant, (name, cls) in TARGETS.items() if counts.get(f"{name}.{cls}", 0) > 0]
    if not entry["hits"] and not args.keep_all:
        shutil.rmtree(folder, ignore_errors=True)
    return entry


def confirm(args, entry):
    """Runs each hit mutant on the candidate; a run without BENCH PASS catches it."""
    folder = args.root / f"{entry['family']}_{entry['seed']}"
    caught = {}
    for mutant in [-1] + sorted(TARGETS) + list(OTHER_MUTANTS):
        command = shlex.split(args.mutant_command) + [str(mutant), "graph", f"+cases={folder}"]
        run = subprocess.run(command, capture_output=True, text=True, timeout=300)
        _, verdict = read_counts(run.stdout)
        caught[mutant] = verdict != "PASS"
    return caught


def summary(entries):
    """Outcome of each family, and the worst occupancy reached inside the bound
    against its capacity, with the first candidate that reached it."""
    families = sorted({entry["family"] for entry in entries})
    inside = [entry for entry in entries if "rejected" not in entry]

    def count(entry, name, cls):
        return entry["counts"].get(f"{name}.{cls}", 0)

    print("summary: family    passed failed beyond")
    for family in families:
        mine = [entry for entry in entries if entry["family"] == family]
        passed = sum(1 for entry in mine if entry.get("verdict") == "PASS")
        beyond = sum(1 for entry in mine if "rejected" in entry)
        print(f"summary: {family:9s} {passed:6d} {len(mine) - passed - beyond:6d} {beyond:6d}")

    print("summary: resource                 capacity  space  conductor  candidate")
    for name, title, capacity in OCCUPANCY:
        worst = [max((count(entry, name, cls) for entry in inside), default=0) for cls in CLASSES]
        first = next((entry for entry in inside if max(count(entry, name, cls) for cls in CLASSES) == max(worst)),
                     None)
        where = f"{first['family']} {first['seed']}" if first else "none"
        print(f"summary: {title:24s} {capacity:8d} {worst[0]:6d} {worst[1]:10d}  {where}")

    # Per family, space/conductor: the most reached, the shortages in all, and
    # the model's queue peak with the depth unlimited
    for family in families:
        mine = [entry for entry in inside if entry["family"] == family]
        shown = []
        for name, _, _ in OCCUPANCY:
            values = [max((count(entry, name, cls) for entry in mine), default=0) for cls in CLASSES]
            shown.append(f"{name}={values[0]}/{values[1]}")
        shorts = [sum(count(entry, "queue_short", cls) for entry in mine) for cls in CLASSES]
        peaks = [max((entry["model_queue_peak"][cls] for entry in mine), default=0) for cls in CLASSES]
        needed = max((entry["depth_needed"] for entry in mine), default=0)
        shown.append(f"queue_short={shorts[0]}/{shorts[1]} model_queue_peak={peaks[0]}/{peaks[1]} "
                     f"depth_needed={needed}")
        print(f"summary: {family:9s} {' '.join(shown)}")

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Score random graph shapes with the cover harness.")
    parser.add_argument("--bench", type=pathlib.Path, required=True, help="testbench built with the cover harness")
    parser.add_argument("--root", type=pathlib.Path, required=True, help="scratch cases root")
    parser.add_argument("--family", choices=sorted(FAMILIES) + ["kept", "pitch2"], action="append",
                        help="families to draw from, or the kept candidates together")
    parser.add_argument("--seeds", type=str, default="1-20", help="seed range FIRST-LAST")
    parser.add_argument("--swaths", type=int, default=2, help="swaths a candidate")
    parser.add_argument("--jobs", type=int, default=4, help="candidates run at once")
    parser.add_argument("--keep-all", action="store_true", help="keep every written case folder")
    parser.add_argument("--follow", choices=("bound", "blank"), default="bound",
                        help="case streamed after each candidate: the bound case, or a bare swath so that "
                             "the counts are the candidate's own")
    parser.add_argument("--mutant-command", type=str, help="command that runs MUTANT TEST PLUSARGS on the mutated design")
    parser.add_argument("--log", type=pathlib.Path, help="JSON lines of every candidate")
    args = parser.parse_args()

    first, last = (int(value) for value in args.seeds.split("-"))
    work = [(family, seed) for seed in range(first, last + 1) for family in (args.family or sorted(FAMILIES))]
    args.root.mkdir(parents=True, exist_ok=True)

    kept = []
    entries = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for entry in pool.map(lambda item: score(args, *item), work):
            entries.append(entry)
            if "rejected" in entry:
                print(f"{entry['family']:8s} {entry['seed']:6d} rejected: {'; '.join(entry['rejected'])}")
            else:
                shown = " ".join(f"{name}={entry['counts'].get(f'{name}.{cls}', '-')}"
                                 for name, cls in TARGETS.values())
                queue = "/".join(str(entry["counts"].get(f"queue_most.{cls}", "-")) for cls in (0, 1))
                peak = "/".join(str(value) for value in entry["model_queue_peak"])
                print(f"{entry['family']:8s} {entry['seed']:6d} {entry['verdict']} density {entry['density']} "
                      f"{shown} hits {entry['hits']} queue {queue} model peak {peak} needs {entry['depth_needed']}")
                if entry["hits"]:
                    kept.append(entry)
            if args.log:
                with args.log.open("a") as log:
                    log.write(json.dumps(entry) + "\n")

    summary(entries)

    if args.mutant_command:
        for entry in kept:
            entry["caught"] = confirm(args, entry)
            print(f"confirm {entry['family']} {entry['seed']}: caught {entry['caught']}")
            if args.log:
                with args.log.open("a") as log:
                    log.write(json.dumps(entry) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
