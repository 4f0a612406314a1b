import os
import subprocess

from conftest import CASES

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# RESULTS_RUNNER names another copy of the runner, to show that this check catches a bad one
RUNNER = os.environ.get("RESULTS_RUNNER", os.path.join(ROOT, "flow", "results.sh"))
STEPS = os.path.join(CASES, "results", "steps.sh")


def run(results, steps=None):
    environment = dict(os.environ, STEP_TABLE=STEPS, RESULTS=str(results), SLOTS="8", POLL="0.2")
    environment.pop("STEPS", None)
    if steps:
        environment["STEPS"] = steps
    return subprocess.run(["sh", RUNNER], env=environment, capture_output=True, text=True, timeout=60)


def record(results, name):
    fields = {}
    figures = []
    for line in (results / f"{name}.txt").read_text().splitlines():
        if line.startswith("  "):
            figures.append(line[2:])
        elif ": " in line:
            key, value = line.split(": ", 1)
            fields.setdefault(key, value)
    fields["figures"] = figures
    return fields


def summary_rows(results):
    rows = {}
    for line in (results / "summary.md").read_text().splitlines():
        cells = [cell.strip() for cell in line.strip("|").split(" | ")]
        if line.startswith("| ") and len(cells) >= 6 and cells[0] not in ("Step", "---"):
            rows[cells[0]] = cells
    return rows


def test_results(tmp_path):
    results = tmp_path / "results"
    run_result = run(results)
    assert run_result.returncode != 0, run_result.stdout

    passes = record(results, "passes")
    assert passes["result"] == "PASS"
    assert passes["exit"] == "0"
    assert passes["figures"] == ["PASS passes: 3 of 3 | checked"]
    assert passes["log"].endswith("passes.log") and os.path.isfile(passes["log"])
    assert passes["wall"].endswith(" s")

    expected = {
        "fails": "exit status 1",
        "missing": "command not found, exit 127",
        "silent": "exit 0 but no line matching ^PASS silent",
        "slow": "timed out after 1s",
        "after-fails": "not run, since fails failed",
    }
    for name, reason in expected.items():
        fields = record(results, name)
        assert (fields["result"], fields["reason"]) == ("FAIL", reason), name

    rows = summary_rows(results)
    assert rows["passes"][1] == "PASS"
    for name in expected:
        assert rows[name][1].startswith("FAIL"), name
    assert "1 of 6 recorded steps passed" in (results / "summary.md").read_text()

    # one step again, the other records kept
    run_result = run(results, "passes")
    assert run_result.returncode == 0, run_result.stdout
    assert "start fails" not in run_result.stdout
    assert record(results, "fails")["result"] == "FAIL"
    assert summary_rows(results)["passes"][1] == "PASS"
