import os
import re
import subprocess
import sys

import klayout.db as db
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "gds_layers.py")

WELL = (1, 0)
M1 = (19, 0)
M2 = (20, 0)
PLACES = {"u0": (0, 0), "u1": (2000, 0), "u2": (4000, 0), "u3": (0, 3000)}
WIRES = [(0, 1000, 6000, 1100), (500, 2500, 5500, 2600)]


def write_block(path, places=PLACES, wires=WIRES, top="block"):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("cell")
    block = layout.create_cell(top)
    well = layout.layer(*WELL)
    m1 = layout.layer(*M1)
    m2 = layout.layer(*M2)
    cell.shapes(well).insert(db.Box(0, 0, 1000, 1500))
    cell.shapes(m1).insert(db.Box(100, 200, 900, 300))
    cell.shapes(m1).insert(db.Text("A", db.Trans(500, 250)))

    # named like the instances of a routed DEF
    for name, (x, y) in places.items():
        instance = block.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, y)))
        instance.set_property(1, name)

    for wire in wires:
        block.shapes(m2).insert(db.Box(*wire))
    layout.write(str(path))
    return path


def run(old, new, *options):
    command = [sys.executable, SCRIPT, str(old), str(new), "--top", "block", *options]
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


def differing(result):
    line = next(line for line in result.stdout.splitlines() if line.startswith("layers differ"))
    return {tuple(map(int, pair)) for pair in re.findall(r"(\d+)/(\d+)", line)}


@pytest.fixture
def old(tmp_path):
    return write_block(tmp_path / "old.gds")


def test_identical_files_match(old, tmp_path):
    new = write_block(tmp_path / "new.gds")
    result = run(old, new)
    assert result.returncode == 0, result.stdout + result.stderr
    assert differing(result) == set()
    assert "layers differ (0): none" in result.stdout


def test_added_wire_changes_only_that_metal(old, tmp_path):
    new = write_block(tmp_path / "new.gds", wires=WIRES + [(0, 4000, 3000, 4100)])
    result = run(old, new, "--jobs", "1")
    assert result.returncode == 0, result.stdout + result.stderr
    assert differing(result) == {M2}
    assert re.search(r"^20/0\s+M2\s+2\s+3\s+0\.3\s", result.stdout, re.M), result.stdout
    assert run(old, new, "--expect-only", "M*", "V*").returncode == 0


def test_moved_instance_changes_base_layer(old, tmp_path):
    places = dict(PLACES, u2=(4000, 6000))
    new = write_block(tmp_path / "new.gds", places=places)
    result = run(old, new)
    assert result.returncode == 0, result.stdout + result.stderr
    assert differing(result) == {WELL, M1}
    assert re.search(r"^\s+moved\s+u2\s+cell\s+r0 \*1 4,0 -> r0 \*1 4,6$", result.stdout, re.M), result.stdout
    assert re.search(r"^19/0\s.*texts differ \(1 old only, 1 new only\)", result.stdout, re.M), result.stdout

    # a metal-only expectation must fail on the moved cell
    result = run(old, new, "--expect-only", "M*", "V*")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL" in result.stdout and "1/0 well" in result.stdout.splitlines()[-1]
    assert run(old, new, "--expect-only", "1/0", "M1").returncode == 0


def test_missing_file_cannot_run(old, tmp_path):
    result = run(old, tmp_path / "absent.gds")
    assert result.returncode == 2
    assert "no such file" in result.stderr and "layers differ" not in result.stdout


def test_missing_top_cell_cannot_run(old, tmp_path):
    new = write_block(tmp_path / "new.gds", top="other")
    result = run(old, new)
    assert result.returncode == 2
    assert "has no cell block" in result.stderr and "layers differ" not in result.stdout


def test_unreadable_file_cannot_run(old, tmp_path):
    new = tmp_path / "new.gds"
    new.write_bytes(b"not a stream file\n")
    result = run(old, new, "--expect-only", "M*")
    assert result.returncode == 2
    assert "cannot read" in result.stderr


def test_empty_block_cannot_run(tmp_path):
    old = write_block(tmp_path / "old.gds", places={}, wires=[])
    new = write_block(tmp_path / "new.gds", places={}, wires=[])
    result = run(old, new)
    assert result.returncode == 2
    assert "holds no shapes" in result.stderr or "any layer" in result.stderr


def test_unknown_layer_name_cannot_run(old, tmp_path):
    new = write_block(tmp_path / "new.gds")
    result = run(old, new, "--expect-only", "M10")
    assert result.returncode == 2
    assert "matches no layer name" in result.stderr
