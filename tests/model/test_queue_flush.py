# ----------------------------------------------------------------------------
# test_queue_flush.py : queue shortages of streams ended by flush lines
# ----------------------------------------------------------------------------

import aralia_model as model
import dense_run_cases
import generate_cases

STAGES = 10


def line_ends(margin, copies=1):
    return [dense_run_cases.line_ends_swath(margin).swath(generate_cases.REPORT_ALL) for _ in range(copies)]


# Branches named by (swath, line, column) of their last pixel, as the RTL
# loses them in the graph run, which ends each case in flush lines
def test_runs_at_the_line_ends_meet_no_shortage_before_a_flush():
    found = model.queue_shortages(line_ends(8), STAGES, flush_idle=model.FLUSH_IDLE)
    assert found.events == []
    assert found.concerned == set()


def test_runs_nearer_the_line_ends_move_one_pair_east_before_a_flush():
    found = model.queue_shortages(line_ends(4), STAGES, flush_idle=model.FLUSH_IDLE)
    assert found.concerned == {(0, 12, 23), (0, 12, 27), (0, 14, 29), (0, 13, 24), (0, 13, 30)}


def test_without_a_flush_the_shortages_are_unchanged():
    found = model.queue_shortages(line_ends(4), STAGES)
    assert found.concerned == {(0, 12, 21), (0, 12, 25), (0, 12, 27), (0, 13, 22), (0, 13, 28)}
    assert model.queue_shortages(line_ends(8), STAGES).concerned == {(0, 13, 34), (0, 14, 33)}


# Only the last swath meets the flush, so a swath followed by another with no
# gap keeps the shortages of a stream with no idle cycle
def test_only_the_last_swath_waits_for_the_flush():
    found = model.queue_shortages(line_ends(8, copies=2), STAGES, flush_idle=model.FLUSH_IDLE)
    assert found.concerned == {(0, 13, 34), (0, 14, 33)}


def test_flush_leaves_the_queue_overflow_case_unchanged():
    swaths = generate_cases.case_queue_overflow(STAGES).swaths
    plain = model.queue_shortages(swaths, STAGES)
    flushed = model.queue_shortages(swaths, STAGES, flush_idle=model.FLUSH_IDLE)
    assert flushed.concerned == plain.concerned
    assert len(flushed.concerned) == 26
