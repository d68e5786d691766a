#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# density_bound.py : checks streams against the density bound
# ----------------------------------------------------------------------------

import argparse
import bisect
import json
import pathlib
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import aralia_model as model  # noqa: E402
from check_cases import CaseError, read_words  # noqa: E402

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

LABELS        = model.LABELS
TABLE_ENTRIES = model.TABLE_ENTRIES
QUEUE_DEPTH   = model.QUEUE_DEPTH
PAIRS         = model.PAIRS
CLASSES       = (model.SPACE, model.CONDUCTOR)
FLUSH_IDLE    = model.FLUSH_IDLE
TERMS         = ("parts", "work", "merges")

# ----------------------------------------------------------------------------
# Record work of a stream
# ----------------------------------------------------------------------------


@dataclass
class Work:
    """Per-cycle label stage events of swaths streamed back to back, one pair
    a cycle, each array indexed [cycle, class]. The only idle cycles are
    those ahead of the lines that wait for the flush lines after the last
    swath; `line_of` and `pair_of` give each cycle's place (pair -1 when
    idle)."""
    group:     np.ndarray
    needed:    np.ndarray
    open_row:  np.ndarray
    entries:   np.ndarray
    folds:     np.ndarray
    starts:    list
    events:    list = field(default_factory=list)
    line_of:   np.ndarray = None
    pair_of:   np.ndarray = None

    def __post_init__(self):
        if self.line_of is None:
            cycle = np.arange(self.group.shape[0])
            self.line_of = cycle // PAIRS
            self.pair_of = cycle % PAIRS

    @property
    def cycles(self):
        return self.group.shape[0]

    @property
    def real(self):
        return self.pair_of >= 0

    def operations(self):
        return self.entries + self.folds


def flush_waits(lines, stages, flush_idle):
    """Idle cycles ahead of each line of the last swath. The label stage
    takes a line once the K + 1 lines after it have entered, so its last
    K + 1 lines wait for the flush lines (section 5.2 of the specification):
    the first for the pause of `flush_idle` cycles that starts them, each
    later one for the idle cycle between two flush lines."""
    waits = np.zeros(lines, dtype=np.int64)
    first = lines - stages - 1
    if flush_idle and first >= 0:
        waits[first] = flush_idle
        waits[first + 1:] = 1
    return waits


def stream_work(swaths, stages, flush_idle=FLUSH_IDLE):
    """Record work of swaths streamed back to back. With `flush_idle` set,
    the stream ends in a pause, and the flush lines that follow push its
    last swath's last lines through."""
    groups, needed, extends, folds, events, starts = [], [], [], [], [], []
    start = 0
    for swath in swaths:
        cls = swath.conductor.astype(np.int8)
        alive, layer = model.thin(cls, stages)
        labelled = model.classify(cls, alive, layer, stages, swath.mask).labelled
        found = model.pair_events(labelled, cls)
        events.append(found)
        starts.append(start)
        start += swath.lines
        groups.append(found.group.reshape(-1, 2))
        extends.append(found.extend.reshape(-1, 2))
        folds.append((found.group & found.merge).reshape(-1, 2))
        needed.append(((found.group & ~found.extend).astype(np.int64) + found.reserve).reshape(-1, 2))
    group = np.concatenate(groups) if groups else np.zeros((0, 2), dtype=bool)
    extend = np.concatenate(extends) if extends else np.zeros((0, 2), dtype=bool)
    fold = np.concatenate(folds).astype(np.int64) if folds else np.zeros((0, 2), dtype=np.int64)
    need = np.concatenate(needed) if needed else np.zeros((0, 2), dtype=np.int64)

    # Idle cycles of the flush, as cycles without a group
    lines = group.shape[0] // PAIRS
    waits = np.zeros(lines, dtype=np.int64)
    if swaths:
        waits[start - swaths[-1].lines:] = flush_waits(swaths[-1].lines, stages, flush_idle)
    line_of = np.arange(lines).repeat(waits + PAIRS)
    pair_of = np.concatenate([np.concatenate([np.full(wait, -1), np.arange(PAIRS)]) for wait in waits]) \
        if lines else np.zeros(0, dtype=np.int64)
    real = pair_of >= 0

    def spread(values):
        full = np.zeros((line_of.shape[0], 2), dtype=values.dtype)
        full[real] = values
        return full

    group, extend, fold, need = spread(group), spread(extend), spread(fold), spread(need)

    # A row is open from its group to the first cycle that does not extend it,
    # in which its entry is pushed; lines and swaths follow back to back
    open_row = np.zeros_like(group)
    open_row[1:] = group[:-1]
    row_end = open_row & ~(group & extend)
    entries = row_end.astype(np.int64) + fold
    return Work(group=group, needed=need, open_row=open_row, entries=entries, folds=fold, starts=starts,
                events=events, line_of=line_of, pair_of=pair_of)

