import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "flat_small"

sys.path.insert(0, str(ROOT / "scripts"))
from netlist import read_modules  # noqa: E402

OUTPUTS = ("Y", "QN")


def write_spef(netlist, name, path, skip=()):
    # every net of the module as one node of 1 fF, each pin 10 ohm away from it
    module = read_modules([netlist])[name]
    pins = {}
    for port, direction in module.directions.items():
        pins.setdefault(port, []).append(f"*P {port} {'I' if direction == 'input' else 'O'}")
    for instance in module.instances:
        for pin, nets in instance.pins.items():
            for net in nets:
                pins.setdefault(net, []).append(f"*I {instance.name}:{pin} {'O' if pin in OUTPUTS else 'I'}")
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{name}"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
             '*VERSION ""', '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
             "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for net, connections in pins.items():
        if net in skip or len(connections) < 2:
            continue
        lines += [f"*D_NET {net} 0.001", "*CONN"] + connections + ["*CAP", f"1 {net}:0 0.001", "*RES"]
        for index, connection in enumerate(connections, 1):
            node = connection.split()[1]
            lines.append(f"{index} {node} {net}:0 10")
        lines += ["*END", ""]
    path.write_text("\n".join(lines))


def small_design(tmp_path, top=None, block=None, sdc=None, skip=()):
    top_path = tmp_path / "small_top.v"
    block_path = tmp_path / "small_block.v"
    top_path.write_text(top or (CASES / "small_top.v").read_text())
    block_path.write_text(block or (CASES / "small_block.v").read_text())
    (tmp_path / "small_top.func.sdc").write_text(sdc or (CASES / "small_top.func.sdc").read_text())
    write_spef(top_path, "small_top", tmp_path / "small_top.spef", skip)
    write_spef(block_path, "small_block", tmp_path / "small_block.spef", skip)
    return tmp_path


def run(target, folder, **extra):
    settings = {
        "FLAT_TOP": "small_top", "FLAT_LEVELS": "small_block small_top", "FLAT_MODES": "func",
        "FLAT_WORK": folder / "work", "FLAT_CONSTRAINTS": folder,
        "FLAT_NETLIST_small_top": folder / "small_top.v", "FLAT_NETLIST_small_block": folder / "small_block.v",
        "FLAT_SPEF_small_top": folder / "small_top.spef", "FLAT_SPEF_small_block": folder / "small_block.spef",
    }
    settings.update(extra)
    command = ["make", "-s", "--no-print-directory", target] + [f"{key}={value}" for key, value in settings.items()]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def buffer_chain(text, net, count, name):
    # the net's loads are moved behind a chain of buffers
    cells = []
    previous = net
    for index in range(count):
        output = f"{name}_{index}"
        cells.append(f" BUFx2_ASAP7_75t_R {name}_buffer_{index} (.A({previous}),\n    .Y({output}));")
        previous = output
    text = re.sub(rf"\(\.A\({net}\)", f"(.A({previous})", text, count=1)
    return text.replace("endmodule", "\n".join(cells) + "\nendmodule")


