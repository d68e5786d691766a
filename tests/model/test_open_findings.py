# ----------------------------------------------------------------------------
# test_open_findings.py : open review findings R7 to R9, expected to fail
# ----------------------------------------------------------------------------

import numpy as np
import pytest

import aralia_model as model

STAGES = 10


def conductor_branches(conductor, limits=None):
    mask = np.zeros_like(conductor)
    result = model.run([model.Swath(conductor, mask, limits or model.Limits())], STAGES)
    return [b for b in result.branches if b.cls == model.CONDUCTOR], result.records


# ----------------------------------------------------------------------------
# R7: even-width diagonal staircase is never labelled
# ----------------------------------------------------------------------------
@pytest.mark.xfail(strict=True, reason="R7 open: a 45-degree trace of even run is all junctions")
def test_even_diagonal_trace_is_checked():
    conductor = np.zeros((32, model.COLUMNS), dtype=bool)
    for line in range(6, 26):
        start = 200 + (line - 6) - 2
        conductor[line, start:start + 4] = True
    branches, _ = conductor_branches(conductor)
    assert sum(b.length for b in branches) >= 15


# ----------------------------------------------------------------------------
# R8: free diagonal end reads width 2
# ----------------------------------------------------------------------------
@pytest.mark.xfail(strict=True, reason="R8 open: a free 45-degree end reads width 2")
def test_free_diagonal_end_keeps_its_width():
    conductor = np.zeros((32, model.COLUMNS), dtype=bool)
    for line in range(6, 26):
        conductor[line, 200 + (line - 6):200 + (line - 6) + 5] = True
    branches, _ = conductor_branches(conductor)
    assert min(b.width for b in branches) >= 3


# ----------------------------------------------------------------------------
# R9: a trace crossing the swath is break-checked
# ----------------------------------------------------------------------------
@pytest.mark.xfail(strict=True, reason="R9 open: a cut trace at the swath edge counts as free ends")
def test_trace_crossing_swath_is_not_a_break():
    conductor = np.zeros((24, model.COLUMNS), dtype=bool)
    conductor[:, 500:504] = True
    _, records = conductor_branches(conductor, model.Limits(cond_break=30))
    assert records == []