# ----------------------------------------------------------------------------
# Queue bound
# ----------------------------------------------------------------------------


@dataclass
class QueueBound:
    """Backlog in record operations at the start of each cycle, before its
    issue slot, and the bound on each class's queue entries."""
    backlog: np.ndarray
    entries: np.ndarray


def fifo_entries(weights, operations):
    """Most entries that `operations` queued operations can be, given the
    cumulative weights of a class's entries in push order: a queue holds its
    latest entries, a fold weighs two and its head may be half served."""
    if operations < 0:
        return 0
    pushed = len(weights) - 1
    first = bisect.bisect_left(weights, weights[-1] - operations - 1)
    count = pushed - first
    if count and weights[-1] - weights[first] - (weights[first + 1] - weights[first] == 2) > operations:
        count -= 1
    return count


def most_entries(limit, slope, fold_counts, folds_before):
    """Most entries E of a class with slope * E - H(E) <= limit, where H(E)
    bounds the fold halves served: the folds among its entries that are not
    among its latest E - 1, and not pushed in the last cycle."""
    pushed = len(fold_counts) - 1
    low, high = 0, pushed
    while low < high:
        middle = (low + high + 1) // 2
        halves = min(fold_counts[min(pushed, pushed - middle + 1)], folds_before)
        if slope * middle - halves <= limit:
            low = middle
        else:
            high = middle - 1
    return low


