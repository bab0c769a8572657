import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "scan_chains"
BANK = ROOT / "build" / "ocu_index_bank" / "3_place.v"

sys.path.insert(0, str(ROOT / "scripts"))
from netlist import Module, read_modules  # noqa: E402
from scan_check import trace  # noqa: E402


def scan_check(level, netlist, work, partitions=(), records=None, record_name=None):
    command = ["make", "-s", "--no-print-directory", "scan-check", f"LEVEL={level}", f"SCAN_NETLIST={netlist}",
               f"SCAN_PARTITIONS={' '.join(str(path) for path in partitions)}", f"SCAN_WORK={work}"]
    if records:
        command += [f"SCAN_RECORDS={records}", f"SCAN_RECORD_NAME={record_name}"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def small_check(tmp_path, top=None, block=None):
    top_path = tmp_path / "scan_top.v"
    block_path = tmp_path / "scan_block.v"
    top_path.write_text(top or (CASES / "scan_top.v").read_text())
    block_path.write_text(block or (CASES / "scan_block.v").read_text())
    return scan_check("scan_top", top_path, tmp_path / "work", [block_path], CASES, "insertion.txt")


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
