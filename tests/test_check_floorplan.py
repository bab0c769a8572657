import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def run_check(case):
    folder = os.path.join(CASES, case)
    return subprocess.run(
        [sys.executable, os.path.join(ROOT, "flow", "check_floorplan.py"), "ocu_index_bank", folder,
         "--settings", os.path.join(folder, "settings")],
        capture_output=True, text=True)


def test_good_floorplan_passes():
    result = run_check("floorplan_good")
    assert result.returncode == 0, result.stdout
    assert "PASS, 0 misses" in result.stdout


@pytest.mark.parametrize("miss", [
    "starting utilization 0.6 is not 0.52",
    "fakeram_256x128 macros turned R0, planned MY",
    "cell f1 lies in the keep-out of macro u_macro",
    "pin scan_out[1] is not on the bottom edge",
    "chain 1 does not end at scan_out[1]",
])
def test_bad_floorplan_fails(miss):
    result = run_check("floorplan_bad")
    assert result.returncode == 1
    assert miss in result.stdout
