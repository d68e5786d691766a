# ----------------------------------------------------------------------------
# test_open_findings.py : reference model findings R7 to R10
# ----------------------------------------------------------------------------

import numpy as np
import pytest

import aralia_model as model

STAGES = 10


def conductor_branches(conductor, limits=None, mask=None):
    if mask is None:
        mask = np.zeros_like(conductor)
    result = model.run([model.Swath(conductor, mask, limits or model.Limits())], STAGES)
    return [b for b in result.branches if b.cls == model.CONDUCTOR], result.records


def diagonal(lines, top, bottom, left, run, slope=1):
    conductor = np.zeros((lines, model.COLUMNS), dtype=bool)
    for line in range(top, bottom):
        start = left + slope * (line - top)
        conductor[line, start:start + run] = True
    return conductor


# ----------------------------------------------------------------------------
# R7: even-width diagonal staircase is never labelled
# ----------------------------------------------------------------------------
def test_even_diagonal_trace_is_checked():
    conductor = np.zeros((32, model.COLUMNS), dtype=bool)
    for line in range(6, 26):
        start = 200 + (line - 6) - 2
        conductor[line, start:start + 4] = True
    branches, _ = conductor_branches(conductor)
    assert sum(b.length for b in branches) >= 15


@pytest.mark.parametrize("slope", (1, -1))
@pytest.mark.parametrize("run", (2, 4, 6, 8))
def test_even_diagonal_is_one_branch(run, slope):
    branches, _ = conductor_branches(diagonal(40, 4, 36, 500, run, slope))
    assert len(branches) == 1
    assert branches[0].endpoints == 2
    assert branches[0].length >= 30


# ----------------------------------------------------------------------------
# R8: free diagonal end reads width 2
# ----------------------------------------------------------------------------
def test_free_diagonal_end_keeps_its_width():
    conductor = np.zeros((32, model.COLUMNS), dtype=bool)
    for line in range(6, 26):
        conductor[line, 200 + (line - 6):200 + (line - 6) + 5] = True
    branches, _ = conductor_branches(conductor)
    assert min(b.width for b in branches) >= 3


@pytest.mark.parametrize("slope", (1, -1))
def test_free_diagonal_ends_read_the_body_width(slope):
    # Ends between pads set the body width; free ends must read the same
    for run in range(3, 12):
        free = diagonal(48, 6, 42, 400, run, slope)
        held = free.copy()
        held[0:6, 360:480] = True
        held[42:48, 320:520] = True
        mask = np.zeros_like(held)
        mask[0:6, :] = mask[42:48, :] = True
        (free_branch,) = conductor_branches(free)[0]
        body = min(b.width for b in conductor_branches(held, mask=mask)[0] if b.length > 20)
        assert free_branch.width == body, run


def space_branches(conductor):
    result = model.run([model.Swath(conductor, np.zeros_like(conductor), model.Limits())], STAGES)
    return [b for b in result.branches if b.cls == model.SPACE]


@pytest.mark.parametrize("slope", (1, -1))
def test_free_diagonal_slot_ends_read_the_body_width(slope):
    # A slot cut into a plane ends free; the same slot opening into wide
    # bare board at both ends sets the body width
    for run in range(3, 12):
        plane = np.zeros((48, model.COLUMNS), dtype=bool)
        plane[:, 300:560] = True
        free = plane & ~diagonal(48, 6, 42, 400, run, slope)
        held = free.copy()
        held[0:6, 360:480] = False
        held[42:48, 320:520] = False
        (free_branch,) = [b for b in space_branches(free) if not b.edge]
        body = min(b.width for b in space_branches(held) if b.length > 20 and not b.edge)
        assert (free_branch.width, free_branch.endpoints) == (body, 2), run


