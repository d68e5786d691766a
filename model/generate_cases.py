#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# generate_cases.py : writes the testbench cases from the model
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys
from collections import Counter
from dataclasses import dataclass, field, replace

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import aralia_model as model  # noqa: E402
from check_cases import DIGITS, HEADER, case_records, check_case, listed_miss  # noqa: E402

REPOSITORY   = pathlib.Path(__file__).resolve().parent.parent
CASES_FOLDER = REPOSITORY / "tests" / "cases"
SIZE_LIMIT   = 3 * 1024 * 1024
DENSITY_HOLD = 2 * model.PARTS_BOUND
LABELS       = 126
AT_BOUND     = 110
NOT_PREDICTED = 0xFFFFFFFF
BEYOND_PARTS  = 126
RELEASE_ZONE  = 164
QUEUE_CORNER  = 296

# Runs of two-part pairs in the rules case, as (left column, pairs). The
# update queues hold a run of 17, one beyond the bound of the interface.
STRIPE_RUNS = ((400, 13), (500, 14), (590, 15), (700, 13), (800, 16), (910, 17))

RULE_NAMES = {
    "width": model.RULE_WIDTH,
    "spur":  model.RULE_SPUR,
    "break": model.RULE_BREAK,
}

# ----------------------------------------------------------------------------
# Artwork
# ----------------------------------------------------------------------------


class Artwork:
    """One swath of bare-board artwork; ranges are half-open as in slices."""

    def __init__(self, lines):
        self.conductor = np.zeros((lines, model.COLUMNS), dtype=bool)
        self.mask = np.zeros((lines, model.COLUMNS), dtype=bool)

    @property
    def lines(self):
        return self.conductor.shape[0]

    def copper(self, top, bottom, left, right):
        self.conductor[top:bottom, left:right] = True

    def bare(self, top, bottom, left, right):
        self.conductor[top:bottom, left:right] = False

    def reference(self, top, bottom, left, right):
        self.mask[top:bottom, left:right] = True

    def pad(self, top, bottom, left, right):
        self.copper(top, bottom, left, right)
        self.reference(top, bottom, left, right)

    def horizontal(self, top, width, left, right):
        self.copper(top, top + width, left, right)

    def vertical(self, left, width, top=0, bottom=None):
        self.copper(top, self.lines if bottom is None else bottom, left, left + width)

    def diagonal(self, top, bottom, left, run, slope=1):
        """45 degree run: each line holds `run` pixels, shifted by `slope` per line."""
        for line in range(top, bottom):
            start = left + slope * (line - top)
            self.conductor[line, start:start + run] = True

    def swath(self, limits):
        return model.Swath(self.conductor.copy(), self.mask.copy(), limits)

# ----------------------------------------------------------------------------
# Cases and intended violations
# ----------------------------------------------------------------------------


@dataclass
class Expect:
    swath:   int
    cls:     int
    rules:   tuple
    columns: tuple
    lines:   tuple = (0, model.MAX_LINES)
    note:    str = ""

    def bits(self):
        value = 0
        for name in self.rules:
            value |= RULE_NAMES[name]
        return value

    def matches(self, record):
        fields = model.decode_record(record)
        rules = record & (model.RULE_WIDTH | model.RULE_SPUR | model.RULE_BREAK)
        return (fields["swath"] == self.swath % 256
                and fields["class"] == self.cls
                and rules == self.bits()
                and self.columns[0] <= fields["column"] <= self.columns[1]
                and self.lines[0] <= fields["line"] <= self.lines[1])


@dataclass
class Case:
    name:       str
    swaths:     list
    expects:    list = field(default_factory=list)
    overflow:   bool = False
    every:      bool = False
    beyond:     bool = False
    exact:      tuple = ()
    intended:   list = None


def conductor(swath, rules, columns, lines=(0, model.MAX_LINES), note=""):
    return Expect(swath, model.CONDUCTOR, tuple(rules.split("+")), columns, lines, note)


def space(swath, rules, columns, lines=(0, model.MAX_LINES), note=""):
    return Expect(swath, model.SPACE, tuple(rules.split("+")), columns, lines, note)

# ----------------------------------------------------------------------------
# smoke
# ----------------------------------------------------------------------------


def case_smoke(stages):
    art = Artwork(20)
    limits = model.Limits(cond_width=3, cond_spur=8, cond_break=12,
                          space_width=3, space_spur=8, space_break=12)

    # Pad with a trace leaving it, and a short stub on the trace
    art.pad(2, 18, 40, 80)
    art.horizontal(8, 4, 80, 300)
    art.copper(2, 8, 200, 203)

    # Loose fragment
    art.horizontal(13, 3, 330, 340)

    # Two traces facing across a narrow gap
    art.horizontal(8, 4, 380, 490)
    art.horizontal(8, 4, 492, 600)

    # Thin trace
    art.horizontal(16, 2, 640, 800)

    # Dogleg with a 45 degree run between two horizontal traces
    art.horizontal(1, 5, 830, 880)
    art.diagonal(1, 16, 874, 7)
    art.horizontal(11, 5, 888, 990)

    expects = [
        conductor(0, "spur",  (195, 210), note="stub on the pad trace"),
        conductor(0, "break", (325, 345), note="loose fragment"),
        space(0, "width",     (485, 497), note="2-pixel gap"),
        conductor(0, "width", (635, 805), note="2-pixel trace"),
    ]
    return Case("smoke", [art.swath(limits)], expects)

# ----------------------------------------------------------------------------
# Dense vertical strokes
# ----------------------------------------------------------------------------


def stroke_pattern(rng, columns, pitch, narrow_strokes, narrow_gaps):
    """Alternating conductor and space widths at a fixed pitch, left margin first."""
    margin = 4
    pairs = (columns - margin) // pitch
    conductor_widths = rng.integers(3, pitch - 2, size=pairs)
    space_widths = pitch - conductor_widths
    picks = rng.choice(np.arange(2, pairs - 2), size=narrow_strokes + narrow_gaps, replace=False)
    for index in picks[:narrow_strokes]:
        conductor_widths[index] = 2
        space_widths[index] = pitch - 2
    for index in picks[narrow_strokes:]:
        space_widths[index] = 2
        conductor_widths[index] = pitch - 2
    return margin, conductor_widths, space_widths