def test_small_flat_timing_passes(tmp_path):
    result = run("flat-timing", small_design(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert re.search(r"^flat func slow: setup WNS [\d.]+ .*clocks propagated: PASS", result.stdout, re.M)
    assert re.search(r"^flat func fast: .*PASS", result.stdout, re.M)
    assert re.search(r"^crossing u_block0 hold: [\d.]+ ps, input_flop/QN to u_block0/first/D", result.stdout, re.M)
    assert re.search(r"^crossing u_block1 setup: [\d.]+ ps, u_block0/second/QN to u_block1/first/D", result.stdout,
                     re.M)
    assert "Startpoint: u_block0/second" in (tmp_path / "work" / "timing_func_slow.rpt").read_text()


def test_short_period_fails_setup(tmp_path):
    sdc = (CASES / "small_top.func.sdc").read_text().replace("-period 1250", "-period 60")
    result = run("flat-timing", small_design(tmp_path, sdc=sdc))
    assert result.returncode != 0
    assert re.search(r"^flat func slow: setup WNS -[\d.]+ .*: FAIL", result.stdout, re.M)


def test_hold_miss_fails(tmp_path):
    sdc = (CASES / "small_top.func.sdc").read_text().replace("-hold 10", "-hold 300")
    result = run("flat-timing", small_design(tmp_path, sdc=sdc))
    assert result.returncode != 0
    assert re.search(r"^flat func fast: .*hold WNS -[\d.]+ .*: FAIL", result.stdout, re.M)


def test_missing_partition_netlist_fails(tmp_path):
    folder = small_design(tmp_path)
    result = run("flat-timing", folder, FLAT_LEVELS="small_top")
    assert result.returncode != 0
    assert "small_top does not link" in result.stdout
    assert "PASS" not in result.stdout


def test_missing_parasitics_fail(tmp_path):
    folder = small_design(tmp_path)
    result = run("flat-timing", folder, FLAT_SPEF_small_block=folder / "absent.spef")
    assert result.returncode != 0
    assert "PASS" not in result.stdout


def test_unannotated_net_fails(tmp_path):
    result = run("flat-timing", small_design(tmp_path, skip=("middle",)))
    assert result.returncode != 0
    assert re.search(r"^2 loaded drivers have no parasitics, first u_block\d/invert/Y", result.stdout, re.M)


def test_constraint_on_missing_port_fails(tmp_path):
    sdc = (CASES / "small_top.func.sdc").read_text().replace("[get_ports din]", "[get_ports data_in]")
    result = run("flat-timing", small_design(tmp_path, sdc=sdc))
    assert result.returncode != 0
    assert "match nothing" in result.stdout


def test_constraints_without_clock_fail(tmp_path):
    result = run("flat-timing", small_design(tmp_path, sdc="set_load 4 [all_outputs]\n"))
    assert result.returncode != 0
    assert "no constrained path" in result.stdout


def test_unconstrained_crossing_fails(tmp_path):
    sdc = (CASES / "small_top.func.sdc").read_text()
    sdc += "set_false_path -through [get_pins u_block1/*]\n"
    result = run("flat-timing", small_design(tmp_path, sdc=sdc))
    assert result.returncode != 0
    assert "crossing u_block1 setup: no constrained path" in result.stdout
    assert "crossing u_block0 hold: " in result.stdout


def test_small_clock_check_passes(tmp_path):
    result = run("clock-check", small_design(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert re.search(r"^all flops: 6, insertion mean [\d.]+ .*skew [\d.]+ ps", result.stdout, re.M)
    assert re.search(r"^u_block1: 2 flops", result.stdout, re.M)
    assert "clock slow: PASS" in result.stdout
    assert "clock fast: PASS" in result.stdout


def test_skewed_branch_fails(tmp_path):
    block = buffer_chain((CASES / "small_block.v").read_text(), "clk", 12, "late")
    result = run("clock-check", small_design(tmp_path, block=block))
    assert result.returncode != 0
    assert re.search(r"^skew [\d.]+ ps above 100", result.stdout, re.M)
    assert "clock slow: FAIL" in result.stdout


def test_long_tree_fails(tmp_path):
    top = buffer_chain((CASES / "small_top.v").read_text(), "clk", 50, "root")
    top = top.replace("small_block u_block0 (.clk(clk)", "small_block u_block0 (.clk(clk_top)")
    top = top.replace("small_block u_block1 (.clk(clk)", "small_block u_block1 (.clk(clk_top)")
    result = run("clock-check", small_design(tmp_path, top=top))
    assert result.returncode != 0
    assert re.search(r"^insertion [\d.]+ ps above 600", result.stdout, re.M)


def test_wide_clock_net_is_no_tree(tmp_path):
    flops = "\n".join(f" DFFHQNx1_ASAP7_75t_R spare_{index} (.CLK(clk_local),\n    .D(d),\n    .QN(spare_q_{index}));"
                      for index in range(70))
    block = (CASES / "small_block.v").read_text().replace("endmodule", flops + "\nendmodule")
    result = run("clock-check", small_design(tmp_path, block=block))
    assert result.returncode != 0
    assert re.search(r"^u_block0: widest clock net u_block0/clk_local, 72 clock pins \(no tree\)", result.stdout, re.M)
    assert "no clock tree" in result.stdout
    assert "all flops" not in result.stdout


@pytest.mark.full_layout
def test_placed_design_has_no_tree(tmp_path):
    result = subprocess.run(["make", "-s", "--no-print-directory", "clock-check", "FLAT_STAGE=3_place",
                             f"FLAT_WORK={tmp_path}"], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode != 0
    assert re.search(r"^jersey_ocu: widest clock net clk, \d+ clock pins \(no tree\)", result.stdout, re.M)
    assert "no clock tree" in result.stdout
