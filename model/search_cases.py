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
from concurrent.futures import ProcessPoolExecutor, ThreadPoolExecutor
from dataclasses import dataclass

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import aralia_model as model  # noqa: E402
from generate_cases import (CASES_FOLDER, DENSITY_HOLD, REPORT_ALL, Artwork, Case,  # noqa: E402
                            bound_problems, write_case)
from dense_run_cases import zigzag  # noqa: E402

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
# Corners of the density bound
# ----------------------------------------------------------------------------
# Streams drawn by shape and parameter, each checked against the three terms
# of the density bound (open parts, record work, merges). The streams closest
# to the bound from inside, and a few just beyond it, are run on the RTL.

TERMS      = ("parts", "work", "merges")
SEARCH_TOP = 2
SEARCH_END = 12


@dataclass
class Stream:
    """Swaths of one stream. With `flush` set the last swath follows after a
    flush line, so that the graph run streams it as its follower case."""
    shape:  str
    name:   str
    swaths: list
    flush:  bool = False


def one_swath(art):
    return [art.swath(REPORT_ALL)]


def stroke_field(art, left, count, pitch, top=SEARCH_TOP, bottom=SEARCH_END, width=1):
    for stroke in range(count):
        column = left + pitch * stroke
        if column + width > model.COLUMNS:
            break
        art.vertical(column, width, top, bottom)
    return left + pitch * count


def zigzag_width(peaks, height):
    return 2 * height * (peaks - 1) + 1


def shape_zigzag():
    """Zigzags of height 1, alone or two stacked, at the west end, in the
    middle and at the east end of a line."""
    for peaks in range(2, 71):
        width = zigzag_width(peaks, 1)
        for place, left in (("west", 1), ("middle", 400), ("east", model.COLUMNS - 1 - width)):
            if left + width > model.COLUMNS - 1:
                continue
            yield f"peaks {peaks} {place}", one_swath(zigzag(Artwork(16), peaks, 1, left, 6))
        if peaks % 4 == 0:
            for spacing in (3, 4):
                art = zigzag(Artwork(16), peaks, 1, 101, 4)
                yield f"peaks {peaks} stacked {spacing}", one_swath(zigzag(art, peaks, 1, 101, 4 + spacing))


def shape_sawtooth():
    """Sawtooths of height 2 to 5, with their valleys 2 to 5 pairs apart."""
    for height in (2, 3, 4, 5):
        for peaks in range(2, 71):
            width = zigzag_width(peaks, height)
            if 101 + width > model.COLUMNS - 1:
                continue
            yield f"height {height} peaks {peaks}", one_swath(zigzag(Artwork(16), peaks, height, 101, 5))
            if peaks % 8 == 0 and 8 + height + 2 + height < 16:
                art = zigzag(Artwork(16), peaks, height, 101, 2)
                yield f"height {height} peaks {peaks} stacked", one_swath(zigzag(art, peaks, height, 101,
                                                                                   4 + height))


def shape_merge_run():
    """A zigzag whose valleys merge on line 7, then after a gap a field of
    strokes at a pitch of 2, whose pairs of two parts run in the same line."""
    for height in (1, 2):
        for peaks in (1, 2, 4, 8, 16, 32):
            for gap in (1, 2, 3, 4, 6, 8, 16):
                for count in range(8, 19):
                    art = zigzag(Artwork(16), peaks, height, 101, 7 - height)
                    end = 101 + zigzag_width(peaks, height) - 1
                    stroke_field(art, end + gap, count, 2)
                    yield f"height {height} peaks {peaks} gap {gap} strokes {count}", one_swath(art)


def shape_line_ends():
    """Strokes at a pitch of 2 at the east end of lines 2 to 9 and at the
    west end of lines 6 to 13, `margin` pixels from the line ends."""
    for margin in range(0, 13):
        for east in range(6, 19, 2):
            for west in range(6, 19, 2):
                if abs(east - west) > 4:
                    continue
                art = Artwork(16)
                for stroke in range(east):
                    art.vertical(model.COLUMNS - 1 - margin - 2 * stroke, 1, 2, 10)
                stroke_field(art, margin, west, 2, 6, 14)
                yield f"margin {margin} east {east} west {west}", one_swath(art)


