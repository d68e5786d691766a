# ----------------------------------------------------------------------------
# test_density_bound.py : the density bound holds where the model holds
# ----------------------------------------------------------------------------

import numpy as np
import pytest

import aralia_model as model
import bound_term_cases
import check_cases
import density_bound
from dense_run_cases import zigzag
from generate_cases import REPORT_ALL, Artwork

STAGES  = 10
CASES   = sorted(p for p in check_cases.CASES_FOLDER.iterdir() if p.is_dir())
STREAMS = 240

# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------


def stripes(rng, art):
    pitch = int(rng.integers(2, 11))
    left = int(rng.integers(0, 200))
    count = int(rng.integers(4, min(24 * pitch, (1000 - left) // pitch)))
    top = int(rng.integers(0, 6))
    for stroke in range(count):
        bottom = int(rng.integers(top + 1, art.lines + 1)) if rng.random() < 0.3 else art.lines
        art.vertical(left + pitch * stroke, int(rng.integers(1, max(2, pitch - 1))), top, bottom)


def pair_runs(rng, art):
    left = 2 * int(rng.integers(10, 60))
    column = left
    for _ in range(int(rng.integers(1, 5))):
        for _ in range(int(rng.integers(4, 19)) + 1):
            if column < 1020:
                art.vertical(column, 1, int(rng.integers(0, 3)), int(rng.integers(8, art.lines + 1)))
            column += 2
        column += 2 * int(rng.integers(4, 24))


def zigzags(rng, art):
    height = int(rng.integers(1, 5))
    peaks = int(rng.integers(2, 900 // (2 * height) if height > 1 else 120))
    zigzag(art, min(peaks, 450 // height), height, int(rng.integers(2 * height + 1, 60)),
           int(rng.integers(0, art.lines - height - 1)))


def combs(rng, art):
    pitch = int(rng.integers(3, 14))
    count = int(rng.integers(5, min(120, 900 // pitch)))
    left = int(rng.integers(10, 60))
    stop = int(rng.integers(4, art.lines - 2))
    for stroke in range(count):
        art.vertical(left + pitch * stroke, 1, 0, stop)
    bar = int(rng.integers(stop - 2, stop + 2))
    art.horizontal(min(bar, art.lines - 1), 1, left - 5, left + pitch * count)


def noise(rng, art):
    top = int(rng.integers(0, art.lines - 4))
    left = int(rng.integers(0, 900))
    width = int(rng.integers(10, 60))
    block = rng.random((int(rng.integers(3, art.lines - top + 1)), width)) < rng.uniform(0.2, 0.6)
    art.conductor[top:top + block.shape[0], left:left + width] |= block


SHAPES = (stripes, pair_runs, zigzags, combs, noise)


def stream(seed):
    """One or two swaths of 16 lines, each holding one to three shapes."""
    rng = np.random.default_rng(seed)
    swaths = []
    for _ in range(1 if rng.random() < 0.7 else 2):
        art = Artwork(16)
        for _ in range(int(rng.integers(1, 4))):
            SHAPES[int(rng.integers(len(SHAPES)))](rng, art)
        if rng.random() < 0.3:
            art.conductor = ~art.conductor
        swaths.append(art.swath(REPORT_ALL))
    return swaths

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


def cross_check(swaths):
    """The queue bound never below the simulated entries, the simulation
    equal to the model's, and a stream inside the bound free of every
    shortage that the model finds."""
    found = density_bound.check_bound(swaths, STAGES)
    simulated = density_bound.simulate_queues(found.work)
    assert (found.queue.entries >= simulated).all()
    if found.inside:
        problems = [text for text in found.used.problems() if "queue short" not in text]
        assert problems == []
        assert model.queue_shortages(swaths, STAGES, flush_idle=model.FLUSH_IDLE).events == []

    # Followed by more swaths, without the flush's idle cycles
    joined = density_bound.check_bound(swaths, STAGES, flush_idle=0)
    simulated = density_bound.simulate_queues(joined.work)
    assert (joined.queue.entries >= simulated).all()
    if joined.inside:
        assert joined.used.problems() == []
        assert model.queue_shortages(swaths, STAGES).events == []
        lines = joined.work.cycles // model.PAIRS
        peak = simulated[1:].reshape(lines, model.PAIRS, 2).max(axis=1)
        assert np.array_equal(peak, joined.used.queue_peak[:lines])
    assert found.inside or not joined.inside
    return found


@pytest.mark.parametrize("folder", CASES, ids=[p.name for p in CASES])
def test_case_inside_the_bound_is_held(folder):
    cross_check(density_bound.read_case(folder)[0])


def test_random_and_structured_streams_inside_the_bound_are_held():
    inside = 0
    for seed in range(STREAMS):
        inside += cross_check(stream(seed)).inside
    assert 40 <= inside <= STREAMS - 40


@pytest.mark.parametrize("run, margin", [(13, 2), (16, 0), (17, 0), (18, -1)])
def test_pair_runs_meet_the_run_table(run, margin):
    art = bound_term_cases.pair_runs((run,), 1)
    found = cross_check([art.swath(REPORT_ALL)])
    assert found.terms["work"] == margin


def test_queue_bound_covers_random_pushes():
    # Pushes drawn freely, merges included, in place of those of an image
    rng = np.random.default_rng(5)
    for _ in range(300):
        cycles = int(rng.integers(20, 300))
        rates = rng.uniform(0, 0.8, size=4)
        rows = (rng.random((cycles, 2)) < rates[:2]).astype(np.int64)
        folds = (rng.random((cycles, 2)) < rates[2:] / 2).astype(np.int64)
        work = density_bound.Work(group=np.zeros((cycles, 2), dtype=bool),
                                  needed=np.zeros((cycles, 2), dtype=np.int64),
                                  open_row=np.zeros((cycles, 2), dtype=bool),
                                  entries=rows + folds, folds=folds, starts=[0])
        bound = density_bound.queue_bound(work)
        assert (bound.entries >= density_bound.simulate_queues(work)).all()


def test_queue_bound_is_exact_without_merges():
    rng = np.random.default_rng(6)
    for _ in range(300):
        cycles = int(rng.integers(20, 300))
        rows = (rng.random((cycles, 2)) < rng.uniform(0, 0.8, size=2)).astype(np.int64)
        folds = np.zeros((cycles, 2), dtype=np.int64)
        work = density_bound.Work(group=np.zeros((cycles, 2), dtype=bool),
                                  needed=np.zeros((cycles, 2), dtype=np.int64),
                                  open_row=np.zeros((cycles, 2), dtype=bool),
                                  entries=rows, folds=folds, starts=[0])
        assert np.array_equal(density_bound.queue_bound(work).entries, density_bound.simulate_queues(work))


@pytest.mark.parametrize("name, draw, term, margin", bound_term_cases.CASES,
                         ids=[case[0] for case in bound_term_cases.CASES])
def test_term_cases_sit_at_and_beyond_their_term(name, draw, term, margin):
    swaths = [draw().swath(REPORT_ALL)]
    problems = bound_term_cases.case_check(swaths, STAGES, term, margin)[3]
    assert problems == []


def test_pitch_3_stretch_is_limited_by_an_even_start():
    found = density_bound.stroke_stretch(3, STAGES)
    assert (found["held"], found["span"], found["binding"]) == (35, 103, "work")
    assert (found["parity"], found["other_held"]) == ("even", 36)


@pytest.mark.parametrize("pitch, held", [(2, 18), (4, 126), (5, 126), (6, 126), (7, 126), (8, 116), (9, 103)])
def test_stretch_is_the_same_from_either_parity(pitch, held):
    for left in density_bound.STARTS.values():
        assert density_bound.check_bound(density_bound.stroke_swaths(pitch, held, left), STAGES, 0).inside
        if left + pitch * held < model.COLUMNS:
            beyond = density_bound.check_bound(density_bound.stroke_swaths(pitch, held + 1, left), STAGES, 0)
            assert not beyond.inside
