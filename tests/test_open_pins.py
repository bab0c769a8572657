import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "open_pins"


def abstract(tmp_path, text=None, shapes=None):
    lef = tmp_path / "bank.lef"
    lef.write_text(text or (CASES / "bank.lef").read_text())
    command = [sys.executable, str(ROOT / "flow" / "open_pins.py"), str(lef)]
    if shapes is not None:
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("ocu_index_bank")
        layer = layout.layer(50, 0)
        for box in shapes:
            top.shapes(layer).insert(db.DBox(*box))
        layout.write(str(tmp_path / "bank.gds"))
        command.append(str(tmp_path / "bank.gds"))
    result = subprocess.run(command, capture_output=True, text=True)
    return result, lef.read_text()


def pin_rects(text, net):
    body = re.search(rf"  PIN {re.escape(net)}\n(.*?)\n  END {re.escape(net)}\n", text, re.S).group(1)
    m5 = body.split("LAYER M5 ;")[1].split("LAYER")[0]
    return [tuple(float(value) for value in rect) for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", m5)]


def obstructed(text, x, y):
    obstructions = text.split("  OBS")[1]
    return any(x1 < x < x2 and y1 < y < y2 for x1, y1, x2, y2 in
               (tuple(float(value) for value in rect) for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", obstructions)))


def test_supply_straps_become_pins_under_the_ties(tmp_path):
    result, text = abstract(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "34 VDD pins, 35 VSS pins" in result.stdout

    # both orientations of a bank have VSS straps at 3.78 + 5.4 k, VDD ones only from 6.48 to 98.28
    vss = pin_rects(text, "VSS")
    assert [round((low + high) / 2, 2) for x, low, _, high in vss if x == 3.696] == \
        [round(3.78 + 5.4 * k, 2) for k in range(19)]

    # a strap that ends under a tie has no pin there
    assert min(low for x, low, _, _ in vss if x == 14.496) == 19.305
    vdd = pin_rects(text, "VDD")
    assert (3.504, 5.805, 3.624, 7.155) in vdd
    assert (3.504, 103.005, 3.624, 104.355) not in vdd
    assert min(low for x, low, _, _ in vdd if x == 14.304) == 16.605
    assert all(round(high - low, 3) == 1.35 for _, low, _, high in vdd + vss)
    assert "RECT  0 0.261 0.018 0.279 ;" in text


def test_notch_stops_short_of_own_wire(tmp_path):
    shapes = [
        (10.008, 0.0, 10.032, 0.084),
        (10.008, 0.181, 10.032, 1.0),
        (20.008, 0.0, 20.032, 2.0),
    ]
    result, text = abstract(tmp_path, shapes=shapes)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan_out[1] M5: notch 9.928 -1.000 10.112 0.136" in result.stdout
    assert "scan_out[0]" not in result.stdout
    assert "2 notches (1 clipped to the level's own shapes)" in result.stdout
    assert not obstructed(text, 10.02, 0.13) and obstructed(text, 10.02, 0.14)
    assert not obstructed(text, 20.02, 0.23) and obstructed(text, 20.02, 0.24)


def test_without_layout_notches_keep_their_depth(tmp_path):
    result, text = abstract(tmp_path)
    assert "2 notches (0 clipped" in result.stdout
    assert not obstructed(text, 10.02, 0.23) and obstructed(text, 10.02, 0.24)
    assert obstructed(text, 15.0, 0.1)


def test_partition_without_supply_straps_fails(tmp_path):
    text = (CASES / "bank.lef").read_text().replace("        RECT  3.696 -0.009 3.816 104.769 ;\n        RECT  14.496 14.064 14.616 104.769 ;\n", "")
    text = text.replace("      LAYER M5 ;\n    END\n  END VSS", "    END\n  END VSS")
    result, _ = abstract(tmp_path, text=text)
    assert result.returncode != 0
    assert "no M5 supply pins on VSS" in result.stdout + result.stderr


def test_neighbouring_notch_does_not_reopen_a_shallower_one(tmp_path):
    # a neighbour 0.096 um to the right: its full-depth notch overlaps scan_out[1]'s track
    neighbour = ("  PIN scan_out[2]\n    DIRECTION OUTPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M5 ;\n"
                 "        RECT  10.104 0 10.128 0.084 ;\n    END\n  END scan_out[2]\n")
    text = (CASES / "bank.lef").read_text().replace("  PIN scan_out[0]\n", neighbour + "  PIN scan_out[0]\n", 1)
    shapes = [
        (10.008, 0.0, 10.032, 0.084),
        (10.008, 0.181, 10.032, 1.0),
        (10.104, 0.0, 10.128, 0.084),
        (10.104, 0.084, 10.128, 2.0),
        (20.008, 0.0, 20.032, 2.0),
    ]
    result, text = abstract(tmp_path, text=text, shapes=shapes)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan_out[1] M5: notch 9.928 -1.000 10.112 0.136" in result.stdout
    # scan_out[1]'s track stays obstructed from 45 nm short of its own wire, while the neighbour's own track,
    # whose wire touches its pin, keeps the full depth
    assert not obstructed(text, 10.02, 0.13) and obstructed(text, 10.02, 0.14)
    assert obstructed(text, 10.03, 0.2)
    assert not obstructed(text, 10.116, 0.2) and obstructed(text, 10.116, 0.24)


def test_shape_beside_pins_stays_obstructed_in_their_notches(tmp_path):
    # a wire of the level between scan_out[1] and a neighbour 0.192 um to the right, touching neither pin, lies
    # in both notches; the top's router landed a via on such a wire once, which shorted two partition pins
    neighbour = ("  PIN scan_out[2]\n    DIRECTION OUTPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M5 ;\n"
                 "        RECT  10.200 0 10.224 0.084 ;\n    END\n  END scan_out[2]\n")
    text = (CASES / "bank.lef").read_text().replace("  PIN scan_out[0]\n", neighbour + "  PIN scan_out[0]\n", 1)
    shapes = [
        (10.008, 0.0, 10.032, 0.084),
        (10.008, 0.084, 10.032, 1.0),
        (10.200, 0.0, 10.224, 0.084),
        (10.200, 0.084, 10.224, 1.0),
        (10.096, 0.084, 10.120, 1.0),
        (20.008, 0.0, 20.032, 2.0),
    ]
    result, text = abstract(tmp_path, text=text, shapes=shapes)
    assert result.returncode == 0, result.stdout + result.stderr
    assert obstructed(text, 10.108, 0.1) and obstructed(text, 10.110, 0.2)
    # both pins keep their own tracks open, and the gaps beside the wire stay open
    assert not obstructed(text, 10.02, 0.2) and not obstructed(text, 10.212, 0.2)
    assert not obstructed(text, 10.07, 0.2) and not obstructed(text, 10.15, 0.2)
