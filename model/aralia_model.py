# ----------------------------------------------------------------------------
# aralia_model.py : reference model of the skeleton rule checker
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

COLUMNS          = 1024
BEATS_PER_LINE   = COLUMNS // 2
MIN_LINES        = 16
MAX_LINES        = 65535
MIN_STAGES       = 8
MAX_STAGES       = 12
LENGTH_HOLD      = 4095
ENDPOINTS_HOLD   = 3
PARTS_BOUND      = 120
PAIR_RUN_BOUND   = 16

CONDUCTOR        = 1
SPACE            = 0

RULE_WIDTH       = 1 << 56
RULE_SPUR        = 1 << 57
RULE_BREAK       = 1 << 58

# Neighbours P2 .. P9 as (line offset, column offset)
NEIGHBOURS = (
    (-1,  0),
    (-1,  1),
    ( 0,  1),
    ( 1,  1),
    ( 1,  0),
    ( 1, -1),
    ( 0, -1),
    (-1, -1),
)

# ----------------------------------------------------------------------------
# Inputs and results
# ----------------------------------------------------------------------------


@dataclass(frozen=True)
class Limits:
    cond_width:  int = 0
    cond_spur:   int = 0
    cond_break:  int = 0
    space_width: int = 0
    space_spur:  int = 0
    space_break: int = 0

    def words(self):
        return [self.cond_width, self.cond_spur, self.cond_break,
                self.space_width, self.space_spur, self.space_break]

    def of_class(self, cls):
        if cls == CONDUCTOR:
            return self.cond_width, self.cond_spur, self.cond_break
        return self.space_width, self.space_spur, self.space_break


@dataclass
class Swath:
    conductor: np.ndarray
    mask:      np.ndarray
    limits:    Limits = field(default_factory=Limits)

    def __post_init__(self):
        self.conductor = np.asarray(self.conductor, dtype=bool)
        self.mask = np.asarray(self.mask, dtype=bool)
        lines, columns = self.conductor.shape
        if columns != COLUMNS or self.mask.shape != self.conductor.shape:
            raise ValueError(f"swath must be lines x {COLUMNS}, got {self.conductor.shape}")
        if not MIN_LINES <= lines <= MAX_LINES:
            raise ValueError(f"swath of {lines} lines is outside {MIN_LINES} to {MAX_LINES}")
        for value in self.limits.words():
            if not 0 <= value <= 0xFFF:
                raise ValueError(f"limit {value} does not fit 12 bits")
        if self.limits.cond_width > 15 or self.limits.space_width > 15:
            raise ValueError("width limits are 4 bits")

    @property
    def lines(self):
        return self.conductor.shape[0]


@dataclass
class Branch:
    swath:     int
    cls:       int
    min_layer: int
    length:    int
    endpoints: int
    mask:      bool
    edge:      bool
    line:      int
    column:    int
    rules:     int = 0

    @property
    def width(self):
        return self.min_layer + 1


@dataclass
class Result:
    records:          list
    branches:         list
    branches_closed:  int
    density:          int
    parts:            tuple
    parts_by_line:    np.ndarray
    pair_run:         int

# ----------------------------------------------------------------------------
# Neighbourhood
# ----------------------------------------------------------------------------


def _pad(array, fill):
    return np.pad(array, 1, mode="constant", constant_values=fill)


def _shifted(padded, offset, shape):
    dy, dx = offset
    lines, columns = shape
    return padded[1 + dy:1 + dy + lines, 1 + dx:1 + dx + columns]


def _set_neighbours(cls, alive, outside_set=False):
    # Background is class -1 and never alive. In the thinning rule it counts
    # as set for both classes, so strokes are not peeled from the swath border.
    cls_padded = _pad(cls.astype(np.int8), -1)
    alive_padded = _pad(alive, False)
    outside_padded = _pad(np.zeros(cls.shape, dtype=bool), outside_set)
    return [(_shifted(alive_padded, offset, cls.shape) & (_shifted(cls_padded, offset, cls.shape) == cls))
            | _shifted(outside_padded, offset, cls.shape)
            for offset in NEIGHBOURS]


def _counts(neighbours):
    count = np.zeros(neighbours[0].shape, dtype=np.int8)
    transitions = np.zeros(neighbours[0].shape, dtype=np.int8)
    for i in range(8):
        count += neighbours[i]
        transitions += ~neighbours[i] & neighbours[(i + 1) % 8]
    return count, transitions


def _deletable(alive, neighbours, stage):
    count, transitions = _counts(neighbours)
    p2, p3, p4, p5, p6, p7, p8, p9 = neighbours
    if stage % 2 == 1:
        open_side = ~(p2 & p4 & p6) & ~(p4 & p6 & p8)
    else:
        open_side = ~(p2 & p4 & p8) & ~(p2 & p6 & p8)
    return alive & (count >= 2) & (count <= 6) & (transitions == 1) & open_side


