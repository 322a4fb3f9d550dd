import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
KIT = os.environ.get("KIT", "/opt/orfs/flow/platforms/asap7")
LEF = os.path.join(KIT, "lef", "asap7sc7p5t_28_R_1x_220121a.lef")

COMPONENTS = {
    "logic_a": ("NAND2x1_ASAP7_75t_R", 1000, 270),
    "logic_b": ("INVx1_ASAP7_75t_R", 20000, 270),
    "spare_00_tie": ("TIELOx1_ASAP7_75t_R", 5000, 1350),
    "spare_00_invx1_0": ("INVx1_ASAP7_75t_R", 5500, 1350),
    "spare_00_nand2x1_1": ("NAND2x1_ASAP7_75t_R", 6000, 1350),
}

NETS = {
    "n1": [("logic_a", "Y"), ("logic_b", "A")],
    "spare_00_tie_lo": [("spare_00_tie", "L"), ("spare_00_invx1_0", "A"), ("spare_00_nand2x1_1", "A"),
                        ("spare_00_nand2x1_1", "B")],
}


def write_def(path, components, nets):
    lines = ["VERSION 5.8 ;", "DESIGN fixture ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 30000 3000 ) ;",
             "COMPONENTS %d ;" % len(components)]
    for name, (master, x, y) in components.items():
        lines.append("    - %s %s + PLACED ( %d %d ) N ;" % (name, master, x, y))
    lines += ["END COMPONENTS", "NETS %d ;" % len(nets)]
    for name, members in nets.items():
        lines.append("    - %s %s + USE SIGNAL ;" % (name, " ".join("( %s %s )" % member for member in members)))
    lines += ["END NETS", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(path, reach=30.0, masters=("NAND2x1_ASAP7_75t_R", "INVx1_ASAP7_75t_R"), used=None):
    table = os.path.join(os.path.dirname(str(path)), "reach.json")
    with open(table, "w") as handle:
        json.dump({"levels": {"fixture": {"reach_um": {master: reach for master in masters}}}}, handle)
    command = [sys.executable, os.path.join(ROOT, "scripts", "spare_check.py"), "--def", str(path), "--lef", LEF,
               "--level", "fixture", "--reach", table, "--modules", "1", "--mix", "INVx1", "NAND2x1"]
    if used is not None:
        listing = os.path.join(os.path.dirname(str(path)), "used.csv")
        with open(listing, "w") as handle:
            handle.write("name,kind,master,level,module,x_um,y_um,drives\n")
            handle.writelines("%s,,,fixture,spare_00,0,0,x\n" % name for name in used)
        command += ["--used", listing]
    return subprocess.run(command, capture_output=True, text=True)


@pytest.fixture
def layout(tmp_path):
    return tmp_path / "fixture.def", dict(COMPONENTS), {name: list(members) for name, members in NETS.items()}


def test_good_layout_passes(layout):
    path, components, nets = layout
    write_def(path, components, nets)
    result = run(path)
    assert result.returncode == 0, result.stdout


def test_connected_output_fails(layout):
    path, components, nets = layout
    nets["n2"] = [("spare_00_invx1_0", "Y"), ("logic_b", "A")]
    nets["n1"] = [("logic_a", "Y")]
    write_def(path, components, nets)
    result = run(path)
    assert result.returncode == 1 and "drives net n2" in result.stdout


def test_open_input_fails(layout):
    path, components, nets = layout
    nets["spare_00_tie_lo"].remove(("spare_00_nand2x1_1", "B"))
    write_def(path, components, nets)
    result = run(path)
    assert result.returncode == 1 and "spare_00_nand2x1_1/B is not tied" in result.stdout


def test_input_driven_by_logic_fails(layout):
    path, components, nets = layout
    nets["spare_00_tie_lo"].remove(("spare_00_invx1_0", "A"))
    nets["n1"].append(("spare_00_invx1_0", "A"))
    write_def(path, components, nets)
    result = run(path)
    assert result.returncode == 1 and "spare_00_invx1_0/A is not tied" in result.stdout


def test_far_logic_fails(layout):
    path, components, nets = layout
    write_def(path, components, nets)
    result = run(path, reach=5.0)
    assert result.returncode == 1 and "beyond their reach" in result.stdout


def test_master_without_reach_cannot_run(layout):
    path, components, nets = layout
    write_def(path, components, nets)
    result = run(path, masters=("INVx1_ASAP7_75t_R",))
    assert result.returncode == 2 and "no reach for NAND2x1_ASAP7_75t_R" in result.stdout


def test_missing_kind_fails(layout):
    path, components, nets = layout
    del components["spare_00_nand2x1_1"]
    nets["spare_00_tie_lo"] = [member for member in nets["spare_00_tie_lo"] if member[0] != "spare_00_nand2x1_1"]
    write_def(path, components, nets)
    result = run(path)
    assert result.returncode == 1 and "NAND2x1: 0 spares, 1 planned" in result.stdout


def test_missing_file_cannot_run(tmp_path):
    result = run(tmp_path / "absent.def")
    assert result.returncode == 2 and "could not run" in result.stdout


def use_inverter(nets):
    nets["spare_00_tie_lo"].remove(("spare_00_invx1_0", "A"))
    nets["n1"].append(("spare_00_invx1_0", "A"))
    nets["n2"] = [("spare_00_invx1_0", "Y"), ("logic_b", "A")]
    nets["n1"].remove(("logic_b", "A"))


def test_used_spare_passes(layout):
    path, components, nets = layout
    use_inverter(nets)
    write_def(path, components, nets)
    result = run(path, used=["spare_00_invx1_0"])
    assert result.returncode == 0, result.stdout
    assert "FIGURE spares_fixture_used 1" in result.stdout


def test_used_spare_still_tied_fails(layout):
    path, components, nets = layout
    write_def(path, components, nets)
    result = run(path, used=["spare_00_invx1_0"])
    assert result.returncode == 1, result.stdout
    assert "still tied" in result.stdout


def test_used_spare_unknown_cannot_run(layout):
    path, components, nets = layout
    write_def(path, components, nets)
    result = run(path, used=["spare_09_invx1_0"])
    assert result.returncode == 2, result.stdout
