import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "scan_chains"
STAGE = os.environ.get("SCAN_STAGE", "3_place")
BANK = ROOT / "build" / "ocu_index_bank" / f"{STAGE}.v"

sys.path.insert(0, str(ROOT / "scripts"))
from netlist import Module, read_modules  # noqa: E402
from scan_check import trace  # noqa: E402


def scan_check(level, netlist, work, partitions=(), records=None, record_name=None, core_reset="rst_n", options=""):
    command = ["make", "-s", "--no-print-directory", "scan-check", f"LEVEL={level}", f"SCAN_NETLIST={netlist}",
               f"SCAN_PARTITIONS={' '.join(str(path) for path in partitions)}", f"SCAN_WORK={work}",
               f"SCAN_CORE_RESET={core_reset}", f"SCAN_OPTIONS={options}"]
    if records:
        command += [f"SCAN_RECORDS={records}", f"SCAN_RECORD_NAME={record_name}"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def small_check(tmp_path, top=None, block=None, core_reset=""):
    top_path = tmp_path / "scan_top.v"
    block_path = tmp_path / "scan_block.v"
    top_path.write_text(top or (CASES / "scan_top.v").read_text())
    block_path.write_text(block or (CASES / "scan_block.v").read_text())
    return scan_check("scan_top", top_path, tmp_path / "work", [block_path], CASES, "insertion.txt", core_reset)


def reconnect(text, instance, pin, net):
    start = text.index(f" {instance} ")
    end = text.index(";", start)
    block = re.sub(rf"\.{pin}\([^)]*\)", f".{pin}({net})", text[start:end], count=1)
    return text[:start] + block + text[end:]


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name}"


def pins_of(module, name):
    return next(instance.pins for instance in module.instances if instance.name == name)


def cut(text, module, flop):
    # the flop's SI takes its own functional input, as after a lost stitch
    return reconnect(text, escaped(flop), "SI", pins_of(module, flop)["D"][0])


def swap(text, module, first, second):
    # the stretch between the two flops closes into a loop off the chain
    first_net = pins_of(module, first)["SI"][0]
    second_net = pins_of(module, second)["SI"][0]
    text = reconnect(text, escaped(first), "SI", second_net)
    return reconnect(text, escaped(second), "SI", first_net)


def chain_flops(path, name, index):
    module = read_modules([path])[name]
    library = {}
    for instance in module.instances:
        cell = library.setdefault(instance.cell, Module(instance.cell))
        for pin in instance.pins:
            cell.directions[pin] = "output" if pin in ("QN", "Y", "GCLK") else "input"
    return module, trace(module, library, {})[index].flops


