import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "build" / "sim" / "cases" / "obj" / "jersey_ocu_cases_tb"
ECO_BENCH = ROOT / "build" / "eco" / "sim" / "cases" / "obj" / "jersey_ocu_cases_tb"

pytestmark = pytest.mark.bench_cases


@pytest.fixture
def bench():
    assert BENCH.exists(), f"build the cases testbench first (make sim-cases-build): {BENCH}"
    return BENCH


@pytest.fixture
def eco_bench():
    assert ECO_BENCH.exists(), f"build the cases testbench first (make sim-cases-build): {ECO_BENCH}"
    return ECO_BENCH


def run_case(bench, name, *plusargs):
    return subprocess.run([str(bench), f"+case={name}", *plusargs], cwd=ROOT, capture_output=True, text=True,
                          timeout=120)


def test_case_passes(bench):
    result = run_case(bench, "age_order")
    assert "BENCH PASS" in result.stdout and "BENCH FAIL" not in result.stdout, result.stdout[-2000:]


@pytest.mark.parametrize("name, message", [
    ("age_order", "age_order youngest covering write: first decision forward from piece"),
    ("folded_replay", "not released within 2000 cycles: piece 5 read"),
    ("two_granule_removes_clear", "two_granule_removes_clear write in the first granule after the retires: "
                                  "first decision issue, expected hold"),
    ("every_set", "every_set read: first decision forward from piece 1337, expected issue, for piece 1349 read"),
    ("previous_merged_row", "tests/cases/release2/previous_merged_row.txt: first decision forward from piece 0, "
                            "expected issue, for piece 2"),
    ("other_set_remove_between", "tests/cases/release2/other_set_remove_between.txt: first decision hold, "
                                 "expected issue, for piece 11"),
    ("other_set_replay_between", "tests/cases/release2/other_set_replay_between.txt: first decision forward from "
                                 "piece 14, expected issue, for piece 15"),
    ("latency_after_waits", "latency_after_waits: command at edge 0 misses the condition (decision of a command to "
                            "its banks), expected to meet it"),
    ("zero_fill_removed_write_between_trims", "tests/cases/release2/zero_fill_removed_write_between_trims.txt: "
                                              "first decision hold, expected issue, for piece 5"),
    ("idle_with_decision_waiting", "idle_with_decision_waiting: write retire after 0 cycles: STATUS read 0 reads "
                                   "00000001 while the retire decision of piece 0"),
])
def test_wrong_expectation_fails(bench, name, message):
    result = run_case(bench, name, f"+wrong_expectation={name}")
    assert "BENCH PASS" not in result.stdout
    assert f"BENCH FAIL case={name}" in result.stdout and message in result.stdout, result.stdout[-2000:]


def test_zero_fill_revision_fills_under_the_younger_trim(eco_bench):
    name = "zero_fill_removed_write_between_trims"
    result = run_case(eco_bench, name, "+revision=zero_fill")
    assert "BENCH PASS" in result.stdout, result.stdout[-2000:]
    assert f"{name}: piece 5 read lba 644 count 4, first zero-fill\n" in result.stdout

    result = run_case(eco_bench, name, "+revision=zero_fill", f"+wrong_expectation={name}")
    assert "BENCH PASS" not in result.stdout
    assert (f"BENCH FAIL case={name}" in result.stdout and
            "first decision zero-fill, expected issue, for piece 5" in result.stdout), result.stdout[-2000:]


def test_wrong_expectation_fails_make(bench):
    result = subprocess.run(["make", "-s", "--no-print-directory", "sim-case", "CASE=age_order",
                             "PLUSARGS=+wrong_expectation=age_order"], cwd=ROOT, capture_output=True, text=True,
                            timeout=300)
    assert result.returncode != 0
    assert result.stdout.startswith("FAIL case=age_order"), result.stdout


def test_flipped_trace_fails_the_reference_model(bench):
    result = subprocess.run(["make", "-s", "--no-print-directory", "sim-case", "CASE=folded_replay",
                             "PLUSARGS=+wrong_expectation=trace"], cwd=ROOT, capture_output=True, text=True,
                            timeout=300)
    assert result.returncode != 0
    assert "trace:" in result.stdout and "verdict forward is not legal" in result.stdout, result.stdout


def figure(output, name):
    for line in output.splitlines():
        if line.startswith(f"FIGURE {name} "):
            return [int(value) for value in line.split()[2:]]
    raise AssertionError(f"no FIGURE {name} in the output")


def test_every_set_meets_the_latency_condition(bench):
    result = run_case(bench, "every_set")
    assert "BENCH PASS" in result.stdout, result.stdout[-2000:]
    met, decided = figure(result.stdout, "bound_latency_commands")
    assert met == decided > 0
    assert figure(result.stdout, "bound_latency_max")[0] <= 14


def test_tightened_latency_bound_fails(bench):
    result = run_case(bench, "latency", "+seed=1", "+wrong_expectation=latency_bound")
    assert "BENCH PASS" not in result.stdout
    assert "BENCH FAIL case=latency" in result.stdout, result.stdout[-2000:]
    assert "that meet the condition at the ports decided after more than 13 edges" in result.stdout