def dense_swath(lines, rng, pitch, limits, narrow_strokes, narrow_gaps, bumps, notches, number,
                middle, cuts=()):
    art = Artwork(lines)
    margin, conductor_widths, space_widths = stroke_pattern(rng, model.COLUMNS, pitch,
                                                            narrow_strokes, narrow_gaps)
    expects = []
    left = margin
    strokes = []

    # A gap beside a stroke that stops short of the boundary bends into the
    # space left there, so its last pixel can move a few columns
    reach = 3 if cuts else 0
    for width, gap in zip(conductor_widths, space_widths):
        art.vertical(left, int(width))
        strokes.append((left, int(width), int(gap)))
        if width == 2:
            expects.append(conductor(number, "width", (left - 1, left + 2), note="2-pixel stroke"))
        if gap == 2:
            expects.append(space(number, "width", (left + width - 1 - reach, left + width + 2 + reach),
                                 note="2-pixel gap"))
        left += int(width + gap)

    # Lines at the swath boundary at twice the pitch. Every second stroke stops
    # short of the boundary, so that the two boundary lines together hold as
    # many parts as one line inside a swath.
    for top, bottom, narrow in cuts:
        for left, width, gap in strokes[::2]:
            art.bare(top, bottom, left, left + width)
        for left, width, gap in strokes[1::2]:
            trim = max(width - narrow, 0)
            art.bare(top, bottom, left, left + trim // 2)
            art.bare(top, bottom, left + width - (trim + 1) // 2, left + width)

    # Stubs into gaps and notches into strokes, each leaving at least 3 pixels
    inner = range(2, len(strokes) - 2)
    clear = [i for i in inner if min(strokes[i - 1][1], strokes[i - 1][2], strokes[i + 1][1], strokes[i + 1][2]) > 2]
    stub_sites = rng.choice([i for i in clear if strokes[i][1] >= 3 and strokes[i][2] >= 6], size=bumps, replace=False)
    notch_sites = rng.choice([i for i in clear if strokes[i][1] >= 6 and strokes[i][2] >= 3
                              and i not in stub_sites and i - 1 not in stub_sites and i + 1 not in stub_sites],
                             size=notches, replace=False)
    for index in sorted(stub_sites):
        left, width, gap = strokes[index]
        art.copper(middle - 1, middle + 2, left + width, left + width + 3)
        expects.append(conductor(number, "spur", (left + width - 3, left + width + 3), (middle - 3, middle + 3),
                                 note="stub into a gap"))
    for index in sorted(notch_sites):
        left, width, gap = strokes[index]
        art.bare(middle - 1, middle + 2, left + width - 3, left + width)
        expects.append(space(number, "spur", (left + width - 3, left + width + 3), (middle - 3, middle + 3),
                             note="notch into a stroke"))
    return art.swath(limits), expects


def case_workload(stages):
    """Two swaths back to back. The first swath's last four lines hold only every second
    stroke, and so do the second swath's first ten lines, where the spaces left are too wide
    to reduce. Both swaths are at the density bound inside and across the boundary."""
    rng = np.random.default_rng(20)
    limits = model.Limits(cond_width=3, cond_spur=4, cond_break=8,
                          space_width=3, space_spur=4, space_break=8)
    pitch = 9
    cuts = ((16, 20, pitch), (0, 10, 3))
    middles = (8, 15)
    swaths = []
    expects = []
    for number in range(2):
        swath, found = dense_swath(20, rng, pitch, limits, narrow_strokes=3, narrow_gaps=3,
                                   bumps=2, notches=1, number=number, middle=middles[number],
                                   cuts=[cuts[number]])
        swaths.append(swath)
        expects.extend(found)
    return Case("workload", swaths, expects)


def marker_swath():
    """126 conductor strokes take every conductor label on the first line. A
    stroke that starts on line 4 at an odd column then meets a label shortage,
    and the space slot east of it, a labelled space pixel right after the
    shortage marker, must still be recorded exactly. Every eighth gap is too
    wide to reduce, so the space class stays within its labels."""
    art = Artwork(16)
    left = 3
    for stroke in range(126):
        art.vertical(left, 1, 0, 12)
        left += 15 if stroke % 8 == 7 else 4
    left += 11 + (left + 11 + 1) % 2
    art.vertical(left, 1, 4, 12)
    art.vertical(left + 2, 1, 0, 12)
    return art.swath(REPORT_ALL)


def case_overflow(stages):
    rng = np.random.default_rng(80)
    limits = model.Limits(cond_width=3, cond_spur=0, cond_break=0,
                          space_width=3, space_spur=0, space_break=0)
    art = Artwork(16)

    # Bands along the line ends thin away, so 129 strokes with 128 gaps give
    # 257 branches a line. Sixteen cells are 7 pixels wide to make room.
    expects = []
    left = 2
    narrow = rng.choice(np.arange(4, 125), size=6, replace=False)
    short = set(int(i) for i in rng.choice(np.arange(4, 125), size=16, replace=False)) - set(int(i) for i in narrow)
    for pair in range(129):
        width = 4
        pitch = 7 if pair in short else 8
        if pair in narrow[:3]:
            width = 2
            expects.append(conductor(0, "width", (left - 1, left + 2), note="2-pixel stroke"))
        if pair in narrow[3:]:
            width = pitch - 2
            expects.append(space(0, "width", (left + width - 1, left + width + 2), note="2-pixel gap"))
        art.vertical(left, width)
        left += pitch
    marked = marker_swath()
    for expect in expects:
        expect.swath = 1
    return Case("overflow", [marked, art.swath(limits)], expects, overflow=True, exact=((0, model.SPACE),))


def case_queue_overflow(stages):
    """Runs of two-part pairs beyond what the update queues hold, beside a
    run of 17 that they hold. Each run meets its shortage at its east end in
    its first line, and the branches there take the marker down the swath.
    In the second run of 18 the first free stroke starts on line 8, so the
    run grows from 17 to 18 pairs there and the shortage meets strokes that
    hold labels above it."""
    art = Artwork(16)
    for left, pairs in ((40, 18), (180, 17), (320, 24), (520, 18), (700, 30)):
        stripes(art, left, pairs + 2, 0, art.lines)
    art.bare(0, 8, 522, 523)
    return Case("queue_overflow", [art.swath(REPORT_ALL)], overflow=True, every=True,
                exact=((0, model.SPACE), (0, model.CONDUCTOR)))

# ----------------------------------------------------------------------------
# rules
# ----------------------------------------------------------------------------


def rules_general():
    art = Artwork(40)

    # 3-pixel trace between two 30-pixel pads
    art.pad(4, 28, 20, 50)
    art.pad(4, 28, 80, 110)
    art.horizontal(15, 3, 50, 80)

    # 300-pixel trace with a short stub in its middle
    art.horizontal(14, 5, 130, 430)
    art.copper(11, 14, 278, 282)

    # Isolated speck
    art.copper(8, 9, 470, 471)

    # Broken trace between two pads
    art.pad(8, 24, 500, 530)
    art.pad(8, 24, 640, 670)
    art.horizontal(14, 5, 530, 573)
    art.horizontal(14, 5, 578, 588)
    art.horizontal(14, 5, 593, 640)

    # Two planes too wide to reduce, 2 pixels apart
    art.pad(4, 28, 700, 740)
    art.pad(4, 28, 742, 782)

    # Unmasked copper area with a slot, a notch, a pinhole and a void, below
    # a bare band too wide to reduce
    art.copper(16, 36, 800, 1000)
    art.bare(16, 30, 820, 823)
    art.bare(16, 20, 860, 865)
    art.bare(28, 29, 900, 901)
    art.bare(26, 30, 930, 938)

    limits = model.Limits(cond_width=4, cond_spur=8, cond_break=12,
                          space_width=4, space_spur=8, space_break=12)
    expects = [
        conductor(0, "width",       (45, 115),  note="3-pixel trace between pads"),
        conductor(0, "spur",        (275, 285), note="stub on the 300-pixel trace"),
        conductor(0, "width+break", (465, 475), note="isolated speck"),
        conductor(0, "break",       (575, 591), note="piece of the broken trace"),
        space(0, "width",           (738, 744), note="gap between wide planes"),
        space(0, "width",           (818, 825), note="3-pixel slot opening into bare board"),
        space(0, "spur",            (858, 867), note="notch"),
        space(0, "width+break",     (898, 902), note="pinhole"),
        space(0, "break",           (928, 940), note="void"),
    ]
    return art, limits, expects


def rules_widths(stages, number):
    """Strokes and gaps K and K+1 wide, checked against a minimum of K+1."""
    art = Artwork(16)
    wide = 3 * stages
    left = 40
    art.vertical(left, stages)
    narrow_stroke = (left - 1, left + stages)
    left += stages + wide
    art.vertical(left, stages + 1)
    left += stages + 1 + wide

    art.vertical(left, wide)
    left += wide
    narrow_gap = (left, left + stages)
    left += stages
    art.vertical(left, wide)
    left += wide + stages + 1
    art.vertical(left, wide)

    limits = model.Limits(cond_width=stages + 1, space_width=stages + 1)
    expects = [
        conductor(number, "width", narrow_stroke, note="stroke K wide"),
        space(number, "width", narrow_gap, note="gap K wide"),
    ]

    # Stripes: runs of 13 to 17 pairs in a row that hold a conductor and a
    # space skeleton pixel. The strokes beside the block and the open space
    # are no skeleton pixels, so a run of n pairs takes n + 2 strokes.
    for left, pairs in STRIPE_RUNS:
        stripes(art, left, pairs + 2, 0, art.lines)
        for stroke in range(1, pairs + 2):
            column = left + 2 * stroke
            expects.append(space(number, "width", (column - 1, column - 1), note="stripe of space"))
            expects.append(conductor(number, "width", (column, column), note="stripe of conductor"))
    return art, limits, expects


def rules_mixed(number):
    art = Artwork(28)
    expects = []

    # Near-short: 2-pixel strokes with 1-pixel spaces, at both column parities
    for start in (100, 161):
        for stroke in range(4):
            art.vertical(start + 3 * stroke, 2, 4, 24)
        for gap in range(3):
            column = start + 3 * gap + 2
            expects.append(space(number, "width", (column, column), note="1-pixel space"))

    # Near-open: 1-pixel strokes with 2-pixel spaces
    for start in (230, 291):
        for stroke in range(4):
            column = start + 3 * stroke
            art.vertical(column, 1, 4, 24)
            expects.append(conductor(number, "width", (column, column), note="1-pixel stroke"))

    # Diagonal runs between pads
    art.pad(2, 10, 360, 390)
    art.pad(18, 26, 398, 428)
    art.diagonal(6, 22, 386, 5)
    art.pad(2, 10, 450, 480)
    art.pad(18, 26, 490, 520)
    art.diagonal(6, 22, 476, 7)

    # Stubs on a trace, the first inside a reference pad outline
    art.horizontal(12, 5, 600, 820)
    art.copper(9, 12, 700, 704)
    art.reference(6, 14, 696, 708)
    art.copper(9, 12, 760, 764)
    expects.append(conductor(number, "spur", (758, 766), note="unmasked stub"))

    limits = model.Limits(cond_width=2, cond_spur=8, cond_break=12,
                          space_width=2, space_spur=8, space_break=12)
    return art, limits, expects


def rules_findings(number):
    """45-degree traces, strokes cut by the swath border, and stubs leaving pads."""
    art = Artwork(40)
    expects = []

    # 45-degree traces between pads, of odd and even run, both directions
    left = 20
    for run in (3, 4, 5, 6):
        for slope in (1, -1):
            start = left if slope == 1 else left + 24
            art.pad(2, 10, start - 8 if slope == 1 else start - 8, start + run + 4)
            art.diagonal(10, 30, start, run, slope)
            end = start + slope * 19
            art.pad(30, 38, end - 4, end + run + 8)
            if run < 4:
                expects.append(conductor(number, "width", (min(start, end) - 8, max(start, end) + run + 8),
                                         note=f"45-degree trace of run {run} between pads"))
            left += 50

    # 45-degree fragments with free ends, which read the width of the same
    # trace between pads (section 4.2), so none is below the width limit
    for run in (4, 5, 6, 7):
        for slope in (1, -1):
            start = left if slope == 1 else left + 20
            art.diagonal(12, 30, start, run, slope)
            end = start + slope * 17
            rules = "break"
            expects.append(conductor(number, rules, (min(start, end) - 2, max(start, end) + run + 2),
                                     note=f"45-degree fragment of run {run}"))
            left += 40

    # Strokes crossing the first and last line and the line ends
    art.vertical(left, 4)
    art.vertical(left + 12, 2)
    expects.append(conductor(number, "width", (left + 11, left + 14), note="2-pixel stroke across the swath"))
    art.diagonal(0, 40, left + 24, 5)
    art.horizontal(4, 4, 0, 60)
    art.horizontal(34, 4, 960, 1024)

    # Stub leaving a masked pad, and a broken trace joined to a pad
    art.pad(4, 20, 960, 990)
    art.copper(10, 13, 990, 996)
    expects.append(conductor(number, "spur", (988, 998), (8, 14), note="stub leaving a masked pad"))
    art.pad(8, 36, 880, 916)
    art.horizontal(20, 4, 916, 924)
    art.horizontal(20, 4, 928, 936)
    expects.append(conductor(number, "spur", (914, 926), (18, 24), note="piece of a broken trace on a pad"))
    expects.append(conductor(number, "break", (926, 938), (18, 24), note="loose piece of the broken trace"))

    limits = model.Limits(cond_width=3, cond_spur=12, cond_break=40,
                          space_width=0, space_spur=0, space_break=0)
    return art, limits, expects


def case_rules(stages):
    general, general_limits, expects = rules_general()
    widths, widths_limits, found = rules_widths(stages, 1)
    expects += found
    mixed, mixed_limits, found = rules_mixed(2)
    expects += found
    findings, findings_limits, found = rules_findings(3)
    expects += found
    swaths = [general.swath(general_limits), widths.swath(widths_limits), mixed.swath(mixed_limits),
              findings.swath(findings_limits)]
    return Case("rules", swaths, expects)

# ----------------------------------------------------------------------------
# swaths
# ----------------------------------------------------------------------------

# Graded features as (class, kind, nominal value, left column)
GRADED = (
    [(model.CONDUCTOR, "width", width, 20 + 60 * i) for i, width in enumerate((2, 3, 4, 5))]
    + [(model.SPACE, "width", gap, 270 + 70 * i) for i, gap in enumerate((1, 2, 3, 4))]
    + [(model.CONDUCTOR, "spur", length, 570 + 70 * i) for i, length in enumerate((2, 5, 8))]
    + [(model.CONDUCTOR, "break", length, 800 + 40 * i) for i, length in enumerate((4, 10, 16))]
)


def graded_artwork():
    art = Artwork(16)
    located = []
    for cls, kind, value, left in GRADED:
        if kind == "width" and cls == model.CONDUCTOR:
            art.horizontal(5, value, left, left + 40)
            located.append((cls, kind, value, (left - 1, left + 41)))
        elif kind == "width":
            art.horizontal(4, 5, left, left + 25)
            art.horizontal(4, 5, left + 25 + value, left + 50 + value)
            located.append((cls, kind, value, (left + 24, left + 26 + value)))
        elif kind == "spur":
            # A stub 6 wide and value + 1 high on a 5-pixel trace; its
            # skeleton arm is one pixel shorter than the value
            art.horizontal(10, 5, left - 20, left + 45)
            art.copper(10 - (value + 1), 10, left, left + 6)
            located.append((cls, kind, value, (left - 2, left + 8)))
        else:
            # A fragment 6 wide; its skeleton is 5 pixels shorter than the fragment
            art.horizontal(4, 6, left, left + value + 5)
            located.append((cls, kind, value, (left - 1, left + value + 6)))
    return art, located


def graded_expects(located, limits, number):
    expects = []
    for cls, kind, value, columns in located:
        width_limit, spur_limit, break_limit = limits.of_class(cls)
        limit = {"width": width_limit, "spur": spur_limit, "break": break_limit}[kind]
        if limit and value < limit:
            expects.append(Expect(number, cls, (kind,), columns, note=f"{kind} {value}"))
    return expects


def case_swaths(stages):
    art, located = graded_artwork()
    banks = [
        model.Limits(cond_width=3, cond_spur=4, cond_break=8, space_width=2, space_spur=8, space_break=8),
        model.Limits(cond_width=5, cond_spur=7, cond_break=12, space_width=4, space_spur=8, space_break=8),
        model.Limits(cond_width=0, cond_spur=10, cond_break=20, space_width=0, space_spur=0, space_break=0),
    ]
    swaths = []
    expects = []
    for number, limits in enumerate(banks):
        swaths.append(art.swath(limits))
        expects.extend(graded_expects(located, limits, number))
    return Case("swaths", swaths, expects)

# ----------------------------------------------------------------------------
# fifo
# ----------------------------------------------------------------------------


def case_fifo(stages):
    art = Artwork(16)
    expects = []
    for speck in range(40):
        column = 30 + 24 * speck
        art.copper(7, 8, column, column + 1)
        expects.append(conductor(0, "break", (column, column), (7, 7), note="speck"))
    limits = model.Limits(cond_break=4)
    return Case("fifo", [art.swath(limits)], expects)

# ----------------------------------------------------------------------------
# graph
# ----------------------------------------------------------------------------

# The width limit is above every skeleton width, so each closed branch gives
# a record and the records show the thinning and labelling pixel by pixel.
REPORT_ALL = model.Limits(cond_width=15, cond_spur=4000, cond_break=4000,
                          space_width=15, space_spur=4000, space_break=4000)


def edge_strokes(art, rng, shift):
    """1-pixel strokes of both classes on the first columns, thick strokes at both edges."""
    lines = art.lines
    for column in (0, 2, 4):
        art.vertical(column + shift, 1)
    art.copper(0, lines, 8, 8 + int(rng.integers(9, 14)))
    art.copper(0, 5, 5, 22)
    art.copper(int(rng.integers(1, 4)), lines - int(rng.integers(1, 4)), 998, 1015)
    art.copper(lines - 6, lines, 996, 1016)




def spirals(art, rng, left, right):
    """Two nested caps joined by a cup, with both left legs running on below it."""
    for number, x in enumerate(range(left, right - 12, 24)):
        cap = int(rng.integers(0, 3))
        cup = 8 + number % 2
        art.horizontal(cap, 1, x, x + 13)
        art.horizontal(cap + 2, 1, x + 4, x + 9)
        art.vertical(x, 1, cap, cup + int(rng.integers(2, 9)))
        art.vertical(x + 4, 1, cap + 2, cup + int(rng.integers(2, 9)))
        art.vertical(x + 8, 1, cap + 2, cup + 1)
        art.vertical(x + 12, 1, cap, cup + 1)
        art.horizontal(cup, 1, x + 8, x + 13)


def case_graph(stages):
    rng = np.random.default_rng(64)
    lines = 18

    first = Artwork(lines)
    edge_strokes(first, rng, 0)
    hooks(first, range(3, lines - 1, 5), 1017)
    spirals(first, rng, 26, 946)

    second = Artwork(lines)
    edge_strokes(second, rng, 1)
    hooks(second, range(4, lines - 1, 5), 1017)
    spirals(second, rng, 30, 946)

    # The first swath inverted puts the shapes in space
    swaths = [first.swath(REPORT_ALL), first.swath(REPORT_ALL), second.swath(REPORT_ALL)]
    swaths[1].conductor = ~swaths[1].conductor
    swaths = [release_swath()] + comb_swaths() + swaths

    # Corner shapes of the case search, cut to the swath length. They met the
    # bound of 8-entry update queues with two touching roots, but not that of
    # 10 entries, so the first also holds a queue corner, where the pairs
    # before it have drained the queues.
    from search_cases import candidate_swaths
    corner = Artwork(16)
    queue_corner(corner, QUEUE_CORNER)
    for number, swath in enumerate(candidate_swaths("corners", 11, 2)):
        conductor = swath.conductor[:16].copy()
        if number == 0:
            conductor |= corner.conductor
        swaths.append(model.Swath(conductor, swath.mask[:16].copy(), swath.limits))
    return Case("graph", swaths, every=True, beyond=True)


def queue_corner(art, left, top=2, bottom=12, turn=6, run=10):
    """Strokes one pixel wide at a pitch of 2 pixels, each pair a conductor
    and a space part, and east of them a corner where a line from the east
    turns down on line `turn` - 1.

    The 16 pairs of two parts on line `turn` leave the 10-entry conductor
    queue one free entry, exactly what the corner's pair needs to start its
    run, and its two roots above (pixels 2p and 2p+1) touch.
    """
    for stroke in range(model.PAIR_RUN_BOUND):
        art.vertical(left + 2 * stroke, 1, top, bottom)
    corner = left + 2 * model.PAIR_RUN_BOUND
    art.horizontal(turn - 1, 1, corner, corner + run)
    art.vertical(corner, 1, turn - 1, bottom)


# ----------------------------------------------------------------------------
# Merge-table, label and queue bounds
# ----------------------------------------------------------------------------


def spiral(art, x, top, line, tail):
    """Cap around a nested cap, joined on `line` at their east legs; both west legs run on."""
    art.horizontal(top, 1, x, x + 13)
    art.horizontal(top + 2, 1, x + 4, x + 9)
    art.vertical(x, 1, top, line + tail)
    art.vertical(x + 4, 1, top + 2, line + tail)
    art.vertical(x + 8, 1, top + 2, line + 1)
    art.vertical(x + 12, 1, top, line + 1)
    art.horizontal(line, 1, x + 8, x + 13)


def u_comb(art, top, line, left, right, count, spirals=()):
    """U shapes one pixel thick, each merging once on `line`, west to east.

    Shapes whose index is in `spirals` are spirals, whose merged label has a
    pixel on `line` west of the merge and is looked up in the next line.
    """
    widths = [13 if i in spirals else 9 for i in range(count)]
    gap = (right - left - sum(widths)) / (count - 1)
    x = float(left)
    for i, width in enumerate(widths):
        column = int(round(x))
        if i in spirals:
            spiral(art, column, top, line, 3)
        else:
            art.vertical(column, 1, top, line + 1)
            art.vertical(column + 8, 1, top, line + 1)
            art.horizontal(line, 1, column, column + 9)
        x += width + gap


def hooks(art, lines, left=1012):
    """A stroke ending at column 1022, met in the last pair by a 45-degree
    stroke that reaches column 1023 on the line above, one merge per line.
    A U shape whose arm runs down the last column thins away instead."""
    for line in lines:
        art.horizontal(line, 1, left, 1023)
        art.copper(line - 1, line, 1023, 1024)
        art.copper(line - 2, line - 1, 1022, 1023)


def stripes(art, left, pairs, top, bottom):
    """Strokes one pixel wide on even columns, a conductor block to the west,
    so that `pairs` pairs hold a conductor and a space skeleton pixel."""
    art.copper(top, bottom, left - 16, left)
    for pair in range(pairs):
        art.vertical(left + 2 * pair, 1, top, bottom)


def strokes(art, top, pairs):
    """Strokes and gaps 4 or 5 pixels wide across the line, `pairs` of each
    class. The bands at the line ends thin away and hold no part."""
    elements = 2 * pairs + 2
    widths = [model.COLUMNS // elements] * elements
    extra = model.COLUMNS - sum(widths)
    for i in range(extra):
        widths[1 + (i * (elements - 2)) // extra] += 1
    left = 0
    for i, width in enumerate(widths):
        if i % 2 == 1:
            art.copper(top, art.lines, left, left + width)
        left += width


def release_swath():
    """Space U shapes that take all 126 space labels and fill the merge table
    over two lines, then single space pixels, each a new part, while the
    table entries of the second line are released.

    The last shape's east arm starts a line early, so that it takes the
    first space label after the pixel reset. Its merge is the last insert of
    the second line, and the pixels come in pairs 84 to 124, while the
    entries released after entry 58 reach the pool (found by trying the
    pixels at offsets along the line).
    """
    art = Artwork(16)
    zone = (RELEASE_ZONE, RELEASE_ZONE + 92)
    slots = []
    x = 2.0
    pitch = (1010 - 2 - (zone[1] - zone[0])) / 63
    while len(slots) < 63:
        if zone[0] - 9 <= x < zone[1]:
            x = zone[1]
        slots.append(int(round(x)))
        x += pitch
    for i, column in enumerate(slots):
        bar = 9 if i < 11 else 10
        art.vertical(column, 1, 3, bar + 1)
        art.vertical(column + 8, 1, 2 if i == len(slots) - 1 else 3, bar + 1)
        art.horizontal(bar, 1, column, column + 9)
    for column in range(zone[0] + 4, zone[1] - 4, 4):
        art.copper(12, 13, column, column + 1)
    swath = art.swath(REPORT_ALL)
    swath.conductor = ~swath.conductor
    return swath


def comb_swaths():
    """A conductor comb of 60 merges in one line, and a space comb, drawn in
    conductor and inverted, of 45 merges, a merge in the last pair and 14
    merges in the next line, 60 table entries in all.

    The 40th merge of each comb, and the 59th of the conductor comb, are
    spirals, whose merged label is looked up in the next line. The merge in
    the last pair of the space comb's line takes table entry 45.
    """
    # A block too wide to reduce east of the conductor comb adds one space
    # part, so that lines 5 and 6 hold 120 parts of each class
    conductor = Artwork(16)
    u_comb(conductor, 3, 10, 2, 972, 60, spirals=(39, 58))
    conductor.copper(0, 16, 976, 1008)
    hooks(conductor, (14,))

    space = Artwork(16)
    u_comb(space, 3, 10, 2, 758, 45, spirals=(39,))
    u_comb(space, 3, 11, 770, 1006, 14)
    hooks(space, (10,))
    swaths = [conductor.swath(REPORT_ALL), space.swath(REPORT_ALL)]
    swaths[1].conductor = ~swaths[1].conductor
    return swaths


def case_bound(stages):
    """126 open parts of each class from the first line, after the merges of
    the graph case, so that a single lost label shows."""
    art = Artwork(16)
    strokes(art, 0, BEYOND_PARTS)
    return Case("bound", [art.swath(REPORT_ALL)], every=True, beyond=True)


# ----------------------------------------------------------------------------
# free_ends
# ----------------------------------------------------------------------------

# Free-end shapes are checked in full at K = 10, where every run reduces
FREE_RUNS       = range(3, 12)
FREE_END_STAGES = 10
FREE_LINES      = 24
FRAGMENT_LINES  = (4, 20)
NECK_TOP        = 3
NECK_BODY       = 10
SHAPE_GAP       = 14

# A trace that narrows toward its free end for this many lines is a real
# narrow defect. Any rule for free ends must still report it, at the neck's
# width (design review, section 11).
NECK_LINES      = 8


@dataclass
class Shape:
    cls:     int
    columns: tuple
    width:   int


def tapered(draw, top, left, body, neck, slope):
    """A trace of run `body` whose last NECK_LINES lines narrow to run
    `neck`, centred; slope 0 draws a vertical trace."""
    for step in range(NECK_BODY + NECK_LINES):
        run = body if step < NECK_BODY else neck
        start = left + slope * step + (0 if step < NECK_BODY else (body - neck) // 2)
        draw(top + step, top + step + 1, start, start + run)


def held_width(run, slope, cls, stages):
    """Width of a 45-degree or vertical trace of 32 lines held at both ends,
    between masked pads for a conductor, opening into bare board for a slot
    in a plane, so that no free end takes part. None where no branch is
    left at this K."""
    art = Artwork(64)
    left = 420 if slope >= 0 else 460
    if cls == model.CONDUCTOR:
        art.diagonal(16, 48, left, run, slope)
        art.pad(0, 16, 340, 540)
        art.pad(48, 64, 340, 540)
    else:
        art.copper(0, 64, 300, 580)
        for line in range(16, 48):
            start = left + slope * (line - 16)
            art.bare(line, line + 1, start, start + run)
        art.bare(0, 16, 360, 520)
        art.bare(48, 64, 360, 520)
    branches, _ = model.swath_branches(art.swath(model.Limits()), stages)
    widths = [b.width for b in branches if b.cls == cls and b.length > 20 and 300 <= b.column < 580]
    return min(widths) if widths else None


class FreeEndSwath:
    """Shapes placed west to east, each in its own columns, with the width
    that each must read."""

    def __init__(self, number):
        self.art = Artwork(FREE_LINES)
        self.number = number
        self.cursor = 8
        self.shapes = []
        self.expects = []

    def place(self, run, lines, slope):
        span = run + (lines - 1) * abs(slope)
        left = self.cursor + (lines - 1 if slope < 0 else 0)
        columns = (self.cursor, self.cursor + span - 1)
        self.cursor += span + SHAPE_GAP
        return left, columns

    def fragment(self, draw, cls, run, slope, width):
        top, bottom = FRAGMENT_LINES
        left, columns = self.place(run, bottom - top, slope)
        for line in range(top, bottom):
            start = left + slope * (line - top)
            draw(line, line + 1, start, start + run)
        self.shapes.append(Shape(cls, columns, width))

    def neck(self, draw, cls, body, neck, slope, width):
        left, columns = self.place(body, NECK_BODY + NECK_LINES, slope)
        tapered(draw, NECK_TOP, left, body, neck, slope)
        self.shapes.append(Shape(cls, columns, width))
        if neck != body:
            lines = (NECK_TOP, NECK_TOP + NECK_BODY + NECK_LINES)
            note = f"neck of run {neck} on a trace of run {body}, slope {slope}"
            self.expects.append(Expect(self.number, cls, ("width",), columns, lines, note))


def free_end_widths(stages):
    """Held widths by class, slope and run, where the run reduces at this K."""
    widths = {}
    for cls in (model.CONDUCTOR, model.SPACE):
        for slope in (0, 1, -1):
            for run in range(1, max(FREE_RUNS) + 1):
                width = held_width(run, slope, cls, stages)
                if width is not None:
                    widths[cls, slope, run] = width
    return widths


def intended_records(swaths, shapes, stages):
    """Records where each shape reads its held width. A branch inside a
    shape takes the shape's width and keeps the model's length, ends and
    place; every shape must hold exactly one branch of its class."""
    records = []
    for number, swath in enumerate(swaths):
        branches, _ = model.swath_branches(swath, stages, number)
        owned = Counter()
        for branch in branches:
            owners = [i for i, shape in enumerate(shapes[number])
                      if shape.cls == branch.cls and shape.columns[0] <= branch.column <= shape.columns[1]]
            if owners:
                branch.min_layer = shapes[number][owners[0]].width - 1
            owned.update(owners)
            branch.rules = model.rules_broken(branch, swath.limits)
            if branch.rules:
                records.append(model.encode_record(branch))
        for i, shape in enumerate(shapes[number]):
            if owned[i] != 1:
                raise ValueError(f"swath {number}: shape of class {shape.cls} at columns {shape.columns} "
                                 f"holds {owned[i]} branches")
    return sorted(records)


def case_free_ends(stages):
    """Free 45-degree fragments of runs 3 to 11, both slopes, as conductor and
    as slots in a plane, one swath for each held width with that width as
    the class's limit. Each swath also holds traces of the held width that
    narrow toward their free end for NECK_LINES lines, and the same traces
    without the neck. The expected records are the intended ones, where a
    free end reads the width of the same shape held at both ends: the
    fragments and the traces without a neck give none, and each neck gives
    one at the neck's held width. The model must give the same records."""
    widths = free_end_widths(stages)
    if stages == FREE_END_STAGES:
        for cls in (model.CONDUCTOR, model.SPACE):
            for run in FREE_RUNS:
                if widths.get((cls, 1, run)) is None or widths.get((cls, 1, run)) != widths.get((cls, -1, run)):
                    raise ValueError(f"class {cls}: run {run} reads {widths.get((cls, 1, run))} and "
                                     f"{widths.get((cls, -1, run))} on the two slopes")
    groups = sorted({widths[cls, slope, run] for (cls, slope, run) in widths
                     if slope != 0 and run in FREE_RUNS})
    swaths = []
    expects = []
    shapes = []
    for number, width in enumerate(groups):
        placed = FreeEndSwath(number)
        cut = np.zeros_like(placed.art.conductor)

        def slot(top, bottom, left, right):
            cut[top:bottom, left:right] = True

        for cls in (model.CONDUCTOR, model.SPACE):
            if cls == model.SPACE:
                plane_left = placed.cursor
                placed.cursor += 16
            draw = placed.art.copper if cls == model.CONDUCTOR else slot
            for run in FREE_RUNS:
                if widths.get((cls, 1, run)) == width:
                    for slope in (1, -1):
                        placed.fragment(draw, cls, run, slope, width)

            # Necks narrower than the body, where the class has one
            for slope in (0, 1, -1):
                bodies = [run for run in range(1, max(FREE_RUNS) + 1) if widths.get((cls, slope, run)) == width]
                necks = [run for run in range(1, max(FREE_RUNS) + 1) if widths.get((cls, slope, run), width) < width]
                if bodies and necks:
                    body = max(bodies)
                    neck = max(necks)
                    placed.neck(draw, cls, body, neck, slope, widths[cls, slope, neck])
                    placed.neck(draw, cls, body, body, slope, width)
        plane_right = placed.cursor - SHAPE_GAP + 16
        if plane_right > model.COLUMNS - 8:
            raise ValueError(f"free ends of width {width} need {plane_right} columns")

        # Slots are cut into a plane laid around them
        placed.art.copper(0, FREE_LINES, plane_left, plane_right)
        placed.art.conductor &= ~cut
        swaths.append(placed.art.swath(model.Limits(cond_width=width, space_width=width)))
        expects.extend(placed.expects)
        shapes.append(placed.shapes)
    return Case("free_ends", swaths, expects, intended=intended_records(swaths, shapes, stages))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


CASES = (case_smoke, case_workload, case_rules, case_swaths, case_overflow, case_queue_overflow, case_fifo, case_graph,
         case_bound, case_free_ends)


def match_expects(case, result):
    """Every record must match exactly one intended violation and each of those exactly one record.
    Swaths checked by class report every branch and are left out."""
    problems = []
    hits = Counter()
    every = {swath for swath, _ in case.exact}
    for record in result.records:
        if model.decode_record(record)["swath"] in every:
            continue
        owners = [i for i, expect in enumerate(case.expects) if expect.matches(record)]
        if len(owners) != 1:
            problems.append(f"record {record:016x} {model.decode_record(record)} matches {len(owners)} intended")
        hits.update(owners)
    for i, expect in enumerate(case.expects):
        if hits[i] != 1:
            problems.append(f"intended {expect} matched {hits[i]} records")
    return problems


def pair_run_problems(case, result, stages):
    """A run beyond the bound of the interface is taken only where the
    update queues hold it, which the model shows."""
    if result.pair_run <= model.PAIR_RUN_BOUND:
        return []
    short = model.resources(case.swaths, stages).queue_short
    if short:
        line, pair, cls = short[0]
        return [f"pair run {result.pair_run} above {model.PAIR_RUN_BOUND}, queue short at line {line} pair {pair}"]
    return []


def bound_problems(case, result, stages):
    """The density bound of the interface, counted across swath boundaries."""
    problems = []
    if case.overflow:
        short = model.queue_shortages(case.swaths, stages).events or model.resources(case.swaths, stages).problems()
        if max(result.parts) <= LABELS and not short:
            problems.append(f"open parts {result.parts} not above {LABELS} labels, and no shortage found")
        return problems
    if case.beyond:
        if max(result.parts) <= model.PARTS_BOUND:
            problems.append(f"open parts {result.parts} not beyond {model.PARTS_BOUND}")
        return problems + pair_run_problems(case, result, stages) + model.resources(case.swaths, stages).problems()
    if max(result.parts) > model.PARTS_BOUND:
        problems.append(f"open parts {result.parts} above {model.PARTS_BOUND}")
    if result.density > DENSITY_HOLD:
        problems.append(f"density {result.density} above {DENSITY_HOLD}")
    problems += pair_run_problems(case, result, stages)
    if case.name == "workload":
        boundary = case.swaths[0].lines
        for label, line in (("inside", boundary // 2), ("across the boundary", boundary)):
            if min(result.parts_by_line[line]) < AT_BOUND:
                problems.append(f"open parts {result.parts_by_line[line]} {label} below {AT_BOUND}")
    return problems


def intended_result(case, result):
    """The model's result, with the case's intended records where it has them."""
    if case.intended is None:
        return result
    return replace(result, records=sorted(case.intended))


def case_problems(case, result, stages):
    result = intended_result(case, result)
    problems = bound_problems(case, result, stages)
    for swath, cls in case.exact:
        branches = [b for b in result.branches if b.swath == swath and b.cls == cls]
        records = [r for r in result.records if model.decode_record(r)["swath"] == swath
                   and model.decode_record(r)["class"] == cls]
        if len(records) != len(branches) or not branches:
            problems.append(f"swath {swath} class {cls}: {len(records)} records for {len(branches)} branches")
        # Queue shortages are simulated branch by branch, label and table
        # shortages are not
        found = model.resources(case.swaths[:swath + 1], stages).problems()
        name = "conductor" if cls == model.CONDUCTOR else "space"
        queued = [problem for problem in found if " queue short " in problem]
        unmodelled = [problem for problem in found if " queue short " not in problem]
        problems += [f"swath {swath}: {problem}" for problem in unmodelled if problem.startswith(name)]
        if queued and unmodelled:
            problems.append(f"swath {swath}: queue shortages beside {unmodelled[0]}")
    if case.name == "graph":
        at_bound = model.resources(case.swaths, stages).at_bound
        if not any(cls == model.CONDUCTOR for _, _, cls in at_bound):
            problems.append("no conductor group with touching roots meets the queue bound")
    if case.every:
        if len(result.records) != result.branches_closed:
            problems.append(f"{len(result.records)} records for {result.branches_closed} branches")
        return problems
    problems += match_expects(case, result)
    if case.name == "rules":
        for cls in (model.CONDUCTOR, model.SPACE):
            for name, bit in RULE_NAMES.items():
                if not any(model.decode_record(r)["class"] == cls and r & bit for r in result.records):
                    problems.append(f"no {name} violation of class {cls}")
    if case.name == "free_ends" and stages == FREE_END_STAGES:
        for cls in (model.CONDUCTOR, model.SPACE):
            notes = [e.note for e in case.expects if e.cls == cls and e.note.startswith("neck")]
            if len(notes) != 3 * len(case.swaths):
                problems.append(f"class {cls}: {len(notes)} necks for {len(case.swaths)} swaths")
    if case.name == "fifo":
        closing = Counter(model.decode_record(r)["line"] for r in result.records)
        if max(closing.values(), default=0) <= 16:
            problems.append("no line closes more than 16 violations")
    return problems

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------


def write_words(path, words):
    digits = DIGITS[path.name]
    text = "\n".join(f"{word:0{digits}x}" for word in words)
    path.write_text(f"{HEADER}\n{text}\n")


def parts_term(swaths, stages):
    """Largest label need of each class (space, conductor) at a line where
    one of its parts starts, the parts term of the density bound."""
    used = model.resources(swaths, stages)
    need = np.where(used.takes > 0, used.label_need, 0)
    return [int(need[:, cls].max(initial=0)) for cls in (model.SPACE, model.CONDUCTOR)]


def meta_words(case, result, stages, beats):
    return [
        stages,
        len(case.swaths),
        beats,
        len(result.records),
        NOT_PREDICTED if case.overflow else result.branches_closed,
        1 if case.overflow else 0,
        1 if case.overflow else 0,
        result.density,
        sum(1 << (2 * swath + cls) for swath, cls in case.exact),
        1 if case.beyond else 0,
    ] + parts_term(case.swaths, stages) + [0] * 4


def write_case(case, result, stages, folder):
    folder.mkdir(parents=True, exist_ok=True)
    beats = model.encode_beats(case.swaths)
    write_words(folder / "meta.hex", meta_words(case, result, stages, len(beats)))
    write_words(folder / "lines.hex", [swath.lines for swath in case.swaths])
    write_words(folder / "limits.hex", [word for swath in case.swaths for word in swath.limits.words()])
    write_words(folder / "beats.hex", beats)
    write_words(folder / "expected.hex", case_records(result, case.swaths, stages, case.exact))
    return check_case(folder)


def summary_line(case, result, beats):
    tally = Counter()
    for record in result.records:
        fields = model.decode_record(record)
        prefix = "c" if fields["class"] else "s"
        for name in RULE_NAMES:
            if fields[f"{name}_rule"]:
                tally[f"{prefix}.{name}"] += 1
    rules = " ".join(f"{prefix}.{name}={tally[f'{prefix}.{name}']}"
                     for prefix in ("c", "s") for name in RULE_NAMES)
    lines = "+".join(str(swath.lines) for swath in case.swaths)
    return (f"{case.name:14s} swaths {len(case.swaths)}  lines {lines:9s} beats {beats:6d}  "
            f"records {len(result.records):3d} ({rules})  branches {result.branches_closed:4d}  "
            f"density {result.density}  parts {result.parts[model.CONDUCTOR]}+{result.parts[model.SPACE]}")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases for one K.")
    parser.add_argument("--k", type=int, default=10, help="number of thinning stages")
    parser.add_argument("--out", type=pathlib.Path, default=CASES_FOLDER, help="cases folder")
    parser.add_argument("--dry-run", action="store_true", help="check the cases, write nothing")
    args = parser.parse_args()

    failed = False
    for build in CASES:
        case = build(args.k)
        result = intended_result(case, model.run(case.swaths, args.k))
        problems = case_problems(case, result, args.k)
        misses = []
        beats = sum(swath.lines for swath in case.swaths) * model.BEATS_PER_LINE
        if not args.dry_run and not problems:
            folder = args.out / case.name
            problems, misses = listed_miss(folder, write_case(case, result, args.k, folder))
        print(summary_line(case, result, beats))
        for problem in problems:
            print(f"  error: {problem}")
        for miss in misses:
            print(f"  {miss}")
        failed |= bool(problems)

    if not args.dry_run and not failed:
        size = sum(path.stat().st_size for path in args.out.rglob("*.hex"))
        print(f"total size {size} bytes")
        if size > SIZE_LIMIT:
            print(f"  error: cases exceed {SIZE_LIMIT} bytes")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