def shape_fine():
    """Strokes one pixel wide at a pitch of 2, 3 and 4, as one field or as
    groups of fields apart by a gap."""
    for pitch, counts in ((2, range(2, 41)), (3, range(4, 121, 2)), (4, range(4, 161, 3))):
        for count in counts:
            art = Artwork(16)
            if stroke_field(art, 101, count, pitch) <= model.COLUMNS:
                yield f"pitch {pitch} strokes {count}", one_swath(art)
    for count in range(4, 19, 2):
        for gap in (2, 4, 6, 8, 12, 16, 24, 32, 48):
            for groups in (2, 3, 4, 6, 8):
                art = Artwork(16)
                left = 101
                for group in range(groups):
                    left = stroke_field(art, left, count, 2) + gap
                if left < model.COLUMNS:
                    yield f"pitch 2 strokes {count} gap {gap} groups {groups}", one_swath(art)


def shape_wide_fine():
    """Strokes two pixels wide at a pitch of 3 and 4, and diagonal strokes
    one pixel wide at a pitch of 2 to 4, whose pairs shift from line to line."""
    for pitch, counts in ((3, range(4, 121, 2)), (4, range(4, 161, 3))):
        for count in counts:
            art = Artwork(16)
            if stroke_field(art, 101, count, pitch, width=2) <= model.COLUMNS:
                yield f"width 2 pitch {pitch} strokes {count}", one_swath(art)
    for pitch in (2, 3, 4):
        for count in range(4, 161, 2 if pitch < 4 else 3):
            art = Artwork(16)
            if 101 + pitch * count + 12 > model.COLUMNS:
                continue
            for stroke in range(count):
                art.diagonal(SEARCH_TOP, SEARCH_END, 101 + pitch * stroke, 1)
            yield f"diagonal pitch {pitch} strokes {count}", one_swath(art)


def shape_turnover():
    """Strokes at a pitch of 8 that end on one line, and strokes between
    them that start 0 to 3 lines after, so that new parts take labels
    while the labels of the ended ones are freed."""
    for ended in (40, 63, 80, 100, 110, 120):
        for started in range(max(2, 118 - ended), min(127, 135 - ended)):
            for gap in (0, 1, 2, 3):
                art = Artwork(16)
                stroke_field(art, 2, ended, 8, 1, 8)
                stroke_field(art, 6, started, 8, 8 + gap, 15)
                yield f"ended {ended} started {started} gap {gap}", one_swath(art)


def shape_random():
    """Candidates of the random families above, two swaths each."""
    for family in sorted(FAMILIES):
        for seed in range(1, 41):
            yield f"{family} seed {seed}", candidate_swaths(family, seed, 2)


def alternating_runs(run, gaps, groups):
    """Runs of `run` pairs each of a conductor and a space pixel, under a bar
    of junctions, the classes of each pair swapped from run to run and the
    runs apart by gaps of whole pairs of one class."""
    columns = []
    conductor_first = True
    for group in range(groups):
        columns += ([True, False] if conductor_first else [False, True]) * run
        if group < groups - 1:
            columns += [conductor_first] * (2 * gaps[group % len(gaps)])
            conductor_first = not conductor_first
    if not columns[-1]:
        columns.append(True)
    art = Artwork(16)
    for offset, copper in enumerate(columns):
        if copper:
            art.vertical(101 + offset, 1, SEARCH_TOP, SEARCH_END)
    art.horizontal(SEARCH_TOP, 1, 101, 101 + len(columns))
    return art


