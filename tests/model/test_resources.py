# ----------------------------------------------------------------------------
# test_resources.py : label, merge-table and queue use of known shapes
# ----------------------------------------------------------------------------

import numpy as np
import pytest

import aralia_model as model
import generate_cases

STAGES = 10


def use_of(art):
    return model.resources([art.swath(generate_cases.REPORT_ALL)], STAGES)


def merge_lines(use, cls):
    return {int(line): int(use.merges[line, cls]) for line in np.flatnonzero(use.merges[:, cls])}

# ----------------------------------------------------------------------------
# Combs
# ----------------------------------------------------------------------------


def comb(stop, flip=False):
    # 60 strokes one pixel wide at a 12-pixel pitch and a bar on line 15
    art = generate_cases.Artwork(24)
    for stroke in range(60):
        art.vertical(20 + 12 * stroke, 1, 0, stop)
    art.horizontal(15, 1, 10, 20 + 12 * 59 + 11)
    if flip:
        art.conductor = art.conductor[::-1].copy()
    return art


def test_comb_joined_by_t_junctions_makes_no_merge():
    use = use_of(comb(15))
    assert merge_lines(use, model.CONDUCTOR) == {}
    assert merge_lines(use, model.SPACE) == {}


def test_comb_stopping_above_its_bar_merges_in_space():
    # The space skeletons between the strokes fork above each stroke's end
    # and close under it, 60 U shapes of space in one line
    use = use_of(comb(12))
    assert merge_lines(use, model.CONDUCTOR) == {}
    assert merge_lines(use, model.SPACE) == {13: 60}
    assert use.entries[:, model.SPACE].max() == 60
    assert use.parts[13, model.SPACE] == 120


def test_turned_over_comb_makes_no_merge():
    use = use_of(comb(12, flip=True))
    assert use.merges.sum() == 0


def test_u_comb_fills_the_table_in_both_classes():
    art = generate_cases.Artwork(16)
    generate_cases.u_comb(art, 1, 8, 2, 1006, 60, spirals=(39, 58))
    swath = art.swath(generate_cases.REPORT_ALL)
    inverted = art.swath(generate_cases.REPORT_ALL)
    inverted.conductor = ~inverted.conductor
    for image, cls in ((swath, model.CONDUCTOR), (inverted, model.SPACE)):
        use = model.resources([image], STAGES)
        assert merge_lines(use, cls) == {8: 60}
        assert use.parts[8, cls] == 120
        assert use.problems() == []

# ----------------------------------------------------------------------------
# Line ends
# ----------------------------------------------------------------------------


def pair_merges(art, pair):
    cls = art.conductor.astype(np.int8)
    alive, layer = model.thin(cls, STAGES)
    classified = model.classify(cls, alive, layer, STAGES)
    events = model.pair_events(classified.labelled, cls)
    return [(int(line), int(c)) for line, c in zip(*np.nonzero(events.merge[:, pair, :]))]


def test_u_shape_on_the_last_column_thins_away():
    art = generate_cases.Artwork(16)
    for line in range(1, 13, 4):
        art.vertical(1019, 1, line, line + 3)
        art.vertical(1023, 1, line, line + 3)
        art.horizontal(line + 2, 1, 1019, 1024)
    assert pair_merges(art, 511) == []


@pytest.mark.parametrize("invert", (False, True))
def test_hooks_merge_in_the_last_pair(invert):
    art = generate_cases.Artwork(16)
    generate_cases.hooks(art, (3, 8, 13))
    if invert:
        art.conductor = ~art.conductor
    cls = model.SPACE if invert else model.CONDUCTOR
    assert pair_merges(art, 511) == [(3, cls), (8, cls), (13, cls)]

# ----------------------------------------------------------------------------
# Labels and queues
# ----------------------------------------------------------------------------


def test_pair_join_counts_no_part_for_a_pixel_joined_by_its_pair():
    # A staircase going down to the west: pixel 182 touches the part only
    # through pixel 183 of its own pair
    labelled = np.zeros((16, model.COLUMNS), dtype=bool)
    labelled[6, 187:192] = True
    labelled[7, 184:187] = True
    labelled[8, 182:184] = True
    cls = np.zeros(labelled.shape, dtype=np.int8)
    events = model.pair_events(labelled, cls)
    pixels = model.open_parts(labelled, cls, model.SPACE)
    assert list(events.parts[6:11, model.SPACE]) == [1, 2, 2, 1, 0]
    assert list(pixels[6:11]) == [1, 2, 3, 2, 0]


def test_label_need_counts_closing_labels_and_the_ready_label():
    # 100 strokes end on line 5 and 100 others start on line 7, while the
    # first are still being freed
    art = generate_cases.Artwork(16)
    for stroke in range(100):
        art.vertical(4 + 10 * stroke, 1, 0, 6)
        art.vertical(8 + 10 * stroke, 1, 7, 16)
    use = use_of(art)
    assert use.parts[7, model.CONDUCTOR] == 100
    assert use.closing[7, model.CONDUCTOR] == 100
    assert use.label_need[7, model.CONDUCTOR] == 201
    assert use.problems()


