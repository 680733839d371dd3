"""The table step of flow/chip/final_timing.tcl on hand-written figure files: it writes the
table from six complete files and stops on a missing file, a missing figure, an unknown
figure or a value that is not a number. A table left half written by a stop is removed by
make (.DELETE_ON_ERROR in flow/synth.mk)."""

import os
import pathlib
import shutil
import subprocess

import pytest

REPO = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = REPO / "flow/chip/final_timing.tcl"
KEYS = ("setup_wns_slow", "hold_wns_slow", "setup_wns_fast", "hold_wns_fast")


def write_figures(out_dir):
    reports = out_dir / "reports"
    reports.mkdir(parents=True, exist_ok=True)
    # Each file's figures differ, so that a swapped column, mode or figure shows in the table
    for base, liberty in ((0.1, "kit"), (0.2, "platform")):
        for offset, mode in ((0.00, "func"), (0.01, "shift"), (0.02, "bist")):
            lines = [f"{key} {base + offset + index / 1000:.4f}" for index, key in enumerate(KEYS)]
            (reports / f"final_timing_{liberty}_{mode}.txt").write_text("\n".join(lines) + "\n")
    return reports


def run_table(out_dir):
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on the PATH")
    env = {"PATH": os.environ["PATH"], "HOME": str(out_dir),
           "CHIP_OUT": str(out_dir), "CHIP_NETLIST": "unused.v", "CORR_LEF": "unused.lef",
           "PDK_ROOT": os.environ.get("PDK_ROOT", "/opt/pdk"),
           "FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
           "FINAL_TIMING_TABLE": "1"}
    return subprocess.run(["openroad", "-no_init", "-exit", str(SCRIPT)], env=env,
                          capture_output=True, text=True, timeout=120)


def test_table_from_complete_figures(tmp_path):
    reports = write_figures(tmp_path)
    result = run_table(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    table = (reports / "final_timing.rpt").read_text().splitlines()
    rows = [line.split() for line in table if line.split()[:1] in (["func"], ["shift"], ["bist"])]
    assert len(rows) == 12
    assert rows[0] == ["func", "slow", "setup", "0.1000", "0.2000"]
    assert rows[3] == ["func", "fast", "hold", "0.1030", "0.2030"]
    assert rows[5] == ["shift", "slow", "hold", "0.1110", "0.2110"]
    assert rows[10] == ["bist", "fast", "setup", "0.1220", "0.2220"]


@pytest.mark.parametrize("fault", ["missing_file", "missing_figure", "unknown_figure",
                                   "not_a_number", "infinite"])
def test_table_stops_on_a_bad_figure_file(tmp_path, fault):
    reports = write_figures(tmp_path)
    target = reports / "final_timing_platform_shift.txt"
    lines = target.read_text().splitlines()
    if fault == "missing_file":
        target.unlink()
    elif fault == "missing_figure":
        target.write_text("\n".join(lines[:3]) + "\n")
    elif fault == "unknown_figure":
        target.write_text("\n".join(lines + ["setup_wns_typ 0.5000"]) + "\n")
    elif fault == "not_a_number":
        target.write_text("\n".join(lines[:3] + ["hold_wns_fast n/a"]) + "\n")
    else:
        target.write_text("\n".join(lines[:3] + ["hold_wns_fast INF"]) + "\n")
    result = run_table(tmp_path)
    assert result.returncode != 0, f"{fault}: the table step passed"
    assert "final timing:" in result.stdout + result.stderr