def space_zigzag(art, peaks, height, left, top):
    """A bare zigzag one pixel wide cut into a copper plane, so that its
    valleys merge space parts."""
    width = zigzag_width(peaks, height)
    art.copper(top - 3, top + height + 4, left - 3, left + width + 3)
    cut = zigzag(Artwork(art.lines), peaks, height, left, top)
    art.conductor &= ~cut.conductor
    return art


def shape_mixed():
    """Both classes at once: alternating runs of two-part pairs, a space
    zigzag in copper, and a space zigzag beside a conductor zigzag on the
    same lines."""
    for run in range(4, 17, 2):
        for gap in (1, 2, 3, 4, 6, 8):
            for groups in (2, 3, 4, 5, 6, 7):
                yield f"runs {run} gap {gap} groups {groups}", one_swath(alternating_runs(run, (gap,), groups))
    for peaks in range(2, 71, 2):
        for height in (1, 2):
            width = zigzag_width(peaks, height)
            if 104 + width + 3 > model.COLUMNS:
                continue
            yield f"space zigzag height {height} peaks {peaks}", one_swath(space_zigzag(Artwork(16), peaks, height,
                                                                                         104, 6))
            left = 104 + width + 8
            if left + width + 1 < model.COLUMNS:
                art = zigzag(space_zigzag(Artwork(16), peaks, height, 104, 6), peaks, height, left, 6)
                yield f"both zigzags height {height} peaks {peaks}", one_swath(art)


def crossing_pair(pitch, count, left, lines_each, width=1):
    """Two swaths of 16 lines with strokes that run through the last
    `lines_each` lines of the first into the first lines of the second."""
    first = Artwork(16)
    second = Artwork(16)
    stroke_field(first, left, count, pitch, 16 - lines_each, 16, width)
    stroke_field(second, left, count, pitch, 0, lines_each, width)
    return [first.swath(REPORT_ALL), second.swath(REPORT_ALL)]


