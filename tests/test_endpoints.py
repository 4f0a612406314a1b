import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLOCK = "$glbnet$core_clk"


def design(tmp_path, nextpnr_path_ns):
    cells = {
        "launch": {"type": "TRELLIS_FF", "parameters": {}, "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
                   "connections": {"CLK": [2], "DI": [5], "Q": [3]}},
        "core.search.lanes[0].logic": {"type": "TRELLIS_COMB", "parameters": {"MODE": "LOGIC"},
                                       "port_directions": {"A": "input", "B": "input", "F": "output"},
                                       "connections": {"A": [3], "B": [6], "F": [4]}},
        "core.search.write.capture": {"type": "TRELLIS_FF", "parameters": {},
                                      "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
                                      "connections": {"CLK": [2], "DI": [4], "Q": [5]}},
        "slow": {"type": "TRELLIS_FF", "parameters": {}, "port_directions": {"CLK": "input", "Q": "output"},
                 "connections": {"CLK": [7], "Q": [6]}},
    }
    netnames = {CLOCK: {"bits": [2]}, "other_clk": {"bits": [7]}, "q": {"bits": [3]}, "f": {"bits": [4]},
                "back": {"bits": [5]}, "crossing": {"bits": [6]}}
    routed = {"modules": {"top": {"cells": cells, "netnames": netnames}}}
    arcs = [["q", "launch", "Q", "core.search.lanes[0].logic", "A", 6.0],
            ["f", "core.search.lanes[0].logic", "F", "core.search.write.capture", "DI", 5.0],
            ["back", "core.search.write.capture", "Q", "launch", "DI", 0.3],
            ["crossing", "slow", "Q", "core.search.lanes[0].logic", "B", 9.0]]
    report = {"fmax": {CLOCK: {"achieved": 1000.0 / nextpnr_path_ns, "constraint": 90.0}},
              "critical_paths": [{"from": f"posedge {CLOCK}", "to": f"posedge {CLOCK}",
                                  "path": [{"delay": nextpnr_path_ns}]}]}
    files = []
    for name, content in (("routed.json", routed), ("arcs.json", arcs), ("report.json", report)):
        (tmp_path / name).write_text(json.dumps(content))
        files.append(str(tmp_path / name))
    return files


def run(files):
    return subprocess.run([sys.executable, str(ROOT / "flow/endpoints.py"), *files, CLOCK],
                          capture_output=True, text=True)


def test_path_over_period_listed(tmp_path):
    # 0.395 clock to q, 6.0 net, 0.18 lut, 5.0 net; the other clock's input is left out
    result = run(design(tmp_path, 11.575))
    assert result.returncode == 0, result.stderr
    assert "worst arrival 11.57 ns" in result.stdout or "worst arrival 11.58 ns" in result.stdout
    assert "1 endpoints over 11.111 ns" in result.stdout
    assert "search.lanes[] -> search.write" not in result.stdout
    assert "top level -> search.write" in result.stdout


def test_disagreement_with_nextpnr_fails(tmp_path):
    result = run(design(tmp_path, 9.0))
    assert result.returncode != 0
    assert "differs from nextpnr" in result.stderr