def _staircase(alive, neighbours):
    # Upper pixel of a two-pixel 45-degree step, the corner of N and E or of N and W
    p2, p3, p4, p5, p6, p7, p8, p9 = neighbours
    north_east = p2 & p9 & p4 & p5 & ~p3 & ~p6 & ~p7 & ~p8
    north_west = p2 & p3 & p8 & p7 & ~p9 & ~p4 & ~p5 & ~p6
    return alive & (north_east | north_west)


def _neighbour_layer(neighbours, layer):
    largest = np.zeros(layer.shape, dtype=np.uint8)
    layer_padded = _pad(layer, 0)
    for offset, is_set in zip(NEIGHBOURS, neighbours):
        largest = np.maximum(largest, np.where(is_set, _shifted(layer_padded, offset, layer.shape), 0))
    return largest


def _tapered_end(alive, neighbours, layer):
    # End pixel below the layer of its only neighbour, the tip of an acute corner
    count, _ = _counts(neighbours)
    return alive & (count == 1) & (_neighbour_layer(neighbours, layer) > layer)


def _deleted_neighbour_layer(cls, alive, layer):
    cls_padded = _pad(cls.astype(np.int8), -1)
    alive_padded = _pad(alive, True)
    layer_padded = _pad(layer, 0)
    largest = np.zeros(layer.shape, dtype=np.uint8)
    for offset in NEIGHBOURS:
        deleted = ~_shifted(alive_padded, offset, cls.shape) & (_shifted(cls_padded, offset, cls.shape) == cls)
        largest = np.maximum(largest, np.where(deleted, _shifted(layer_padded, offset, cls.shape), 0))
    return largest

# ----------------------------------------------------------------------------
# Thinning and classification
# ----------------------------------------------------------------------------

# The last END_STAGES stages mark the pixels near each free end (section 4.2)
END_STAGES = 4


def _end_marks(cls, alive, keep, neighbours, end, mask, first):
    # The first marking stage marks the free end pixels of the image it
    # reads, and every marking stage spreads a mark one pixel to an alive
    # neighbour that is no branch point. Marks of pixels that leave the
    # skeleton go with them. Ends that appear later, often for a stage or
    # two in a region still being thinned, are not marked.
    count, transitions = _counts(neighbours)
    free = ~mask if mask is not None else np.ones(cls.shape, dtype=bool)
    seed = alive & (count <= 1) & free & first
    spread = alive & (count <= 3) & (transitions <= 2) & np.logical_or.reduce(_set_neighbours(cls, end))
    return keep & (end | seed | spread)


def thinning_stage(cls, alive, layer, stage, stages=None, end=None, mask=None):
    """Return alive and layer after thinning stage number `stage` (from 1),
    and the end marks when the marks of the previous stage are given."""
    neighbours = _set_neighbours(cls, alive, outside_set=True)
    delete = _deletable(alive, neighbours, stage)
    delete |= _staircase(alive, neighbours)
    tip = _tapered_end(alive, neighbours, layer) & ~delete
    keep = alive & ~delete & ~tip
    new_layer = layer.copy()
    new_layer[keep] = np.maximum(layer, _deleted_neighbour_layer(cls, alive, layer))[keep]
    new_layer[delete] = stage
    if end is None:
        return keep, new_layer
    if stage > stages - END_STAGES:
        end = _end_marks(cls, alive, keep, neighbours, end, mask, stage == stages - END_STAGES + 1)
    return keep, new_layer, end


def thin(cls, stages, mask=None, ends=False):
    """Alive and layer after `stages` stages, and the end marks if `ends`."""
    alive = np.ones(cls.shape, dtype=bool)
    layer = np.zeros(cls.shape, dtype=np.uint8)
    end = np.zeros(cls.shape, dtype=bool)
    for stage in range(1, stages + 1):
        alive, layer, end = thinning_stage(cls, alive, layer, stage, stages, end, mask)
    if ends:
        return alive, layer, end
    return alive, layer


def width_code(layer, end, stages):
    """Width code of section 4.3: the layer, or above K for a marked pixel."""
    return np.where(end, stages + 1 + np.minimum(layer, 14 - stages), layer).astype(np.uint8)


WIDE_CODE = 15


def code_layer(code, stages):
    """Layer that a width code reports (section 6.1). The top code, a branch
    whose pixels are all marked with layers of 14 - K or more, reports width
    15, which breaks no width limit."""
    return np.where(code == WIDE_CODE, WIDE_CODE - 1, np.where(code > stages, code - stages - 1, code))


@dataclass
class Classified:
    alive:     np.ndarray
    layer:     np.ndarray
    wide:      np.ndarray
    junction:  np.ndarray
    labelled:  np.ndarray
    weight:    np.ndarray
    code:      np.ndarray