def test_small_chains_pass(tmp_path):
    result = small_check(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan_top: 3 chains, longest chain 0 with 3 flops" in result.stdout
    assert "PASS scan scan_top" in result.stdout


def test_small_reset_without_port_fails(tmp_path):
    result = small_check(tmp_path, core_reset="rst_n")
    assert result.returncode != 0
    assert "MISS scan_top has no input rst_n, so no reset can follow the shift" in result.stdout
    assert "FAIL scan scan_top" in result.stdout


def test_small_cut_fails(tmp_path):
    block = (CASES / "scan_block.v").read_text()
    module = read_modules([CASES / "scan_block.v"])["scan_block"]
    result = small_check(tmp_path, block=cut(block, module, "third$_DFF_P_"))
    assert result.returncode != 0
    assert "scan_block chain 0 meets AND2x2_ASAP7_75t_R and2" in result.stdout
    assert re.search(r"simulated chain 0: .*FAIL", result.stdout)
    assert re.search(r"simulated chain 1: .*PASS", result.stdout)
    assert "FAIL scan scan_top" in result.stdout


def test_small_swap_fails(tmp_path):
    block = (CASES / "scan_block.v").read_text()
    module = read_modules([CASES / "scan_block.v"])["scan_block"]
    result = small_check(tmp_path, block=swap(block, module, "second$_DFF_P_", "third$_DFF_P_"))
    assert result.returncode != 0
    assert "chain 0 of scan_block has 2 flops, the insertion run recorded 3" in result.stdout
    assert "1 scan flops on no chain" in result.stdout
    assert re.search(r"simulated chain 0: first bit out after 2 shifts, expected 3, .*FAIL", result.stdout)


def test_small_crossed_outputs_fail(tmp_path):
    top = (CASES / "scan_top.v").read_text()
    top = top.replace(".Y(scan_out[0])", ".Y(crossed)").replace(".Y(scan_out[1])", ".Y(scan_out[0])")
    top = top.replace(".Y(crossed)", ".Y(scan_out[1])")
    result = small_check(tmp_path, top=top)
    assert result.returncode != 0
    assert "chain 0 starts at scan_in[1]" in result.stdout
    assert re.search(r"simulated chain 0: .*FAIL", result.stdout)


@pytest.fixture
def placed_bank():
    assert BANK.exists(), f"place the index bank first: {BANK}"


bank_only = pytest.mark.usefixtures("placed_bank")


@bank_only
def test_bank_cut_fails(tmp_path):
    module, flops = chain_flops(BANK, "ocu_index_bank", 0)
    netlist = tmp_path / "3_place.v"
    netlist.write_text(cut(BANK.read_text(), module, flops[len(flops) // 2]))
    result = scan_check("ocu_index_bank", netlist, tmp_path / "work")
    assert result.returncode != 0
    # the trace either stops at the cut or, where the cut flop's data input comes from another chain flop,
    # runs round a shorter path; both show on chain 0
    traced = re.search(r"^chain 0: (\d+) flops traced, (\d+) recorded(.*)$", result.stdout, re.M)
    assert traced and (traced.group(1) != traced.group(2) or "BROKEN" in traced.group(3)), result.stdout
    assert re.search(r"simulated chain 0: .*FAIL", result.stdout)
    assert re.search(r"simulated chain 1: .*PASS", result.stdout)


@bank_only
def test_bank_swap_fails(tmp_path):
    module, flops = chain_flops(BANK, "ocu_index_bank", 1)
    netlist = tmp_path / "3_place.v"
    netlist.write_text(swap(BANK.read_text(), module, flops[100], flops[600]))
    result = scan_check("ocu_index_bank", netlist, tmp_path / "work")
    assert result.returncode != 0
    assert f"chain 1 of ocu_index_bank has {len(flops) - 500} flops" in result.stdout
    assert re.search(rf"simulated chain 1: first bit out after {len(flops) - 500} shifts, "
                     rf"expected {len(flops)}, .*FAIL", result.stdout)
    assert re.search(r"simulated chain 0: .*PASS", result.stdout)


@bank_only
def test_bank_reset_after_shift_passes(tmp_path):
    result = scan_check("ocu_index_bank", BANK, tmp_path / "work")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "ocu_index_bank: 2560 valid flops on the chains" in result.stdout
    assert re.search(r"simulated reset: rst_n low for 8 cycles, ready \d+ cycles", result.stdout)
    assert re.search(r"simulated unload chain 1: [1-9]\d* flops checked, 0 wrong", result.stdout)
    assert "PASS scan ocu_index_bank" in result.stdout


@bank_only
def test_bank_without_core_reset_fails(tmp_path):
    result = scan_check("ocu_index_bank", BANK, tmp_path / "work", options="--skip-core-reset")
    assert result.returncode != 0
    assert "simulated reset: rst_n held high, ready" in result.stdout
    assert re.search(r"^MISS 2560 valid flops not cleared by the reset, such as "
                     r"u_pipeline\.u_valid_array\.valid_q\[", result.stdout, re.M), result.stdout
    assert "FAIL scan ocu_index_bank" in result.stdout


def top_check(tmp_path, options=""):
    levels = ("ocu_index_bank", "ocu_hazard", "jersey_ocu")
    netlists = {level: ROOT / "build" / level / f"{STAGE}.v" for level in levels}
    missing = [str(path) for path in netlists.values() if not path.exists()]
    assert not missing, f"lay out every level to {STAGE} first: {missing}"
    return scan_check("jersey_ocu", netlists["jersey_ocu"], tmp_path / "work",
                      [netlists["ocu_index_bank"], netlists["ocu_hazard"]], options=options)


@pytest.mark.full_layout
def test_top_without_core_reset_fails(tmp_path):
    result = top_check(tmp_path, "--skip-core-reset")
    assert result.returncode != 0
    for bank in range(4):
        assert re.search(rf"^MISS 2560 valid flops of u_bank{bank} not cleared by the reset, such as "
                         rf"u_bank{bank}/u_pipeline\.u_valid_array\.valid_q\[", result.stdout, re.M), result.stdout
    assert "FAIL scan jersey_ocu" in result.stdout


@pytest.mark.full_layout
def test_top_revived_entries_fail(tmp_path):
    # a shift after the reset sets every valid flop again, so the set of block 0 is full of revived entries
    result = top_check(tmp_path, "--revive")
    assert result.returncode != 0
    assert re.search(r"simulated unload chain 0: \d+ flops checked, 0 wrong", result.stdout)
    assert "simulated reset then command: write of block 0 issued" in result.stdout
    assert re.search(r"^MISS (no decision \d+ cycles after|first decision of) the read of block 0", result.stdout, re.M)
    assert "FAIL scan jersey_ocu" in result.stdout
