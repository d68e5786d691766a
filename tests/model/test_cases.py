# ----------------------------------------------------------------------------
# test_cases.py : committed cases agree with the model
# ----------------------------------------------------------------------------

import pathlib
import shutil

import numpy as np
import pytest

import aralia_model as model
import check_cases
import generate_cases

CASES = sorted(p for p in check_cases.CASES_FOLDER.iterdir() if p.is_dir()) if check_cases.CASES_FOLDER.is_dir() else []
NAMES = ("smoke", "workload", "rules", "swaths", "overflow", "queue_overflow", "fifo", "graph", "bound", "free_ends") \
        + tuple(f"pair_run_{run}" for run in (13, 14, 15, 16)) \
        + tuple(f"dense_runs_{name}" for name in ("1", "1_2_4_8", "zigzag_8", "sawtooth_16", "zigzag_strokes",
                                                  "line_ends", "line_ends_4", "pitch_3_38", "pitch_3_60",
                                                  "zigzag_66", "sawtooth_66", "parts_at", "parts_beyond",
                                                  "work_at", "work_beyond", "merges_at", "merges_beyond")) \
        + tuple(f"search_{name}" for name in ("zigzag_7", "sawtooth_65", "merge_run_17", "line_ends_10", "fine_34",
                                              "mixed_4", "boundary_16", "boundary_2"))


def test_every_case_is_present():
    assert sorted(p.name for p in CASES) == sorted(NAMES)


# A listed miss holds the intended records, which the model does not give
AGREEING = [pytest.param(p, marks=pytest.mark.xfail(strict=True, reason=check_cases.LISTED_MISSES[p.name]))
            if p.name in check_cases.LISTED_MISSES else p for p in CASES]


@pytest.mark.parametrize("folder", AGREEING, ids=[p.name for p in CASES])
def test_case_agrees_with_model(folder):
    assert check_cases.check_case(folder) == []


def listed_copy(tmp_path, monkeypatch, drop_record):
    # A copy of the smoke case listed as a miss, with its first expected
    # record removed when drop_record is set
    folder = tmp_path / "listed"
    shutil.copytree(check_cases.CASES_FOLDER / "smoke", folder)
    if drop_record:
        lines = (folder / "expected.hex").read_text().splitlines()
        (folder / "expected.hex").write_text("\n".join(lines[:1] + lines[2:]) + "\n")
        meta = (folder / "meta.hex").read_text().splitlines()
        meta[4] = f"{len(lines) - 2:08x}"
        (folder / "meta.hex").write_text("\n".join(meta) + "\n")
    monkeypatch.setitem(check_cases.LISTED_MISSES, "listed", "a listed miss")
    return folder


def test_listed_miss_gives_only_the_model_difference(tmp_path, monkeypatch):
    folder = listed_copy(tmp_path, monkeypatch, True)
    problems, misses = check_cases.listed_miss(folder, check_cases.check_case(folder))
    assert problems == []
    assert len(misses) == 1


def test_listed_miss_that_agrees_fails(tmp_path, monkeypatch):
    folder = listed_copy(tmp_path, monkeypatch, False)
    problems, misses = check_cases.listed_miss(folder, check_cases.check_case(folder))
    assert problems and not misses


def corrupt_copy(tmp_path, edit):
    folder = tmp_path / "smoke"
    shutil.copytree(check_cases.CASES_FOLDER / "smoke", folder)
    edit(folder)
    return check_cases.check_case(folder)


def test_changed_record_fails(tmp_path):
    def edit(folder):
        path = folder / "expected.hex"
        lines = path.read_text().splitlines()
        lines[1] = f"{int(lines[1], 16) ^ 1 << 56:016x}"
        path.write_text("\n".join(lines) + "\n")
    assert corrupt_copy(tmp_path, edit)


def test_changed_pixel_fails(tmp_path):
    def edit(folder):
        path = folder / "beats.hex"
        lines = path.read_text().splitlines()
        lines[1 + 17 * 512 + 100] = "005"
        path.write_text("\n".join(lines) + "\n")
    assert corrupt_copy(tmp_path, edit)


def test_record_of_a_concerned_branch_without_its_mark_fails(tmp_path):
    folder = tmp_path / "queue_overflow"
    shutil.copytree(check_cases.CASES_FOLDER / "queue_overflow", folder)
    path = folder / "expected.hex"
    lines = path.read_text().splitlines()
    marked = [n for n, line in enumerate(lines[1:], start=1) if int(line, 16) & model.CONCERNED]
    assert marked
    lines[marked[0]] = f"{int(lines[marked[0]], 16) & ~model.CONCERNED:016x}"
    path.write_text("\n".join(lines[:1] + sorted(lines[1:])) + "\n")
    assert check_cases.check_case(folder)


def test_changed_parts_term_fails(tmp_path):
    def edit(folder):
        path = folder / "meta.hex"
        lines = path.read_text().splitlines()
        lines[12] = f"{int(lines[12], 16) - 1:08x}"
        path.write_text("\n".join(lines) + "\n")
    assert corrupt_copy(tmp_path, edit)


def test_missing_file_fails(tmp_path):
    assert corrupt_copy(tmp_path, lambda folder: (folder / "limits.hex").unlink())


def test_unparsed_word_fails(tmp_path):
    def edit(folder):
        path = folder / "meta.hex"
        lines = path.read_text().splitlines()
        first = next(n for n, line in enumerate(lines) if line and not line.startswith("//"))
        lines[first] = lines[first][:-1] + "g"
        path.write_text("\n".join(lines) + "\n")
    assert corrupt_copy(tmp_path, edit)


@pytest.mark.parametrize("stages", range(8, 13))
def test_generator_intended_violations(stages):
    for build in generate_cases.CASES:
        case = build(stages)
        assert generate_cases.case_problems(case, model.run(case.swaths, stages), stages) == [], case.name


def test_graph_case_without_its_queue_corner_fails(monkeypatch):
    monkeypatch.setattr(generate_cases, "queue_corner", lambda art, left: None)
    case = generate_cases.case_graph(10)
    problems = generate_cases.case_problems(case, model.run(case.swaths, 10), 10)
    assert "no conductor group with touching roots meets the queue bound" in problems


def test_dense_swaths_back_to_back_break_the_bound():
    # Full-height strokes at a pitch of 9 meet the bound in each swath alone,
    # but not across the boundary
    rng = np.random.default_rng(20)
    swaths = []
    for number in range(2):
        swath, _ = generate_cases.dense_swath(20, rng, 9, model.Limits(), 3, 3, 2, 1, number, middle=8)
        swaths.append(swath)
    case = generate_cases.Case("workload", swaths)
    for swath in swaths:
        assert generate_cases.bound_problems(case, model.run([swath], 10), 10) == []
    assert generate_cases.bound_problems(case, model.run(swaths, 10), 10)
