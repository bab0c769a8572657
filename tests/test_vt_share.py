import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "vt_share"


def vt_check(tmp_path, top=None, block=None, files=("vt_top.v", "vt_block.v"), limit=32):
    (tmp_path / "vt_top.v").write_text(top or (CASES / "vt_top.v").read_text())
    (tmp_path / "vt_block.v").write_text(block or (CASES / "vt_block.v").read_text())
    command = [sys.executable, str(ROOT / "scripts" / "vt_share.py"), "--top", "vt_top", "--limit", str(limit)]
    return subprocess.run(command + [str(tmp_path / name) for name in files], capture_output=True, text=True)


def test_counts_each_copy(tmp_path):
    result = vt_check(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "vt_top: 5 cells (SLVT 0, LVT 1, RVT 3, SRAM 1, macros 1), SLVT 0.0%" in result.stdout
    assert "vt_block: 4 cells (SLVT 1, LVT 1, RVT 2, SRAM 0), SLVT 25.0%" in result.stdout
    assert "vt_top flat: 17 cells (SLVT 3, LVT 4, RVT 9, SRAM 1, macros 1), SLVT 17.6%" in result.stdout
    assert "PASS vt" in result.stdout


def test_copies_carry_the_share_over(tmp_path):
    block = (CASES / "vt_block.v").read_text().replace(
        "DFFHQNx1_ASAP7_75t_R second", "DFFHQNx1_ASAP7_75t_SL second")
    result = vt_check(tmp_path, block=block)
    assert result.returncode == 1
    assert "vt_top: 5 cells (SLVT 0, LVT 1, RVT 3, SRAM 1, macros 1), SLVT 0.0%" in result.stdout
    assert "SLVT share 35.3% above 32%" in result.stdout
    assert "FAIL vt" in result.stdout


def test_missing_partition_fails(tmp_path):
    result = vt_check(tmp_path, files=("vt_top.v",))
    assert result.returncode == 1
    assert "vt_top: 3 instances of vt_block, which is no known flavour, macro or partition" in result.stdout


def test_unknown_cell_fails(tmp_path):
    block = (CASES / "vt_block.v").read_text().replace("INVx1_ASAP7_75t_SL", "INVx1_ASAP7_75t_XL")
    result = vt_check(tmp_path, block=block)
    assert result.returncode == 1
    assert "vt_block: 1 instances of INVx1_ASAP7_75t_XL" in result.stdout


def test_unreadable_netlist_fails(tmp_path):
    result = vt_check(tmp_path, files=("vt_top.v", "vt_block.v", "absent.v"))
    assert result.returncode == 1
    assert re.search(r"^cannot read .*absent\.v", result.stdout, re.M)


def test_truncated_netlist_fails(tmp_path):
    block = (CASES / "vt_block.v").read_text()
    result = vt_check(tmp_path, block=block[:len(block) // 2])
    assert result.returncode == 1
    assert "FAIL vt" in result.stdout
