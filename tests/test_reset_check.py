import json
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
MUTANTS = ROOT / "build" / "reset" / "mutants"
SOURCES = json.loads((ROOT / "designs" / "jersey_ocu.json").read_text())["files"]
NETLISTS = [ROOT / "build" / level / "3_place.v" for level in ("ocu_index_bank", "ocu_hazard", "jersey_ocu")]


def reset_check(target, work, sources=None):
    command = ["make", "-s", "--no-print-directory", target, f"RESET_WORK={work}", "RESET_STAGE=3_place"]
    if sources is not None:
        command.append(f"RESET_RTL={' '.join(str(path) for path in sources)}")
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def unreset(name, register):
    # the register's line is dropped from the first reset branch of the file
    folder = MUTANTS / f"{Path(name).stem}_{register}"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    text = (ROOT / name).read_text()
    reset_branch = re.search(r"if \(!\w*reset_n\) begin\n(.*?)\n\s*end else begin", text, re.S)
    line = re.search(rf"^\s*{register} <= [^;]*;\n", reset_branch.group(1) + "\n", re.M).group(0)
    start = reset_branch.start(1) + reset_branch.group(1).index(line.rstrip("\n"))
    mutated = folder / Path(name).name
    mutated.write_text(text[:start] + text[start + len(line):])
    assert mutated.read_text() != text
    return [mutated if source == name else ROOT / source for source in SOURCES], folder


def test_sources_pass(tmp_path):
    result = reset_check("reset-check-rtl", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert re.search(r"rtl: cmd_ready rose \d+ clk cycles after rst_n rose", result.stdout)
    assert "PASS reset rtl" in result.stdout


@pytest.mark.parametrize("name, register, symptom", [
    ("rtl/ocu_decision_output.sv", "east_valid", "dec_valid x"),
    ("rtl/ocu_command_input.sv", "ready_q", "cmd_ready x"),
    ("rtl/ocu_completion_input.sv", "ready_q", "cpl_ready x"),
    ("rtl/ocu_register_port.sv", "ack_q", "reg_ack x"),
])
def test_unreset_control_register_fails(name, register, symptom):
    sources, folder = unreset(name, register)
    result = reset_check("reset-check-rtl", folder / "work", sources)
    assert result.returncode != 0
    assert re.search(rf"rtl: MISS at [\d.]+ ns: .*{symptom}", result.stdout), result.stdout
    assert "FAIL reset rtl" in result.stdout


@pytest.mark.full_layout
def test_placed_netlists_pass(tmp_path):
    missing = [str(path) for path in NETLISTS if not path.exists()]
    assert not missing, f"place every level first: {missing}"
    result = reset_check("reset-check-gates", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS reset 3_place" in result.stdout
