# ============================================================================
# test_scan_enable.py : the scan-enable proof passes and fails as it should
# ============================================================================

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "signoff_checks", "scan_enable.py")
CASES = os.path.join(ROOT, "tests", "cases")


def run(netlist):
    return subprocess.run([sys.executable, SCRIPT, "--netlist", os.path.join(CASES, netlist)],
                          capture_output=True, text=True)


def test_good_netlist_passes():
    result = run("scan_enable_good.v")
    assert result.returncode == 0, result.stdout
    assert "all 2 scan flip-flops" in result.stdout


def test_bad_netlist_fails_on_each_fault():
    result = run("scan_enable_bad.v")
    assert result.returncode == 1, result.stdout
    assert "flop_1: SE takes scan_en inverted" in result.stdout
    assert "flop_2: SE comes from d, not from scan_en" in result.stdout
    assert "flop_0" not in result.stdout


def test_missing_netlist_is_an_error():
    result = run("no_such_netlist.v")
    assert result.returncode == 2, result.stdout