def classify(cls, alive, layer, stages, mask=None, end=None):
    layer = layer.copy()
    layer[alive] = np.maximum(layer, _deleted_neighbour_layer(cls, alive, layer))[alive]

    thinning = _set_neighbours(cls, alive, outside_set=True)
    wide = _deletable(alive, thinning, stages + 1) | _staircase(alive, thinning)

    # Alive 2x2 blocks of one class
    same = np.zeros(cls.shape, dtype=bool)
    block = alive[:-1, :-1] & alive[:-1, 1:] & alive[1:, :-1] & alive[1:, 1:]
    block &= (cls[:-1, :-1] == cls[:-1, 1:]) & (cls[:-1, :-1] == cls[1:, :-1]) & (cls[:-1, :-1] == cls[1:, 1:])
    same[:-1, :-1] |= block
    same[:-1, 1:] |= block
    same[1:, :-1] |= block
    same[1:, 1:] |= block
    wide |= same

    neighbours = _set_neighbours(cls, alive)
    skeleton = alive & ~wide
    count, transitions = _counts(neighbours)
    junction = skeleton & ((transitions >= 3) | (count >= 4))
    labelled = skeleton & ~junction
    free = labelled if mask is None else labelled & ~mask
    weight = np.where(free & (count == 1), 1, 0) + np.where(free & (count == 0), 2, 0)
    code = layer if end is None else width_code(layer, end, stages)
    return Classified(alive, layer, wide, junction, labelled, weight.astype(np.uint8), code)

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------


def connected_components(labelled, cls):
    """Label 8-connected components of labelled pixels of one class.

    Returns the flat pixel indices in raster order and, for each, the index
    of the first pixel of its component in that order.
    """
    lines, columns = labelled.shape
    pixels = np.flatnonzero(labelled)
    node = np.full(labelled.size, -1, dtype=np.int64)
    node[pixels] = np.arange(pixels.size)

    sources = []
    targets = []
    cls_padded = _pad(cls.astype(np.int8), -1)
    labelled_padded = _pad(labelled, False)
    node_padded = _pad(node.reshape(lines, columns), -1)
    for offset in ((0, 1), (1, -1), (1, 0), (1, 1)):
        linked = labelled & _shifted(labelled_padded, offset, labelled.shape)
        linked &= _shifted(cls_padded, offset, labelled.shape) == cls
        sources.append(node.reshape(lines, columns)[linked])
        targets.append(_shifted(node_padded, offset, labelled.shape)[linked])
    source = np.concatenate(sources)
    target = np.concatenate(targets)

    # Hook roots together, then compress paths, until every edge has one root
    parent = np.arange(pixels.size)
    while source.size:
        root_source = parent[source]
        root_target = parent[target]
        if np.array_equal(root_source, root_target):
            break
        np.minimum.at(parent, np.maximum(root_source, root_target), np.minimum(root_source, root_target))
        while True:
            jumped = parent[parent]
            if np.array_equal(jumped, parent):
                break
            parent = jumped
    return pixels, parent