@pytest.mark.parametrize("depth, pairs, short", ((8, 15, False), (8, 16, True), (10, 19, False), (10, 20, True)))
def test_update_queues_of_depth_d_take_2d_minus_3_pairs_of_two_classes(depth, pairs, short, monkeypatch):
    # The strokes next to the blocks are not skeleton pixels, so N drawn
    # pairs make a run of N - 2. The queues fill by one entry a cycle, two
    # pushes against one issue slot, and each class reserves one entry for
    # its open run.
    art = generate_cases.Artwork(16)
    generate_cases.stripes(art, 116, pairs, 0, 16)
    use = model.resources([art.swath(generate_cases.REPORT_ALL)], STAGES, queue_depth=depth)
    result = model.run([art.swath(generate_cases.REPORT_ALL)], STAGES)
    assert result.pair_run == pairs - 2
    assert bool(use.queue_short) == short
    monkeypatch.setattr(model, "QUEUE_DEPTH", depth)
    assert bool(model.queue_shortages([art.swath(generate_cases.REPORT_ALL)], STAGES).events) == short


@pytest.mark.parametrize("depth", (8, 10))
def test_queues_of_depth_d_hold_a_run_of_2d_minus_3(depth, monkeypatch):
    monkeypatch.setattr(model, "QUEUE_DEPTH", depth)
    for run in (2 * depth - 3, 2 * depth - 2):
        art = generate_cases.Artwork(16)
        generate_cases.stripes(art, 400, run + 2, 0, 16)
        swath = art.swath(generate_cases.REPORT_ALL)
        assert model.run([swath], STAGES).pair_run == run
        assert bool(model.resources([swath], STAGES, queue_depth=depth).queue_short) == (run > 2 * depth - 3)
        assert bool(model.queue_shortages([swath], STAGES).events) == (run > 2 * depth - 3)


def test_run_of_18_marks_the_two_branches_at_its_east_end():
    # Both classes are short at the end of the first line. The marker then
    # runs down the last space and conductor stripe, whose pixels below it
    # touch the marker and no label, and so take no queue room.
    art = generate_cases.Artwork(16)
    generate_cases.stripes(art, 400, 20, 0, 16)
    swath = art.swath(generate_cases.REPORT_ALL)
    found = model.queue_shortages([swath], STAGES)
    assert found.events == [(0, 0, 218, model.SPACE), (0, 0, 219, model.CONDUCTOR)]
    assert found.concerned == {(0, 15, 437), (0, 15, 438)}
    assert found.markers[0][:, 437].all() and found.markers[0][:, 438].all()
    assert found.markers[0].sum() == 32


def test_first_shortage_agrees_with_the_queue_count():
    # Up to the first marker both simulations see the same groups
    art = generate_cases.Artwork(16)
    for left, pairs in ((40, 18), (320, 24)):
        generate_cases.stripes(art, left, pairs + 2, 0, 16)
    swath = art.swath(generate_cases.REPORT_ALL)
    found = model.queue_shortages([swath], STAGES)
    line, pair, cls = model.resources([swath], STAGES).queue_short[0]
    assert found.events[0] == (0, line, pair, cls)


def test_shortage_below_labelled_strokes_flags_their_branches():
    # A run of 17 grows to 18 on line 8, where the first free stroke starts.
    # The short groups at the east end have labels above them, so the
    # branches are those of whole stripes and not of their lower parts.
    art = generate_cases.Artwork(16)
    generate_cases.stripes(art, 520, 20, 0, 16)
    art.bare(0, 8, 522, 523)
    swath = art.swath(generate_cases.REPORT_ALL)
    found = model.queue_shortages([swath], STAGES)
    assert found.events == [(0, 8, 278, model.SPACE), (0, 8, 279, model.CONDUCTOR)]
    assert found.concerned == {(0, 15, 557), (0, 15, 558)}
    assert not found.markers[0][:8].any()
    result = model.run([swath], STAGES)
    lengths = {(b.line, b.column): b.length for b in result.branches}
    assert lengths[(15, 557)] == lengths[(15, 558)] == 16


@pytest.mark.parametrize("depth, at_bound, short", ((9, [], True), (10, [(6, 66, model.CONDUCTOR)], False),
                                                   (11, [], False)))
def test_queue_corner_meets_the_bound_of_10_entries(depth, at_bound, short):
    # 16 strokes from column 100, and the corner at column 132 (pair 66) on
    # line 5, whose pair on line 6 has two touching roots above
    art = generate_cases.Artwork(16)
    generate_cases.queue_corner(art, 100)
    swath = art.swath(generate_cases.REPORT_ALL)
    use = model.resources([swath], STAGES, queue_depth=depth)
    assert use.at_bound == at_bound
    assert bool(use.queue_short) == short
    case = generate_cases.Case("corner", [swath], every=True)
    result = model.run([swath], STAGES)
    assert result.pair_run == model.PAIR_RUN_BOUND
    assert generate_cases.bound_problems(case, result, STAGES) == []


@pytest.mark.parametrize("pairs, safe", ((126, True), (127, False)))
def test_126_parts_are_safe_while_no_label_is_being_freed(pairs, safe):
    art = generate_cases.Artwork(16)
    generate_cases.strokes(art, 0, pairs)
    use = use_of(art)
    assert use.parts[0].tolist() == [pairs, pairs]
    assert use.label_need[0].tolist() == [pairs, pairs]
    assert (use.problems() == []) == safe


def test_a_label_being_freed_needs_one_more():
    # 126 strokes one pixel wide. The first ends on line 4, so its label is
    # freed on line 6, where a new stroke starts.
    art = generate_cases.Artwork(16)
    for stroke in range(126):
        art.vertical(4 + 8 * stroke, 1, 0, 5 if stroke == 0 else 16)
    art.vertical(8, 1, 6, 16)
    use = use_of(art)
    assert use.takes[6, model.CONDUCTOR] == 1
    assert use.closing[6, model.CONDUCTOR] == 1
    assert use.label_need[6, model.CONDUCTOR] == 128
    assert any(problem.startswith("conductor label need 128") for problem in use.problems())