def queue_bound(work):
    """Bound each class's entries from the pushes alone.

    The issue slot serves one operation a cycle while any is queued, so the
    backlog W is exact. For class c at cycle t take tau, the last cycle of the
    busy period in which the issue slot chose the other class d, or found c
    empty; a fold of d chosen at tau holds c off for one more cycle. Since
    tau is unknown, each form below is taken at its largest over the busy
    period.

    If c was empty at tau, its queued operations are its own pushed since
    tau less one a cycle served, and its queue holds its latest entries.

    If d was the fuller queue at tau with E_c(tau) = e >= 1, d keeps all but
    one of its entries while c is served, so W >= E_c + e + [c is conductor]
    - 1 + entries of d pushed since tau, and E_c <= e + entries of c pushed
    since tau - cycles served + fold halves: folds of c in the busy period
    not among its latest E_c - 1 entries, and one in two cycles served at
    most. Adding the two removes e. Taking e no larger than the
    entries d pushed before tau, less [c is conductor], gives the second
    limit.
    """
    cycles = work.cycles
    operations = work.operations()
    balance = work.entries - work.entries[:, ::-1]
    total = operations.sum(axis=1)
    backlog = np.zeros(cycles + 1, dtype=np.int64)
    bound = np.zeros((cycles + 1, 2), dtype=np.int64)

    # Largest sums over windows from tau to t - 1 of the busy period, less
    # the cycles after tau; the older windows end before t - 1
    lowest = -(1 << 40)
    own_window = [lowest, lowest]
    balance_window = [lowest, lowest]
    held_window = [lowest, lowest]
    balance_halves = [lowest, lowest]
    held_halves = [lowest, lowest]
    folds_seen = [0, 0]
    entries_seen = [0, 0]
    weights = ([0], [0])
    fold_counts = ([0], [0])
    pushes = total.tolist()
    for t in range(1, cycles + 1):
        if not pushes[t - 1] and not backlog[t - 1]:
            continue
        backlog[t] = max(backlog[t - 1] - 1, 0) + pushes[t - 1]
        continuing = backlog[t - 1] > 0
        if not continuing:
            folds_seen = [0, 0]
            entries_seen = [0, 0]
            weights = ([0], [0])
            fold_counts = ([0], [0])
        own_step = [int(operations[t - 1, c]) for c in CLASSES]
        # The fuller-queue form needs e >= 1, so d held 1 + [c is conductor]
        # entries at tau
        fuller_at = [entries_seen[1 - c] >= 1 + c for c in CLASSES]
        balance_step = [int(balance[t - 1, c]) if fuller_at[c] else lowest for c in CLASSES]
        held_step = [entries_seen[1 - c] + int(work.entries[t - 1, c]) if fuller_at[c] else lowest
                     for c in CLASSES]
        own_older = [lowest, lowest]
        balance_older = [lowest, lowest]
        held_older = [lowest, lowest]
        balance_halves_older = [lowest, lowest]
        held_halves_older = [lowest, lowest]
        folds_before = list(folds_seen)
        for c in CLASSES:
            if continuing:
                own_older[c] = own_window[c] + own_step[c] - 1
                balance_older[c] = balance_window[c] + balance_step[c] - 1
                held_older[c] = held_window[c] + int(work.entries[t - 1, c]) - 1
                balance_halves_older[c] = balance_halves[c] + 2 * balance_step[c] - 1
                held_halves_older[c] = held_halves[c] + 2 * int(work.entries[t - 1, c]) - 1
            own_window[c] = max(own_step[c], own_older[c])
            balance_window[c] = max(balance_step[c], balance_older[c])
            held_window[c] = max(held_step[c], held_older[c])
            balance_halves[c] = max(2 * balance_step[c], balance_halves_older[c])
            held_halves[c] = max(2 * held_step[c], held_halves_older[c])
            folds_seen[c] += int(work.folds[t - 1, c])
            entries_seen[c] += int(work.entries[t - 1, c])
            rows = int(work.entries[t - 1, c] - work.folds[t - 1, c])
            for weight in [1] * rows + [2] * int(work.folds[t - 1, c]):
                weights[c].append(weights[c][-1] + weight)
                fold_counts[c].append(fold_counts[c][-1] + (weight == 2))
        if backlog[t] == 0:
            continue

        for c in CLASSES:
            later = 1 if folds_before[1 - c] else 0
            own_best = max(own_step[c], own_older[c] + later)
            empty_case = fifo_entries(weights[c], own_best)
            balance_best = max(balance_step[c], balance_older[c] + later)
            held_best = max(held_step[c], held_older[c] + later)
            fuller_case = most_entries(int(backlog[t]) + 1 - c + balance_best, 2, fold_counts[c], folds_before[c])
            held_case = most_entries(held_best - c, 1, fold_counts[c], folds_before[c])

            # Fold halves are also at most one in two cycles served
            balance_halves_best = max(2 * balance_step[c], balance_halves_older[c] + later)
            held_halves_best = max(2 * held_step[c], held_halves_older[c] + later)
            fuller_case = min(fuller_case, (int(backlog[t]) + 1 - c + (balance_halves_best + 1) // 2) // 2)
            held_case = min(held_case, (held_halves_best + 1) // 2 - c)
            limit = min(int(backlog[t]), entries_seen[c])
            bound[t, c] = min(limit, max(empty_case, min(fuller_case, held_case), 0))
    return QueueBound(backlog=backlog, entries=bound)


def simulate_queues(work):
    """Entries of each queue at the start of each cycle, simulated as the
    label stage serves them, with the depth unlimited. For the cross-check."""
    cycles = work.cycles
    entries = np.zeros((cycles + 1, 2), dtype=np.int64)
    queues = ([], [])
    fold_pending = False
    fold_class = 0
    for t in range(cycles):
        pop = -1
        if fold_pending:
            pop = fold_class
            fold_pending = False
        elif queues[0] or queues[1]:
            serve = 1 if queues[1] and (not queues[0] or len(queues[1]) >= len(queues[0])) else 0
            if queues[serve][0]:
                fold_pending = True
                fold_class = serve
            else:
                pop = serve
        for c in CLASSES:
            if pop == c:
                queues[c].pop(0)
            rows = int(work.entries[t, c] - work.folds[t, c])
            queues[c].extend([False] * rows + [True] * int(work.folds[t, c]))
            entries[t + 1, c] = len(queues[c])
    return entries

# ----------------------------------------------------------------------------
# Terms of the bound
# ----------------------------------------------------------------------------


@dataclass
class BoundResult:
    inside:  bool
    terms:   dict
    worst:   dict
    binding: str
    work:    Work = None
    queue:   QueueBound = None
    used:    model.Resources = None


def _place(work, line, pair, cls):
    """(swath, line, pair, class) of a global line; the lines after a swath's
    last are the next swath's first, or flush lines after the last swath."""
    starts = work.starts
    swath = max(0, int(np.searchsorted(starts, line, side="right")) - 1)
    return (swath, int(line - starts[swath]) if starts else int(line), int(pair), int(cls))


def _first_pair(work, events, line, cls):
    """First pair of a global line flagged in one event array, or 0."""
    place = _place(work, line, 0, cls)
    swath, local = place[0], place[1]
    if swath < len(work.events):
        flags = getattr(work.events[swath], events)
        if local < flags.shape[0]:
            found = np.flatnonzero(flags[local, :, cls])
            if found.size:
                return int(found[0] if events == "new" else found[-1])
    return 0


def parts_term(work, used):
    """Labels in use at each line where a part starts: its open parts, and
    the labels being freed in it, one more while any is."""
    margin, worst = LABELS, None
    for cls in CLASSES:
        need = np.where(used.takes[:, cls] > 0, used.label_need[:, cls], 0)
        if not need.size:
            continue
        line = int(np.argmax(need))
        if worst is None or LABELS - int(need[line]) < margin:
            margin = min(margin, LABELS - int(need[line]))
            worst = _place(work, line, _first_pair(work, "new", line, cls), cls)
    return margin, worst


def work_term(work, queue, used):
    """Room left in the update queue of each group, with the entries bounded
    from the record work, and issue slots left for the closes of each line."""
    if not work.cycles:
        return QUEUE_DEPTH, None
    use = queue.entries[:-1] + work.open_row + work.needed
    room = np.where(work.group, QUEUE_DEPTH - use, QUEUE_DEPTH)
    cycle, cls = np.unravel_index(int(np.argmin(room)), room.shape)
    margin = int(room[cycle, cls])
    worst = _place(work, int(work.line_of[cycle]), int(work.pair_of[cycle]), cls)

    # Closed records are read in the cycles that the queues leave empty,
    # counted in the pair cycles of each line alone
    lines = int(work.real.sum()) // PAIRS
    idle = np.full(used.closed.shape[0], PAIRS, dtype=np.int64)
    idle[:lines] = (queue.backlog[:-1][work.real] == 0).reshape(lines, PAIRS).sum(axis=1)
    spare = idle - used.closed.sum(axis=1)
    line = int(np.argmin(spare))
    if spare[line] < 0 and spare[line] < margin:
        margin = int(spare[line])
        worst = _place(work, line, 0, model.CONDUCTOR)
    return margin, worst


def merges_term(work, used):
    """Merge-table entries held at once: a line's merges and those of the
    two lines before it, which expire at the end of the next line and are
    released in the line after."""
    margin, worst = TABLE_ENTRIES, None
    for cls in CLASSES:
        need = used.table_need[:, cls]
        if not need.size:
            continue
        line = int(np.argmax(need))
        if TABLE_ENTRIES - int(need[line]) < margin or worst is None:
            margin = min(margin, TABLE_ENTRIES - int(need[line]))
            worst = _place(work, line, _first_pair(work, "merge", line, cls), cls)
    return margin, worst


def check_bound(swaths, stages, flush_idle=FLUSH_IDLE):
    """Evaluate the three terms of the density bound on swaths streamed back
    to back and ended by a pause, or followed by more swaths when
    `flush_idle` is 0. A stream is inside when every margin is 0 or more."""
    work = stream_work(swaths, stages, flush_idle)
    queue = queue_bound(work)
    used = model.resources(swaths, stages)
    found = {
        "parts":  parts_term(work, used),
        "work":   work_term(work, queue, used),
        "merges": merges_term(work, used),
    }
    terms = {name: int(found[name][0]) for name in TERMS}
    worst = {name: found[name][1] for name in TERMS}
    binding = min(TERMS, key=lambda name: terms[name])
    return BoundResult(inside=all(value >= 0 for value in terms.values()), terms=terms, worst=worst,
                       binding=binding, work=work, queue=queue, used=used)

# ----------------------------------------------------------------------------
# Stroke pitch figures
# ----------------------------------------------------------------------------

PITCHES = range(2, 19)
STARTS  = {"even": 100, "odd": 101}


def stroke_swaths(pitch, count, left, top=2, bottom=12, swaths=1):
    """Strokes one pixel wide at a pitch, in swaths of 16 lines."""
    conductor = np.zeros((16, model.COLUMNS), dtype=bool)
    for stroke in range(count):
        conductor[top:bottom, left + pitch * stroke] = True
    return [model.Swath(conductor, np.zeros_like(conductor)) for _ in range(swaths)]


def stretch_held(pitch, left, stages, to_line_end=False):
    """Most strokes held from column `left` on lines 2 to 11 with the queues
    empty before them, and the term that one more stroke goes beyond, None
    at the line end."""
    low, high = 1, (model.COLUMNS - 1 - left) // pitch + 1
    if to_line_end or check_bound(stroke_swaths(pitch, high, left), stages, 0).inside:
        return high, None
    while high - low > 1:
        middle = (low + high) // 2
        if check_bound(stroke_swaths(pitch, middle, left), stages, 0).inside:
            low = middle
        else:
            high = middle
    return low, check_bound(stroke_swaths(pitch, high, left), stages, 0).binding


def stroke_stretch(pitch, stages, to_line_end=False):
    """Stretch held from a column of either parity: the fewer strokes of the
    two starts, with the parity that limits it where the other holds more
    and the stretch ends beyond a term."""
    found = {parity: stretch_held(pitch, left, stages, to_line_end) for parity, left in STARTS.items()}
    parity = min(found, key=lambda name: found[name][0])
    held, binding = found[parity]
    other = found["odd" if parity == "even" else "even"][0]
    limited = parity if binding and other > held else None
    return {"held": held, "span": (held - 1) * pitch + 1, "binding": binding, "parity": limited,
            "other_held": other}


def stroke_table(stages):
    """For each pitch, the margins of strokes across a whole line through
    one swath and through two swaths back to back, and the most strokes held
    from both column 100 and column 101 on lines 2 to 11 with the queues
    empty before them."""
    rows = []
    for pitch in PITCHES:
        count = (model.COLUMNS - 2) // pitch
        whole = check_bound(stroke_swaths(pitch, count, 1, 0, 16), stages, 0)
        joined = check_bound(stroke_swaths(pitch, count, 1, 0, 16, swaths=2), stages, 0)
        rows.append({"pitch": pitch, "line_strokes": count, "line_terms": whole.terms,
                     "joined_terms": joined.terms, **stroke_stretch(pitch, stages, whole.inside)})
    return rows


# ----------------------------------------------------------------------------
# Case folders
# ----------------------------------------------------------------------------


def read_case(folder):
    """Swaths and K of a case folder."""
    folder = pathlib.Path(folder)
    meta = read_words(folder / "meta.hex")
    lines = read_words(folder / "lines.hex")
    beats = read_words(folder / "beats.hex")
    if len(meta) != 16 or meta[1] != len(lines):
        raise CaseError(f"meta.hex of {folder.name} does not match lines.hex")
    images = model.decode_beats(beats, lines)
    return [model.Swath(conductor, mask) for conductor, mask in images], meta[0]


def describe(name, result):
    where = "  ".join(f"{term} {result.terms[term]} at {result.worst[term]}" for term in TERMS)
    state = "inside" if result.inside else "beyond"
    return f"{name} {state} {result.binding} margin {result.terms[result.binding]} ({where})"


def main():
    parser = argparse.ArgumentParser(description="Check case streams against the density bound.")
    parser.add_argument("cases", nargs="*", type=pathlib.Path, help="case folders")
    parser.add_argument("--json", action="store_true", help="print one JSON object a case")
    parser.add_argument("--occupancy", action="store_true",
                        help="add the peak queue bound and simulated entries of each case")
    parser.add_argument("--strokes", action="store_true", help="print the stroke pitch figures")
    parser.add_argument("--k", type=int, default=10, help="number of thinning stages for --strokes")
    args = parser.parse_args()
    if not args.cases and not args.strokes:
        parser.error("no case folder given")

    status = 0
    if args.strokes:
        for row in stroke_table(args.k):
            line = " ".join(f"{term} {row['line_terms'][term]}" for term in TERMS)
            joined = " ".join(f"{term} {row['joined_terms'][term]}" for term in TERMS)
            print(f"pitch {row['pitch']:2d}: whole line of {row['line_strokes']} strokes {line}; "
                  f"through two swaths {joined}; {row['held']} strokes held over {row['span']} pixels, "
                  f"{'next beyond ' + row['binding'] if row['binding'] else 'to the line end'}"
                  + (f" from an {row['parity']} column ({row['other_held']} from an "
                     f"{'odd' if row['parity'] == 'even' else 'even'} column)" if row['parity'] else ""))

    for folder in args.cases:
        try:
            swaths, stages = read_case(folder)
            result = check_bound(swaths, stages)
        except (CaseError, ValueError, OSError) as error:
            print(f"{folder.name} error {error}")
            status = 1
            continue
        if args.json:
            print(json.dumps({"case": folder.name, "inside": result.inside, "binding": result.binding,
                              "terms": result.terms, "worst": result.worst}))
        else:
            print(describe(folder.name, result))
        if args.occupancy:
            bound = result.queue.entries.max(axis=0, initial=0)
            simulated = simulate_queues(result.work).max(axis=0, initial=0)
            print(f"  queue peak space/conductor: bound {bound[0]}/{bound[1]}, "
                  f"simulated {simulated[0]}/{simulated[1]}")
        if not result.inside:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
