# Case file tests

from pathlib import Path

import pytest

from fhr_model.cases import main, run_case

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"
GOOD = sorted(p for p in CASES.glob("model_*.json") if p.name != "model_wrong_tkeep.json")


@pytest.mark.parametrize("path", GOOD, ids=lambda p: p.stem)
def test_case_matches_model(path):
    title, problems = run_case(path)
    print(f"{path.name}: {title}")
    assert problems == []


def test_wrong_expectation_is_reported(capsys):
    path = CASES / "model_wrong_tkeep.json"
    title, problems = run_case(path)
    print(f"{path.name}: {problems}")
    assert problems == [
        "lane 3 beat 1: expected tdata=0x000000eeddccbbaa tkeep=0x3f tlast=1 tdest=5, "
        "model gives tdata=0x000000eeddccbbaa tkeep=0x1f tlast=1 tdest=5"
    ]
    assert main([path]) == 1
    assert "FAIL (1 mismatches)" in capsys.readouterr().out
