# ============================================================================
# test_cases.py : committed bench cases against their generator
# ============================================================================

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402


def test_cases_match_the_generator(tmp_path, monkeypatch):
    monkeypatch.setattr(gen_cases, "CASES", str(tmp_path))
    for case in gen_cases.all_cases():
        case.write_files()
    fresh = sorted(os.listdir(tmp_path))
    committed = sorted(name for name in os.listdir(os.path.join(ROOT, "tests", "cases"))
                       if name.endswith(".hex"))
    assert fresh == committed
    for name in fresh:
        with open(tmp_path / name) as handle:
            expected = handle.read()
        with open(os.path.join(ROOT, "tests", "cases", name)) as handle:
            assert handle.read() == expected, f"{name} differs: run model/gen_cases.py"