def shape_boundary():
    """Strokes that cross from one swath into the next, at pitches about the
    18 pixels at which a full line of them meets the bound, and fine strokes
    and zigzags at the boundary, each with and without a flush line."""
    for pitch in range(8, 25):
        full = (model.COLUMNS - 4) // pitch + 1
        for count in sorted({full, full - 1, full - 4, full // 2}):
            for lines_each in (1, 4):
                swaths = crossing_pair(pitch, count, 2, lines_each)
                yield f"pitch {pitch} strokes {count} lines {lines_each}", swaths, False
                yield f"pitch {pitch} strokes {count} lines {lines_each} flush", swaths, True
    for count in range(4, 19, 2):
        for margin in (0, 4, 100):
            left = model.COLUMNS - margin - 2 * count if margin < 100 else 101
            swaths = crossing_pair(2, count, left, 4)
            yield f"pitch 2 strokes {count} margin {margin}", swaths, False
            yield f"pitch 2 strokes {count} margin {margin} flush", swaths, True
    for height in (1, 2, 3):
        for peaks in list(range(2, 13)) + [16, 24, 32, 48, 60, 64, 65, 66]:
            if 101 + zigzag_width(peaks, height) > model.COLUMNS - 1:
                continue
            first = zigzag(Artwork(16), peaks, height, 101, 15 - height)
            second = zigzag(Artwork(16), peaks, height, 101, 0)
            swaths = [first.swath(REPORT_ALL), second.swath(REPORT_ALL)]
            yield f"zigzags height {height} peaks {peaks}", swaths, False
            yield f"zigzags height {height} peaks {peaks} flush", swaths, True

    # A run at the east end of the last line, then one at the west end of
    # the next swath's first line
    for margin in (0, 2, 4, 8):
        for count in range(6, 19, 2):
            first = Artwork(16)
            second = Artwork(16)
            stroke_field(first, model.COLUMNS - 1 - margin - 2 * (count - 1), count, 2, 10, 16)
            stroke_field(second, margin, count, 2, 0, 6)
            swaths = [first.swath(REPORT_ALL), second.swath(REPORT_ALL)]
            yield f"line ends margin {margin} strokes {count}", swaths, False
            yield f"line ends margin {margin} strokes {count} flush", swaths, True

    # Valleys that merge on the last line beside strokes that cross it
    for peaks in (2, 4, 6, 8):
        for count in range(8, 19, 2):
            first = zigzag(Artwork(16), peaks, 1, 101, 14)
            stroke_field(first, 101 + zigzag_width(peaks, 1) + 1, count, 2, 10, 16)
            second = Artwork(16)
            stroke_field(second, 101 + zigzag_width(peaks, 1) + 1, count, 2, 0, 6)
            swaths = [first.swath(REPORT_ALL), second.swath(REPORT_ALL)]
            yield f"merges and strokes peaks {peaks} strokes {count}", swaths, False
            yield f"merges and strokes peaks {peaks} strokes {count} flush", swaths, True


SHAPES = {
    "zigzag":    shape_zigzag,
    "sawtooth":  shape_sawtooth,
    "merge_run": shape_merge_run,
    "line_ends": shape_line_ends,
    "fine":      shape_fine,
    "mixed":     shape_mixed,
    "boundary":  shape_boundary,
    "wide_fine": shape_wide_fine,
    "turnover":  shape_turnover,
    "random":    shape_random,
}


def shape_streams(shape):
    for item in SHAPES[shape]():
        name, swaths = item[:2]
        flush = item[2] if len(item) > 2 else False
        yield Stream(shape, name, swaths, flush)

def term_margin(term):
    """Margin of one term, given as a number, a mapping or an object."""
    if isinstance(term, dict):
        return term["margin"]
    return getattr(term, "margin", term)


def bound_margins(swaths, flush):
    """Margin of each term and the binding term of a stream. Where a flush
    line comes before the last swath, each side is bounded alone and the
    smaller margin counts."""
    import density_bound

    groups = [swaths[:-1], swaths[-1:]] if flush else [swaths]
    margins = {term: None for term in TERMS}
    binding = None
    for group in groups:
        found = density_bound.check_bound(group, STAGES)
        for term in TERMS:
            value = term_margin(found.terms[term])
            if margins[term] is None or value < margins[term]:
                margins[term] = value
        if binding is None or not found.inside:
            binding = found.binding
    inside = all(value >= 0 for value in margins.values())
    return margins, inside, binding


def model_screen(swaths, flush):
    """Shortages that the model finds: label and table problems, and queue
    shortage events with the idle cycles of the flush that ends each group."""
    groups = [swaths[:-1], swaths[-1:]] if flush else [swaths]
    problems = []
    for group in groups:
        problems += [problem for problem in model.resources(group, STAGES).problems() if "queue short" not in problem]
        problems += [f"queue shortage at swath {event[0]} line {event[1]} pair {event[2]}"
                     for event in model.queue_shortages(group, STAGES, flush_idle=model.FLUSH_IDLE).events[:4]]
    return problems


def evaluate(stream):
    margins, inside, binding = bound_margins(stream.swaths, stream.flush)
    groups = [stream.swaths[:-1], stream.swaths[-1:]] if stream.flush else [stream.swaths]
    results = [model.run(group, STAGES) for group in groups]
    return {
        "shape":    stream.shape,
        "name":     stream.name,
        "flush":    stream.flush,
        "margins":  margins,
        "inside":   inside,
        "binding":  binding,
        "parts":    [max(result.parts[cls] for result in results) for cls in CLASSES],
        "density":  max(result.density for result in results),
        "pair_run": max(result.pair_run for result in results),
        "branches": sum(result.branches_closed for result in results),
        "screen":   model_screen(stream.swaths, stream.flush),
    }


def evaluate_all(shapes, jobs):
    streams = [stream for shape in shapes for stream in shape_streams(shape)]
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        entries = list(pool.map(evaluate, streams, chunksize=8))
    return streams, entries


def closest(entries, inside_count, beyond_count, near):
    """Per shape and term, the inside streams of least margin and the beyond
    streams of margin nearest zero, as indices into `entries`, and every
    inside stream within `near` of the bound in some term."""
    chosen = [i for i, entry in enumerate(entries)
              if entry["inside"] and any(entry["margins"][term] <= near[term] for term in TERMS)]
    for shape in sorted({entry["shape"] for entry in entries}):
        for term in TERMS:
            mine = [i for i, entry in enumerate(entries) if entry["shape"] == shape]
            inside = sorted((i for i in mine if entries[i]["inside"]), key=lambda i: entries[i]["margins"][term])
            beyond = sorted((i for i in mine if entries[i]["margins"][term] < 0),
                            key=lambda i: -entries[i]["margins"][term])
            chosen += inside[:inside_count] + beyond[:beyond_count]
    return sorted(set(chosen))


def stream_case(stream, name):
    """The graph case of a stream, and its follower case where a flush line
    comes before the last swath."""
    made = stream.swaths[:-1] if stream.flush else stream.swaths
    follower = Case("bound", stream.swaths[-1:], every=True) if stream.flush else None
    return Case(name, made, every=True), follower


def write_stream(folder, stream):
    """Cases folder of one stream for the graph run, or the problems that
    stop it from being written."""
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "smoke").mkdir(parents=True)
    shutil.copy(CASES_FOLDER / "smoke" / "meta.hex", folder / "smoke" / "meta.hex")
    case, follower = stream_case(stream, "graph")
    problems = []
    for made, where in ((case, "graph"), (follower, "bound")):
        if made is None:
            (folder / "bound").symlink_to((CASES_FOLDER / "bound").resolve(), target_is_directory=True)
            continue
        result = model.run(made.swaths, STAGES)

        # Above 240 parts the graph run takes a case only with the beyond
        # flag, which needs the model to find no shortage
        made.beyond = result.density > DENSITY_HOLD
        if made.beyond and model.resources(made.swaths, STAGES).problems():
            return [f"{where} density {result.density} above {DENSITY_HOLD} with a model shortage"]
        problems += write_case(made, result, STAGES, folder / where)
    return problems


def run_graph(bench, folder):
    """Verdict of the graph run on one cases folder, its first error and its counts."""
    run = subprocess.run([str(bench), "+verilator+seed+1", "+verilator+rand+reset+1", "+verilator+error+limit+1000",
                          "+test=graph", f"+cases={folder}"], capture_output=True, text=True, timeout=600)
    (folder / "graph.log").write_text(run.stdout + run.stderr)
    counts, verdict = read_counts(run.stdout)
    errors = [line.split("ERROR", 1)[1].strip() for line in run.stdout.splitlines() if "ERROR" in line]
    # The counter runs on through the follower, so the last count holds all
    overflow = max((int(found.group(1)) for found in
                    (re.search(r"(\d+) label overflow events counted", line) for line in errors) if found), default=0)
    return verdict or "no verdict", errors, overflow, counts


def bound_search(args):
    shapes = args.shape
    streams, entries = evaluate_all(shapes, args.jobs)
    near = {term: int(value) for term, value in (item.split("=") for item in args.near.split(","))}
    chosen = closest(entries, args.inside, args.beyond, near)
    print(f"bound: {len(entries)} streams, {len(chosen)} to run on the RTL")
    args.root.mkdir(parents=True, exist_ok=True)

    def rtl(index):
        entry = entries[index]
        folder = args.root / f"{entry['shape']}_{index}"
        problems = write_stream(folder, streams[index])
        if problems:
            entry["rtl"] = "not run: " + "; ".join(problems)
            return entry
        verdict, errors, overflow, counts = run_graph(args.bench, folder)
        entry["folder"] = str(folder)
        entry["rtl"] = verdict
        entry["errors"] = errors[:3]
        entry["overflow"] = overflow
        entry["queue_most"] = [counts.get(f"queue_most.{cls}", -1) for cls in CLASSES]
        entry["entries_most"] = [counts.get(f"entries_most.{cls}", -1) for cls in CLASSES]
        entry["queue_short"] = [counts.get(f"queue_short.{cls}", -1) for cls in CLASSES]
        return entry

    # Graph runs of an earlier search, by stream, are taken as they are
    earlier = {}
    for path in args.reuse or []:
        for line in path.read_text().splitlines():
            entry = json.loads(line)
            if entry.get("rtl") in ("PASS", "FAIL", "no verdict"):
                earlier[(entry["shape"], entry["name"], entry["flush"])] = entry
    fresh = []
    for index in chosen:
        entry = entries[index]
        found = earlier.get((entry["shape"], entry["name"], entry["flush"]))
        if found:
            for key in ("folder", "rtl", "errors", "overflow", "queue_most", "entries_most", "queue_short"):
                entry[key] = found.get(key)
        else:
            fresh.append(index)
    print(f"bound: {len(chosen) - len(fresh)} graph runs taken from earlier searches, {len(fresh)} to run")

    if not args.model_only:
        with ThreadPoolExecutor(max_workers=args.rtl_jobs) as pool:
            list(pool.map(rtl, fresh))

    findings = []
    for index, entry in enumerate(entries):
        entry["index"] = index
        failed = entry.get("rtl") in ("FAIL", "no verdict")
        if entry["inside"] and (entry["screen"] or failed):
            findings.append(entry)
        if args.log:
            with args.log.open("a") as log:
                log.write(json.dumps(entry) + "\n")
        if "rtl" in entry:
            margins = " ".join(f"{term}={entry['margins'][term]}" for term in TERMS)
            place = "inside" if entry["inside"] else "beyond"
            print(f"{entry['shape']:9s} {index:5d} {place} {margins} binding {entry['binding']} "
                  f"model {'clean' if not entry['screen'] else entry['screen'][0]} rtl {entry['rtl']} "
                  f"overflow {entry.get('overflow', '-')} queue short {entry.get('queue_short', '-')} [{entry['name']}{', flush' if entry['flush'] else ''}]")
    bound_summary(entries)
    for entry in findings:
        print(f"finding: {entry['shape']} {entry['index']} [{entry['name']}] inside with margins {entry['margins']}, "
              f"model {entry['screen'][:1]}, rtl {entry.get('rtl', 'not run')} {entry.get('errors', [])[:1]} "
              f"{entry.get('folder', '')}")
    return 1 if findings else 0


def bound_summary(entries):
    """Per shape: streams inside and beyond, the least margin of each term
    from inside with its stream, and the RTL outcome of the streams run."""
    print("bound: shape     streams inside beyond  run pass fail  " + "  ".join(f"{term:>16s}" for term in TERMS))
    for shape in sorted({entry["shape"] for entry in entries}):
        mine = [entry for entry in entries if entry["shape"] == shape]
        inside = [entry for entry in mine if entry["inside"]]
        run = [entry for entry in mine if entry.get("rtl") in ("PASS", "FAIL", "no verdict")]
        passed = sum(1 for entry in run if entry["rtl"] == "PASS")
        worst = []
        for term in TERMS:
            least = min(inside, key=lambda entry: entry["margins"][term], default=None)
            worst.append(f"{least['margins'][term]:>6} ({least['index']:5d})" if least else f"{'none':>16s}")
        print(f"bound: {shape:9s} {len(mine):7d} {len(inside):6d} {len(mine) - len(inside):6d} {len(run):4d} "
              f"{passed:4d} {len(run) - passed:4d}  " + "  ".join(f"{text:>16s}" for text in worst))

# Streams of the bound search kept as committed cases: shape, stream and
# case name
BOUND_KEPT = (
    ("zigzag",    "peaks 7 west",                 "search_zigzag_7"),
    ("sawtooth",  "height 4 peaks 65",            "search_sawtooth_65"),
    ("merge_run", "height 1 peaks 1 gap 1 strokes 17",
     "search_merge_run_17"),
    ("line_ends", "margin 0 east 10 west 10",     "search_line_ends_10"),
    ("fine",      "pitch 3 strokes 34",           "search_fine_34"),
    ("mixed",     "runs 4 gap 2 groups 5",        "search_mixed_4"),
    ("boundary",  "pitch 16 strokes 63 lines 4",  "search_boundary_16"),
    ("boundary",  "pitch 2 strokes 18 margin 0",  "search_boundary_2"),
)


def find_stream(shape, name):
    for stream in shape_streams(shape):
        if stream.name == name:
            return stream
    raise KeyError(f"no stream '{name}' of shape {shape}")


def write_kept(out):
    """Write each kept stream as a case folder, with the search header. A
    kept stream must lie inside the bound with no shortage in the model."""
    from check_cases import HEADER, check_case
    from generate_cases import case_problems

    header = HEADER.replace("generate_cases.py", "search_cases.py")
    failed = False
    for shape, name, case_name in BOUND_KEPT:
        stream = find_stream(shape, name)
        case = Case(case_name, stream.swaths, every=True)
        result = model.run(case.swaths, STAGES)

        # The case generator flags more than 120 open parts of a class as
        # beyond, which the model must then show free of shortage
        case.beyond = max(result.parts) > model.PARTS_BOUND
        problems = case_problems(case, result, STAGES)
        margins, inside, binding = bound_margins(stream.swaths, stream.flush)
        if stream.flush:
            problems.append("a stream with a flush line has no single case folder")
        if not inside:
            problems.append(f"beyond the bound, margins {margins}")
        problems += model_screen(stream.swaths, stream.flush)
        if not problems:
            folder = out / case_name
            problems = write_case(case, result, STAGES, folder)
            for path in folder.glob("*.hex"):
                path.write_text(path.read_text().replace(HEADER, header, 1))
            problems += check_case(folder)
        shown = " ".join(f"{term} {margins[term]}" for term in TERMS)
        print(f"{case_name}: {shape} [{name}], margins {shown}, binding {binding}, parts "
              f"{result.parts[model.SPACE]}/{result.parts[model.CONDUCTOR]}, density {result.density}, "
              f"pair run {result.pair_run}, branches {result.branches_closed}")
        for problem in problems:
            print(f"  error: {problem}")
        failed |= bool(problems)
    return 1 if failed else 0

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Score random graph shapes with the cover harness.")
    parser.add_argument("--bench", type=pathlib.Path, help="testbench built with the cover harness")
    parser.add_argument("--root", type=pathlib.Path, help="scratch cases root")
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
    parser.add_argument("--shape", choices=sorted(SHAPES), action="append",
                        help="search the corners of the density bound with streams of these shapes")
    parser.add_argument("--inside", type=int, default=3, help="inside streams run on the RTL for each shape and term")
    parser.add_argument("--beyond", type=int, default=1, help="beyond streams run on the RTL for each shape and term")
    parser.add_argument("--near", type=str, default="parts=4,work=1,merges=2",
                        help="inside streams within these margins run on the RTL as well")
    parser.add_argument("--rtl-jobs", type=int, default=2, help="graph runs at once in the bound search")
    parser.add_argument("--reuse", type=pathlib.Path, action="append",
                        help="JSON log of an earlier bound search whose graph runs are taken again")
    parser.add_argument("--model-only", action="store_true", help="bound search without RTL runs")
    parser.add_argument("--write-kept", type=pathlib.Path, metavar="FOLDER",
                        help="write the kept streams of the bound search as case folders into FOLDER")
    args = parser.parse_args()
    if args.write_kept:
        return write_kept(args.write_kept)
    if args.root is None or (args.bench is None and not args.model_only):
        parser.error("--root and --bench are needed, or --root and --model-only with --shape")
    if args.shape:
        return bound_search(args)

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