def neck_at_free_end(body, neck, lines, slope):
    # A trace of run `body` whose last `lines` lines narrow to run `neck`
    conductor = np.zeros((64, model.COLUMNS), dtype=bool)
    for line in range(4, 30 + lines):
        run = body if line < 30 else neck
        start = 400 + slope * (line - 4) + (0 if line < 30 else (body - neck) // 2)
        conductor[line, start:start + run] = True
    return conductor


# A rule for free ends must not hide these real defects, which the rule of
# section 4.2 reports (design review, section 11)
NECK_LINES = 8


@pytest.mark.parametrize("slope", (0, 1, -1))
def test_neck_at_a_free_end_is_reported(slope):
    # A neck of NECK_LINES lines at a free end reads its own width, so a
    # limit between the neck's width and the body's reports it
    for body, neck in ((6, 2), (9, 3), (11, 5), (11, 8)):
        neck_width = min(b.width for b in conductor_branches(neck_at_free_end(neck, neck, 30, slope))[0])
        body_width = min(b.width for b in conductor_branches(neck_at_free_end(body, body, 30, slope))[0])
        if neck_width >= body_width:
            continue
        limits = model.Limits(cond_width=body_width, cond_spur=0, cond_break=0)
        branches, records = conductor_branches(neck_at_free_end(body, neck, NECK_LINES, slope), limits)
        assert min(b.width for b in branches) == neck_width, (body, neck)
        assert len(records) == 1


def test_thick_l_fragment_reads_its_arm_width():
    conductor = np.zeros((32, model.COLUMNS), dtype=bool)
    conductor[12:14, 300:305] = True
    conductor[12:18, 300:302] = True
    branches, records = conductor_branches(conductor, model.Limits(cond_width=3, cond_spur=0, cond_break=0))
    assert [b.width for b in branches] == [2]
    assert len(records) == 1


def test_speck_reads_its_width():
    conductor = np.zeros((32, model.COLUMNS), dtype=bool)
    conductor[10:13, 100:103] = np.array([[0, 0, 1], [1, 0, 1], [1, 1, 1]], dtype=bool)
    branches, records = conductor_branches(conductor, model.Limits(cond_width=2, cond_spur=0, cond_break=0))
    assert [b.width for b in branches] == [1]
    assert len(records) == 1


def taper_from_pad(lines):
    # A trace 7 wide leaves a masked pad and tapers to 1 pixel over `lines` lines
    conductor = np.zeros((64, model.COLUMNS), dtype=bool)
    mask = np.zeros_like(conductor)
    conductor[0:14, 296:310] = mask[0:14, 296:310] = True
    conductor[8:30, 300:307] = True
    for line in range(lines):
        width = round(7 - 6 * (line + 1) / lines)
        start = 300 + (7 - width) // 2
        conductor[30 + line, start:start + width] = True
    return conductor, mask


@pytest.mark.xfail(strict=True, reason="listed miss: the end marks leave the last four skeleton pixels of a free "
                   "end out of the width, and this taper is below width 4 only in its last 5 lines (design "
                   "review, section 11)")
def test_taper_at_a_free_end_is_reported():
    conductor, mask = taper_from_pad(10)
    _, records = conductor_branches(conductor, model.Limits(cond_width=4, cond_spur=0, cond_break=0), mask)
    assert len(records) == 1


@pytest.mark.parametrize("lines", (14, 20))
def test_long_taper_at_a_free_end_is_reported(lines):
    # The same taper over 14 lines or more is below width 4 for 6 lines or more
    conductor, mask = taper_from_pad(lines)
    _, records = conductor_branches(conductor, model.Limits(cond_width=4, cond_spur=0, cond_break=0), mask)
    assert len(records) == 1


@pytest.mark.parametrize("masked", (True, False))
def test_stub_of_neck_length_reads_its_width(masked):
    # A stub leaving a pad for NECK_LINES lines reads its own width; a
    # shorter one may read the pad's fillet (section 4.2)
    for width in range(1, 7):
        conductor = np.zeros((48, model.COLUMNS), dtype=bool)
        mask = np.zeros_like(conductor)
        conductor[4:20, 380:420] = True
        mask[4:20, 380:420] = masked
        conductor[20:20 + NECK_LINES, 400 - width // 2:400 - width // 2 + width] = True
        branches, _ = conductor_branches(conductor, mask=mask)
        (stub,) = [b for b in branches if b.endpoints == 1 and b.line >= 20]
        assert stub.width == width


def test_marks_change_only_widths_of_branches_with_free_ends():
    # Against the same stages without marks, every branch keeps its place,
    # length and endpoints, and a branch without a free end keeps its width
    rng = np.random.default_rng(26)
    conductor = rng.random((40, model.COLUMNS)) < 0.45
    for _ in range(3):
        conductor = (conductor.astype(int) + np.roll(conductor, 1, 0) + np.roll(conductor, 1, 1)) >= 2
    mask = np.zeros_like(conductor)
    mask[:, 600:700] = True
    swath = model.Swath(conductor, mask)
    marked, _ = model.swath_branches(swath, STAGES)
    saved = model.END_STAGES
    try:
        model.END_STAGES = 0
        plain, _ = model.swath_branches(swath, STAGES)
    finally:
        model.END_STAGES = saved
    place = lambda b: (b.cls, b.line, b.column, b.length, b.endpoints, b.mask, b.edge)
    assert [place(b) for b in marked] == [place(b) for b in plain]
    assert all(a.width == b.width for a, b in zip(marked, plain) if a.endpoints == 0)
    assert any(a.width > b.width for a, b in zip(marked, plain))
    assert all(a.width >= b.width for a, b in zip(marked, plain))


def test_branch_marked_everywhere_reads_the_top_code_from_layer_four():
    # A speck 6 by 6 pixels leaves one marked skeleton pixel of layer 4 or
    # more, which reads width 15 and breaks no width limit; the L fragment
    # and the speck above read their marked layers
    conductor = np.zeros((32, model.COLUMNS), dtype=bool)
    conductor[10:16, 300:306] = True
    branches, records = conductor_branches(conductor, model.Limits(cond_width=15, cond_spur=0, cond_break=0))
    assert [b.width for b in branches] == [15]
    assert records == []


def wide_pieces():
    # A piece of broken trace 9 by 13, stubs of 3 and 4 off a trunk 9 wide,
    # and specks of 6 by 6 and 7 by 7 pixels
    pieces = []
    piece = np.zeros((64, model.COLUMNS), dtype=bool)
    piece[20:33, 300:309] = True
    pieces.append(piece)
    for stub in (3, 4):
        piece = np.zeros((64, model.COLUMNS), dtype=bool)
        piece[:, 300:309] = True
        piece[26:35, 309:309 + stub] = True
        pieces.append(piece)
    for size in (6, 7):
        piece = np.zeros((64, model.COLUMNS), dtype=bool)
        piece[20:20 + size, 300:300 + size] = True
        pieces.append(piece)
    return pieces


@pytest.mark.parametrize("stages", (10, 12))
def test_wide_piece_marked_everywhere_breaks_no_width_limit(stages):
    # Copper 6 pixels wide or more gives no width record up to a limit of 6
    for piece in wide_pieces():
        for limit in range(2, 7):
            result = model.run([model.Swath(piece, np.zeros_like(piece), model.Limits(cond_width=limit))], stages)
            assert result.records == [], limit


def late_end_shapes():
    # A blob with a cut corner and a nick, and a thin hook whose space reads
    # ends only while it is thinned
    blob = np.zeros((64, model.COLUMNS), dtype=bool)
    blob[20:32, 434:447] = True
    blob[20, 434:438] = False
    blob[27, 446] = blob[29, 446] = blob[30, 446] = False
    blob[28, 445:447] = False
    hook = np.zeros((64, model.COLUMNS), dtype=bool)
    hook[47, 405:415] = True
    hook[48, 405:411] = True
    hook[48, 414] = hook[49, 405] = hook[49, 414] = hook[50, 414] = hook[51, 414] = True
    return blob, hook


def test_ends_of_a_region_being_thinned_mark_nothing():
    # The blob's copper and the space around the hook give no width record,
    # and their branches without a free end read as without marks
    blob, hook = late_end_shapes()
    for shape, limits in ((blob, model.Limits(cond_width=6)), (hook, model.Limits(space_width=6))):
        swath = model.Swath(shape, np.zeros_like(shape), limits)
        assert model.run([swath], STAGES).records == []
        marked, _ = model.swath_branches(swath, STAGES)
        saved = model.END_STAGES
        try:
            model.END_STAGES = 0
            plain, _ = model.swath_branches(swath, STAGES)
        finally:
            model.END_STAGES = saved
        assert [b.width for b in marked if b.endpoints == 0] == [b.width for b in plain if b.endpoints == 0]


def test_end_of_a_bend_two_pixels_thick_marks_one_pixel_more():
    # The foot of an L two pixels thick: the mark takes the corner pixel and
    # the pixel after it in one step
    conductor = np.zeros((32, model.COLUMNS), dtype=bool)
    conductor[5:17, 300:302] = True
    conductor[15:17, 300:305] = True
    cls = conductor.astype(np.int8)
    alive, layer, end = model.thin(cls, STAGES, np.zeros_like(conductor), ends=True)
    labelled = model.classify(cls, alive, layer, STAGES, None, end).labelled
    assert (end & labelled).sum() == 9


@pytest.mark.xfail(strict=True, reason="listed miss: a 45-degree trace leaving through the side border reads "
                   "width 2 with and without marks (design review, section 11)")
def test_diagonal_leaving_through_the_side_border_reads_its_body():
    conductor = np.zeros((40, model.COLUMNS), dtype=bool)
    for line in range(31):
        start = 984 + line
        conductor[line, start:min(start + 10, model.COLUMNS)] = True
    body = diagonal(48, 6, 42, 400, 10)
    body[0:6, 360:480] = body[42:48, 320:520] = True
    mask = np.zeros_like(body)
    mask[0:6, :] = mask[42:48, :] = True
    body_width = min(b.width for b in conductor_branches(body, mask=mask)[0] if b.length > 20)
    assert min(b.width for b in conductor_branches(conductor)[0]) == body_width


# ----------------------------------------------------------------------------
# R9: a trace crossing the swath is break-checked
# ----------------------------------------------------------------------------
def test_trace_crossing_swath_is_not_a_break():
    conductor = np.zeros((24, model.COLUMNS), dtype=bool)
    conductor[:, 500:504] = True
    _, records = conductor_branches(conductor, model.Limits(cond_break=30))
    assert records == []


def test_strokes_cut_by_every_border_keep_their_width():
    conductor = np.zeros((24, model.COLUMNS), dtype=bool)
    conductor[:, 500:504] = True
    conductor[:, 600:602] = True
    for line in range(24):
        conductor[line, 700 + line:705 + line] = True
    conductor[10:14, 0:60] = True
    conductor[10:14, 960:1024] = True
    limits = model.Limits(cond_width=3, cond_spur=100, cond_break=100)
    branches, records = conductor_branches(conductor, limits)
    assert all(b.edge for b in branches)
    assert [(r["column"] // 100, r["width"], r["width_rule"], r["spur_rule"], r["break_rule"])
            for r in map(model.decode_record, records)] == [(6, 2, 1, 0, 0)]


@pytest.mark.parametrize("band", range(1, 14))
def test_band_against_the_border_is_no_space(band):
    conductor = np.zeros((32, model.COLUMNS), dtype=bool)
    conductor[band:band + 8, 100:300] = True
    conductor[10:20, band:band + 8] = True
    conductor[14:20, 1016 - band:1024 - band] = True
    # The band would break this limit if it were measured as a space
    limits = model.Limits(space_width=band + 1, space_spur=100, space_break=100)
    _, records = conductor_branches(conductor, limits)
    assert [r for r in map(model.decode_record, records) if r["class"] == model.SPACE] == []


# ----------------------------------------------------------------------------
# R10: a branch touching a pad was exempt from the spur and break rules
# ----------------------------------------------------------------------------
def test_stub_leaving_a_masked_pad_is_a_spur():
    conductor = np.zeros((40, model.COLUMNS), dtype=bool)
    mask = np.zeros_like(conductor)
    conductor[6:34, 100:136] = mask[6:34, 100:136] = True
    conductor[18:21, 136:142] = True
    conductor[6:34, 300:336] = mask[6:34, 300:336] = True
    conductor[18:22, 336:344] = True
    conductor[18:22, 348:356] = True
    limits = model.Limits(cond_width=2, cond_spur=12, cond_break=12)
    records = [model.decode_record(r) for r in conductor_branches(conductor, limits, mask)[1]]
    found = sorted((r["column"] // 10, r["spur_rule"], r["break_rule"], r["endpoints"]) for r in records)
    assert found == [(13, 1, 0, 1), (34, 1, 0, 1), (35, 0, 1, 2)]


def test_free_end_inside_a_pad_is_no_free_end():
    conductor = np.zeros((32, model.COLUMNS), dtype=bool)
    mask = np.zeros_like(conductor)
    conductor[14:17, 100:140] = True
    conductor[12:19, 140:150] = mask[12:19, 140:150] = True
    branches, records = conductor_branches(conductor, model.Limits(cond_spur=100, cond_break=100), mask)
    assert [b.endpoints for b in branches] == [1]
    assert [model.decode_record(r)["spur_rule"] for r in records] == [1]