def swath_branches(swath, stages, swath_number=0):
    cls = swath.conductor.astype(np.int8)
    alive, layer, end = thin(cls, stages, swath.mask, ends=True)
    classified = classify(cls, alive, layer, stages, swath.mask, end)
    pixels, root = connected_components(classified.labelled, cls)
    lines = swath.lines

    branches = []
    if pixels.size == 0:
        return branches, classified

    order = np.argsort(root, kind="stable")
    sorted_root = root[order]
    starts = np.flatnonzero(np.r_[True, sorted_root[1:] != sorted_root[:-1]])
    flat_code = classified.code.ravel()[pixels][order]
    flat_weight = classified.weight.ravel()[pixels][order].astype(np.int64)
    flat_mask = swath.mask.ravel()[pixels][order]
    flat_line = pixels[order] // COLUMNS
    flat_column = pixels[order] % COLUMNS
    flat_edge = (flat_line == 0) | (flat_line == lines - 1) | (flat_column == 0) | (flat_column == COLUMNS - 1)

    min_layer = code_layer(np.minimum.reduceat(flat_code, starts), stages)
    length = np.diff(np.r_[starts, order.size])
    endpoints = np.add.reduceat(flat_weight, starts)
    mask = np.logical_or.reduceat(flat_mask, starts)
    edge = np.logical_or.reduceat(flat_edge, starts)
    last = np.maximum.reduceat(pixels[order], starts)

    for i, start in enumerate(starts):
        branches.append(Branch(
            swath=swath_number,
            cls=int(cls.ravel()[pixels[order[start]]]),
            min_layer=int(min_layer[i]),
            length=int(min(length[i], LENGTH_HOLD)),
            endpoints=int(min(endpoints[i], ENDPOINTS_HOLD)),
            mask=bool(mask[i]),
            edge=bool(edge[i]),
            line=int(last[i] // COLUMNS),
            column=int(last[i] % COLUMNS),
        ))
    return branches, classified

# ----------------------------------------------------------------------------
# Label use
# ----------------------------------------------------------------------------


def open_parts(labelled, cls, part_class):
    """Open parts of one class at each line of a swath and at the line after it.

    Parts are joined in raster order as the graph builder joins them. A part
    is open from its first line through the line after its last, and a part
    merged into another is held for one further line.
    """
    lines, columns = labelled.shape
    mine = labelled & (cls == part_class)
    label = np.zeros((lines, columns), dtype=np.int64)
    parent = [0]
    first = [0]
    last = [0]
    held = [0]

    def root(number):
        while parent[number] != number:
            number = parent[number]
        return number

    for line, column in zip(*np.nonzero(mine)):
        earlier = set()
        for dy, dx in ((0, -1), (-1, -1), (-1, 0), (-1, 1)):
            y, x = line + dy, column + dx
            if 0 <= y and 0 <= x < columns and label[y, x]:
                earlier.add(root(label[y, x]))
        if not earlier:
            number = len(parent)
            parent.append(number)
            first.append(line)
            last.append(line)
            held.append(-1)
        else:
            number = min(earlier)
            for other in earlier - {number}:
                parent[other] = number
                held[other] = line + 1
            last[number] = line
        label[line, column] = number

    count = np.zeros(lines + 2, dtype=np.int64)
    for number in range(1, len(parent)):
        end = held[number] if parent[number] != number else last[number] + 1
        count[first[number]] += 1
        count[end + 1] -= 1
    return np.cumsum(count)[:lines + 1]


def longest_pair_run(labelled, cls):
    """Longest run of pairs holding labelled pixels of two parts in one line."""
    both = labelled[:, 0::2] & labelled[:, 1::2] & (cls[:, 0::2] != cls[:, 1::2])
    longest = 0
    for row in both:
        run = 0
        for value in row:
            run = run + 1 if value else 0
            longest = max(longest, run)
    return longest

# ----------------------------------------------------------------------------
# Label stage resources
# ----------------------------------------------------------------------------

LABELS        = 126
TABLE_ENTRIES = 64
QUEUE_DEPTH   = 10
PAIRS         = COLUMNS // 2


@dataclass
class PairEvents:
    """Label stage events of one swath, per line, pair and class, as the graph builder sees them."""
    group:      np.ndarray
    extend:     np.ndarray
    reserve:    np.ndarray
    touching:   np.ndarray
    merge:      np.ndarray
    new:        np.ndarray
    parts:      np.ndarray
    merges:     np.ndarray
    closed:     np.ndarray
    released:   np.ndarray
    last_merge: list


def pair_events(labelled, cls):
    """Join labelled pixels pair by pair, as the label stage does.

    A pair's pixels of one class form a group. Its X roots are the west pixel
    and the pixels above 2p-1 and 2p, its Y roots the pixels above 2p+1 and
    2p+2, and the group merges the Y root into the X root. A fold slot is
    reserved whenever both roots are present, unless the pixels above 2p and
    2p+1 are both labelled, which `touching` marks. `closed` counts the parts
    closed in each line, in the second line after their last, and `released`
    the merged parts freed in the second line after their merge. Rows `lines`
    and `lines + 1` are the next swath's first two lines.
    """
    lines = labelled.shape[0]
    shape = (lines, PAIRS, 2)
    group = np.zeros(shape, dtype=bool)
    extend = np.zeros(shape, dtype=bool)
    reserve = np.zeros(shape, dtype=bool)
    touching = np.zeros(shape, dtype=bool)
    merge = np.zeros(shape, dtype=bool)
    new = np.zeros(shape, dtype=bool)
    merges = np.zeros((lines, 2), dtype=np.int64)
    count = np.zeros((lines + 2, 2), dtype=np.int64)
    closed = np.zeros((lines + 2, 2), dtype=np.int64)
    released = np.zeros((lines + 2, 2), dtype=np.int64)
    last_merge = [None, None]

    for part_class in (SPACE, CONDUCTOR):
        mine = labelled & (cls == part_class)
        parent = [0]
        first = [0]
        last = [0]
        merged = [-1]

        def root(number):
            while parent[number] != number:
                number = parent[number]
            return number

        above = np.zeros(COLUMNS + 2, dtype=np.int64)
        for line in range(lines):
            current = np.zeros(COLUMNS + 2, dtype=np.int64)
            row = mine[line]
            pairs = np.flatnonzero(row[0::2] | row[1::2])
            for pair in pairs:
                left = bool(row[2 * pair])
                right = bool(row[2 * pair + 1])
                # Columns shifted by one for the padding
                west = current[2 * pair] if left else 0
                x_neighbours = [west, above[2 * pair + 1]] + ([above[2 * pair]] if left else [])
                y_neighbours = [above[2 * pair + 2]] + ([above[2 * pair + 3]] if right else [])
                x_roots = {root(n) for n in x_neighbours if n}
                y_roots = {root(n) for n in y_neighbours if n}
                group[line, pair, part_class] = True
                extend[line, pair, part_class] = bool(west)
                label = 0
                if x_roots and y_roots:
                    touching[line, pair, part_class] = bool(above[2 * pair + 1] and above[2 * pair + 2])
                    reserve[line, pair, part_class] = not touching[line, pair, part_class]
                    (x_root,) = x_roots
                    (y_root,) = y_roots
                    label = x_root
                    if x_root != y_root:
                        parent[y_root] = x_root
                        merged[y_root] = line
                        merge[line, pair, part_class] = True
                        merges[line, part_class] += 1
                        last_merge[part_class] = (line, pair)
                elif x_roots or y_roots:
                    (label,) = x_roots or y_roots
                else:
                    label = len(parent)
                    parent.append(label)
                    first.append(line)
                    last.append(line)
                    merged.append(-1)
                    new[line, pair, part_class] = True
                last[label] = line
                if left:
                    current[2 * pair + 1] = label
                if right:
                    current[2 * pair + 2] = label
            above = current

        for number in range(1, len(parent)):
            if merged[number] >= 0:
                end = merged[number] + 1
                released[end + 1, part_class] += 1
            else:
                end = last[number] + 1
                closed[end + 1, part_class] += 1
            count[first[number], part_class] += 1
            count[end + 1, part_class] -= 1
    parts = np.cumsum(count, axis=0)[:lines + 1]
    return PairEvents(group, extend, reserve, touching, merge, new, parts, merges, closed, released, last_merge)


@dataclass
class Resources:
    """Label, merge-table and queue use per line across back-to-back swaths, per class."""
    parts:         np.ndarray
    merges:        np.ndarray
    entries:       np.ndarray
    closing:       np.ndarray
    closed:        np.ndarray
    takes:         np.ndarray
    label_need:    np.ndarray
    table_need:    np.ndarray
    queue_peak:    np.ndarray
    idle_slots:    np.ndarray
    queue_short:   list
    at_bound:      list
    swath_starts:  list

    def problems(self):
        """Reasons why the model cannot show that no shortage occurs."""
        found = []
        for cls, name in ((CONDUCTOR, "conductor"), (SPACE, "space")):
            need = np.where(self.takes[:, cls] > 0, self.label_need[:, cls], 0)
            line = int(np.argmax(need))
            if need[line] > LABELS:
                found.append(f"{name} label need {need[line]} at line {line}")
            line = int(np.argmax(self.table_need[:, cls]))
            if self.table_need[line, cls] > TABLE_ENTRIES:
                found.append(f"{name} merge-table need {self.table_need[line, cls]} at line {line}")
        late = np.flatnonzero(self.closed.sum(axis=1) > self.idle_slots)
        if late.size:
            found.append(f"closed labels outnumber idle issue slots at line {late[0]}")
        for line, pair, cls in self.queue_short[:4]:
            found.append(f"{'conductor' if cls else 'space'} queue short at line {line} pair {pair}")
        return found


def resources(swaths, stages, queue_depth=QUEUE_DEPTH):
    """Conservative label, merge-table and queue use of swaths streamed back to back.

    The label need of a line is its open parts and the labels still being
    freed in it (closed parts and merged parts from two lines before, counted
    as busy for the whole line). A shortage can only occur at a take, so only
    lines where parts start are judged. While no label is being freed, the
    ready label is the next part's own, and a line can start its 126th part.
    While labels are being freed, one more is needed: a label freed in the
    cycle before a take reaches the ready register one cycle too late. Parts are counted both
    pixel by pixel, as the specification counts them, and pair by pair, as
    the label stage joins them, and the larger count is taken. A pair's
    pixels join as one group, so a pixel that touches a part only through
    its pair neighbour starts no part of its own there. The merge-table need is
    the merges of the line and of the two lines before it. The update queues
    and the issue slot are simulated pair by pair, one pair a cycle, with
    `queue_depth` entries in each queue. `at_bound` lists the groups with
    two touching roots above whose queue room is exactly what they need.
    """
    total = sum(swath.lines for swath in swaths)
    parts = np.zeros((total + 2, 2), dtype=np.int64)
    merges = np.zeros((total + 2, 2), dtype=np.int64)
    closing = np.zeros((total + 2, 2), dtype=np.int64)
    closed = np.zeros((total + 2, 2), dtype=np.int64)
    events = []
    starts = []
    start = 0
    for swath in swaths:
        cls = swath.conductor.astype(np.int8)
        alive, layer = thin(cls, stages)
        classified = classify(cls, alive, layer, stages, swath.mask)
        found = pair_events(classified.labelled, cls)
        events.append(found)
        starts.append(start)
        lines = swath.lines
        for part_class in (SPACE, CONDUCTOR):
            counted = open_parts(classified.labelled, cls, part_class)
            parts[start:start + lines + 1, part_class] += np.maximum(found.parts[:, part_class], counted)
        merges[start:start + lines] += found.merges
        closing[start:start + lines + 2] += found.closed + found.released
        closed[start:start + lines + 2] += found.closed
        start += lines
    entries = merges.copy()
    entries[1:] += merges[:-1]
    table_need = entries.copy()
    table_need[2:] += merges[:-2]
    takes = np.zeros((total + 2, 2), dtype=np.int64)
    for found, first in zip(events, starts):
        takes[first:first + found.new.shape[0]] += found.new.sum(axis=1)
    label_need = parts + closing + (closing > 0)

    # Update queues and the issue slot
    queue_peak = np.zeros((total + 2, 2), dtype=np.int64)
    idle_slots = np.zeros(total + 2, dtype=np.int64)
    queue_short = []
    at_bound = []
    queues = ([], [])
    fold_pending = False
    fold_class = 0
    accumulating = [False, False]
    line = 0
    for found in events:
        for local in range(found.group.shape[0]):
            group = found.group[local]
            extend = found.extend[local]
            reserve = found.reserve[local]
            touching = found.touching[local]
            merge = found.merge[local]
            for pair in range(PAIRS):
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
                else:
                    idle_slots[line] += 1
                pushes = ([], [])
                for cls in (SPACE, CONDUCTOR):
                    in_group = group[pair, cls]
                    free = queue_depth - len(queues[cls]) - int(accumulating[cls])
                    needed = int(in_group and not extend[pair, cls]) + int(reserve[pair, cls])
                    if in_group and touching[pair, cls] and needed == free:
                        at_bound.append((line, pair, cls))
                    if in_group and needed > free:
                        queue_short.append((line, pair, cls))
                        in_group = False
                    if accumulating[cls] and not (in_group and extend[pair, cls]):
                        pushes[cls].append(False)
                    if in_group and merge[pair, cls]:
                        pushes[cls].append(True)
                    accumulating[cls] = bool(in_group)
                for cls in (SPACE, CONDUCTOR):
                    if pop == cls:
                        queues[cls].pop(0)
                    queues[cls].extend(pushes[cls])
                    queue_peak[line, cls] = max(queue_peak[line, cls], len(queues[cls]))
            line += 1

    # Flush lines after the last swath leave every issue slot to closing
    idle_slots[total:] = PAIRS
    return Resources(parts=parts, merges=merges, entries=entries, closing=closing, closed=closed, takes=takes, label_need=label_need,
                     table_need=table_need, queue_peak=queue_peak, idle_slots=idle_slots,
                     queue_short=queue_short, at_bound=at_bound, swath_starts=starts)


def queue_use(swaths, stages):
    """Peak entries of each class's update queue with the depth unlimited, and
    the fewest entries a queue needs for no shortage, its reserved entry among
    them."""
    peak = resources(swaths, stages, queue_depth=1 << 20).queue_peak.max(axis=0)
    depth = max(2, int(peak.max()) - 2)
    while resources(swaths, stages, queue_depth=depth).queue_short:
        depth += 1
    return tuple(int(value) for value in peak), depth

# ----------------------------------------------------------------------------
# Update queue shortages
# ----------------------------------------------------------------------------

MARKER     = -1
CONCERNED  = 1 << 55
FLUSH_IDLE = 64


@dataclass
class Shortages:
    """Queue shortages of swaths streamed back to back, and the branches they concern."""
    events:    list
    markers:   list
    concerned: set


def queue_shortages(swaths, stages, flush_idle=0):
    """Label the swaths pair by pair as the label stage does, with the update
    queues and the issue slot, and find the groups short of queue room.

    With `flush_idle` set, the stream ends in flush lines that start after
    that many idle cycles (section 5.2 of the specification). The label
    stage takes line y of the last swath only once the K + 1 lines after it
    have entered, so from line lines - K - 1 on its lines wait for the flush
    lines: the first by `flush_idle` cycles, and each later one by the one
    idle cycle between two flush lines. The issue slot serves the queues in
    those cycles.

    Free labels and merge-table entries are taken as always at hand, so the
    result holds only where resources() finds no label or table shortage. A
    group short of room takes the marker instead of a label, and so does a
    later group that touches a marker and no label. A labelled group that
    touches a marker, and the labels of a short group's neighbours, get the
    overflow bit. Every branch holding a marker pixel therefore carries the
    overflow bit in all its labelled parts, and no other branch does. Events
    are (swath, line, pair, class), and concerned branches are given as
    (swath, line, column) of their last pixel.
    """
    events = []
    markers = []
    concerned = set()
    parent = [0]

    def root(number):
        while parent[number] != number:
            number = parent[number]
        return number

    queues = ([], [])
    fold_pending = False
    fold_class = 0
    accumulating = [False, False]

    # Issue slot of a cycle with no pair
    def idle_cycle():
        nonlocal fold_pending, fold_class
        if fold_pending:
            queues[fold_class].pop(0)
            fold_pending = False
        elif queues[0] or queues[1]:
            serve = 1 if queues[1] and (not queues[0] or len(queues[1]) >= len(queues[0])) else 0
            if queues[serve][0]:
                fold_pending = True
                fold_class = serve
            else:
                queues[serve].pop(0)

    for number, swath in enumerate(swaths):
        cls = swath.conductor.astype(np.int8)
        alive, layer = thin(cls, stages)
        labelled = classify(cls, alive, layer, stages, swath.mask).labelled
        lines = swath.lines
        marker = np.zeros(labelled.shape, dtype=bool)
        above = np.zeros(COLUMNS + 2, dtype=np.int64)
        above_cls = np.full(COLUMNS + 2, -1, dtype=np.int8)
        flushed = lines - stages - 1 if flush_idle and number == len(swaths) - 1 else lines
        for line in range(lines):
            if line >= flushed:
                for _ in range(flush_idle if line == flushed else 1):
                    idle_cycle()
            current = np.zeros(COLUMNS + 2, dtype=np.int64)
            row_cls = np.full(COLUMNS + 2, -1, dtype=np.int8)
            row_cls[1:-1] = np.where(labelled[line], cls[line], -1)
            for pair in range(PAIRS):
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
                pushes = ([], [])
                for part_class in (SPACE, CONDUCTOR):
                    left = row_cls[2 * pair + 1] == part_class
                    right = row_cls[2 * pair + 2] == part_class
                    if not (left or right):
                        if accumulating[part_class]:
                            pushes[part_class].append(False)
                        accumulating[part_class] = False
                        continue

                    # Neighbours 2p-1 .. 2p+2 above, and the west pixel
                    mine = [above_cls[2 * pair + i] == part_class for i in range(4)]
                    real = [mine[i] and above[2 * pair + i] > 0 for i in range(4)]
                    marked = [mine[i] and above[2 * pair + i] == MARKER for i in range(4)]
                    west = current[2 * pair] if left and pair > 0 and row_cls[2 * pair] == part_class else 0
                    west_real = west > 0
                    x_real = west_real or real[1] or (left and real[0])
                    y_real = real[2] or (right and real[3])
                    touches = (west == MARKER or marked[1] or marked[2]
                               or (left and marked[0]) or (right and marked[3]))
                    x_label = root(west if west_real else above[2 * pair + 1] if real[1] else above[2 * pair]) if x_real else 0
                    y_label = root(above[2 * pair + 2] if real[2] else above[2 * pair + 3]) if y_real else 0
                    merge_possible = x_real and y_real and not (real[1] and real[2])
                    new_needed = not x_real and not y_real and not touches
                    starts = (x_real or y_real or new_needed) and not west_real
                    free = QUEUE_DEPTH - len(queues[part_class]) - int(accumulating[part_class])
                    short = int(starts) + int(merge_possible) > free
                    if short:
                        events.append((number, line, pair, part_class))

                    if short or (not x_real and not y_real and touches):
                        label = MARKER
                    elif x_real:
                        label = x_label
                        if y_real and x_label != y_label:
                            parent[y_label] = x_label
                    elif y_real:
                        label = y_label
                    else:
                        label = len(parent)
                        parent.append(label)

                    real_group = label != MARKER
                    extend = real_group and west_real
                    if accumulating[part_class] and not extend:
                        pushes[part_class].append(False)
                    if real_group and merge_possible and x_label != y_label:
                        pushes[part_class].append(True)
                    accumulating[part_class] = real_group
                    if left:
                        current[2 * pair + 1] = label
                    if right:
                        current[2 * pair + 2] = label
                for part_class in (SPACE, CONDUCTOR):
                    if pop == part_class:
                        queues[part_class].pop(0)
                    queues[part_class].extend(pushes[part_class])
            marker[line] = current[1:-1] == MARKER
            above = current
            above_cls = row_cls
        markers.append(marker)

        # Branches holding a marker pixel, named by their last pixel
        if marker.any():
            pixels, component = connected_components(labelled, cls)
            flat = marker.ravel()[pixels]
            for found in np.unique(component[flat]):
                last = int(pixels[component == found].max())
                concerned.add((number, last // COLUMNS, last % COLUMNS))
    return Shortages(events=events, markers=markers, concerned=concerned)


def mark_concerned(records, concerned, classes):
    """Set bit 55, which is 0 at the port, on the records of concerned
    branches of the given (swath, class) pairs."""
    marked = []
    for record in records:
        fields = decode_record(record)
        if ((fields["swath"], fields["class"]) in classes
                and (fields["swath"], fields["line"], fields["column"]) in concerned):
            record |= CONCERNED
        marked.append(record)
    return sorted(marked)

# ----------------------------------------------------------------------------
# Rules and records
# ----------------------------------------------------------------------------


def rules_broken(branch, limits):
    min_width, min_spur, min_break = limits.of_class(branch.cls)
    free = not branch.edge
    rules = 0
    if min_width and branch.min_layer + 1 < min_width:
        rules |= RULE_WIDTH
    if min_spur and free and branch.endpoints == 1 and branch.length < min_spur:
        rules |= RULE_SPUR
    if min_break and free and branch.endpoints >= 2 and branch.length < min_break:
        rules |= RULE_BREAK
    return rules


def encode_record(branch):
    return (branch.column
            | branch.line << 10
            | (branch.swath % 256) << 26
            | branch.length << 34
            | (branch.min_layer + 1) << 46
            | branch.endpoints << 50
            | branch.cls << 52
            | int(branch.mask) << 53
            | int(branch.edge) << 54
            | branch.rules)


def decode_record(word):
    return {
        "column":    word & 0x3FF,
        "line":      (word >> 10) & 0xFFFF,
        "swath":     (word >> 26) & 0xFF,
        "length":    (word >> 34) & 0xFFF,
        "width":     (word >> 46) & 0xF,
        "endpoints": (word >> 50) & 0x3,
        "class":     (word >> 52) & 1,
        "mask":      (word >> 53) & 1,
        "edge":      (word >> 54) & 1,
        "width_rule": (word >> 56) & 1,
        "spur_rule":  (word >> 57) & 1,
        "break_rule": (word >> 58) & 1,
    }


def run(swaths, stages):
    """Expected violation records and counters for swaths streamed after a pixel reset."""
    if not MIN_STAGES <= stages <= MAX_STAGES:
        raise ValueError(f"K = {stages} is outside {MIN_STAGES} to {MAX_STAGES}")
    records = []
    every_branch = []
    total_lines = sum(swath.lines for swath in swaths)
    parts_by_line = np.zeros((total_lines + 1, 2), dtype=np.int64)
    pair_run = 0
    start = 0
    for number, swath in enumerate(swaths):
        branches, classified = swath_branches(swath, stages, number)
        for branch in branches:
            branch.rules = rules_broken(branch, swath.limits)
            if branch.rules:
                records.append(encode_record(branch))
        every_branch.extend(branches)

        # Parts of the last line stay open through the next swath's first line
        cls = swath.conductor.astype(np.int8)
        for part_class in (SPACE, CONDUCTOR):
            counts = open_parts(classified.labelled, cls, part_class)
            parts_by_line[start:start + swath.lines + 1, part_class] += counts
        pair_run = max(pair_run, longest_pair_run(classified.labelled, cls))
        start += swath.lines
    return Result(
        records=sorted(records),
        branches=every_branch,
        branches_closed=len(every_branch),
        density=int(parts_by_line.sum(axis=1).max(initial=0)),
        parts=tuple(int(value) for value in parts_by_line.max(axis=0, initial=0)),
        parts_by_line=parts_by_line,
        pair_run=pair_run,
    )

# ----------------------------------------------------------------------------
# Beat stream
# ----------------------------------------------------------------------------


def encode_beats(swaths):
    words = []
    for swath in swaths:
        lines = swath.lines
        c = swath.conductor.astype(np.uint16)
        m = swath.mask.astype(np.uint16)
        data = c[:, 0::2] | m[:, 0::2] << 1 | c[:, 1::2] << 2 | m[:, 1::2] << 3
        data[:, -1] |= 1 << 8
        data[0, 0] |= 1 << 9
        data[-1, -1] |= 1 << 10
        words.extend(int(word) for word in data.ravel())
    return words


def decode_beats(words, lines_per_swath):
    """Split a well-formed beat stream into per-swath conductor and mask images."""
    words = np.asarray(words, dtype=np.int64)
    expected = sum(lines_per_swath) * BEATS_PER_LINE
    if words.size != expected:
        raise ValueError(f"{words.size} beats, expected {expected}")
    if np.any(words >> 11):
        raise ValueError("beat word has bit 11 or above set")
    images = []
    start = 0
    for number, lines in enumerate(lines_per_swath):
        beats = words[start:start + lines * BEATS_PER_LINE].reshape(lines, BEATS_PER_LINE)
        start += lines * BEATS_PER_LINE
        tlast = (beats >> 8) & 1
        first = (beats >> 9) & 1
        final = (beats >> 10) & 1
        if not (np.all(tlast[:, -1] == 1) and np.all(tlast[:, :-1] == 0)):
            raise ValueError(f"swath {number}: tlast not on beat 511 of every line alone")
        marks_first = np.zeros_like(first)
        marks_first[0, 0] = 1
        marks_final = np.zeros_like(final)
        marks_final[-1, -1] = 1
        if not np.array_equal(first, marks_first) or not np.array_equal(final, marks_final):
            raise ValueError(f"swath {number}: tuser marks misplaced")
        conductor = np.zeros((lines, COLUMNS), dtype=bool)
        mask = np.zeros((lines, COLUMNS), dtype=bool)
        conductor[:, 0::2] = beats & 1
        mask[:, 0::2] = (beats >> 1) & 1
        conductor[:, 1::2] = (beats >> 2) & 1
        mask[:, 1::2] = (beats >> 3) & 1
        images.append((conductor, mask))
    return images
