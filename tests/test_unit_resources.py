import os
import subprocess
import sys

from conftest import CASES

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "flow", "unit_resources.py")
CASE = os.path.join(CASES, "resources")


def run(tmp_path, log):
    rst = tmp_path / "resources.rst"
    text = tmp_path / "resources.txt"
    result = subprocess.run([sys.executable, SCRIPT, os.path.join(CASE, "routed.json"), "--log", os.path.join(CASE, log),
                             "--rst", str(rst), "--text", str(text)], capture_output=True, text=True)
    return result, rst, text


def row(output, unit):
    for line in output.splitlines():
        if line.startswith(unit + "  "):
            return line[len(unit):].split()
    raise AssertionError(f"no row for {unit} in\n{output}")


def test_counts_by_unit(tmp_path):
    result, rst, text = run(tmp_path, "nextpnr.log")
    assert result.returncode == 0, result.stdout + result.stderr
    # LUT4, carry, LUT RAM, FF, EBR
    expected = {
        "lanes": ["1", "0", "0", "1", "0"],
        "store": ["0", "0", "0", "0", "1"],
        "parser and row FIFO": ["0", "0", "0", "1", "0"],
        "link receiver": ["1", "0", "0", "0", "0"],
        "control": ["4", "4", "0", "0", "0"],
        "link transmitter": ["6", "0", "6", "0", "0"],
        "clocks, admission and top level": ["1", "0", "0", "1", "0"],
        "total": ["13", "4", "6", "3", "1"],
    }
    for unit, counts in expected.items():
        assert row(result.stdout, unit)[:5] == counts, unit
    assert "PASS unit resources" in result.stdout
    assert "Link receiver, deskew, framing, CRC" in rst.read_text()
    assert rst.read_text().startswith("=") and text.read_text().startswith("Unit")


def test_estimates_and_ceiling(tmp_path):
    result, _, _ = run(tmp_path, "nextpnr.log")
    assert row(result.stdout, "reorder buffer and packers")[5:7] == ["6,300", "8"]
    assert row(result.stdout, "top table")[5:7] == ["none", "none"]
    assert row(result.stdout, "total")[5:7] == ["53,300", "154"]
    # a tenth more, rounded down: 6 LUT4 give 6
    assert row(result.stdout, "link transmitter")[7] == "6"


def test_totals_against_log(tmp_path):
    result, rst, text = run(tmp_path, "nextpnr_one_more.log")
    assert result.returncode == 1
    assert "FAIL unit resources: TRELLIS_COMB 13 counted against 14" in result.stdout
    assert not rst.exists() and not text.exists()


def test_missing_log(tmp_path):
    result, _, _ = run(tmp_path, "absent.log")
    assert result.returncode == 1
    assert "FAIL unit resources" in result.stdout
