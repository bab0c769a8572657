import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def run_check(case, level="ocu_index_bank"):
    folder = os.path.join(CASES, case)
    placed = folder if level == "ocu_index_bank" else os.path.join(folder, level)
    return subprocess.run(
        [sys.executable, os.path.join(ROOT, "flow", "check_floorplan.py"), level, placed,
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


def test_good_top_passes():
    result = run_check("floorplan_top_good", "jersey_ocu")
    assert result.returncode == 0, result.stdout
    assert "PASS, 0 misses" in result.stdout


@pytest.mark.parametrize("miss", [
    "die 420.000 x 200.000 is not 2:1",
    "channel of 20.00 um between partitions",
    "pin dec_valid is not on the right edge",
    "ocu_index_bank partitions turned R0 R0 R0 MX, planned R0 R0 MX MX",
    "pin edge of u_bank2 (south) does not face the spine",
    "signal layers M2-M5 stop below M7",
    "no supply straps on M9",
    "chain 10 ends on u_registers.u_request_sync.stage",
])
def test_bad_top_fails(miss):
    result = run_check("floorplan_top_bad", "jersey_ocu")
    assert result.returncode == 1
    assert miss in result.stdout
