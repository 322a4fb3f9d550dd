import pathlib
import subprocess
import sys

import pytest

HERE = pathlib.Path(__file__).resolve().parent
CHECK = HERE.parents[1] / "scripts" / "flat_check.py"


def run_check(reports):
    command = [sys.executable, str(CHECK)] + [f"{corner}={path}" for corner, path in reports.items()]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def released():
    return {corner: HERE / f"flat_{corner}.rpt" for corner in ("SS", "FF")}


def with_line(tmp_path, corner, prefix, line):
    """A copy of the released report with the line that starts with prefix replaced, or removed for None."""
    lines = (HERE / f"flat_{corner}.rpt").read_text().splitlines()
    index = next(number for number, text in enumerate(lines) if text.startswith(prefix))
    lines[index:index + 1] = [] if line is None else [line]
    path = tmp_path / f"flat_{corner}.rpt"
    path.write_text("\n".join(lines) + "\n")
    return {**released(), corner: path}


def test_released_reports_pass():
    code, out = run_check(released())
    assert code == 0, out
    for corner in ("SS", "FF"):
        for group in ("top_to_tile", "tile_to_top"):
            for check in ("setup", "hold"):
                assert f"FIGURE flat_{group}_{check}_ps_{corner} " in out


@pytest.mark.parametrize("corner, prefix, line", [
    ("SS", "top to tile:", "top to tile: setup slack -4.2 ps, hold slack 46.0 ps"),
    ("FF", "tile to top:", "tile to top: setup slack 300.5 ps, hold slack -1.5 ps"),
])
def test_negative_cross_slack_fails(tmp_path, corner, prefix, line):
    code, out = run_check(with_line(tmp_path, corner, prefix, line))
    assert code == 1, out
    assert f"{corner}: negative {prefix[:-1]} slack" in out


@pytest.mark.parametrize("corner, prefix, line", [
    ("FF", "tile to top:", None),
    ("SS", "top to tile:", "top to tile: setup slack none ps, hold slack 46.0 ps"),
    ("SS", "top to tile:", "top to tile: setup slack 146.3 ps"),
    ("FF", "top to tile:", "tile to top: setup slack 300.5 ps, hold slack 24.4 ps"),
])
def test_unreadable_cross_slack_cannot_run(tmp_path, corner, prefix, line):
    code, out = run_check(with_line(tmp_path, corner, prefix, line))
    assert code == 2, out
    assert "could not run" in out


def test_missing_report_cannot_run(tmp_path):
    code, out = run_check({**released(), "FF": tmp_path / "flat_FF.rpt"})
    assert code == 2, out
