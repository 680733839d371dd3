"""scripts/worst_paths.py on hand-written sign-off report folders: it picks the worst path of
each report, and stops on a missing report, a path it cannot read and a slack whose verdict
disagrees with its sign."""

import pathlib
import subprocess
import sys

import pytest

REPO = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = REPO / "scripts/worst_paths.py"


def path_text(start, end, slack):
    verdict = "VIOLATED" if slack < 0 else "MET"
    return (f"Startpoint: {start} (rising edge-triggered flip-flop clocked by clk_core)\n"
            f"Endpoint: {end} (rising edge-triggered flip-flop clocked by clk_core)\n"
            "Path Group: clk_core\n\n"
            "                                        1.0000   data required time\n"
            f"                                       {slack: .4f}   slack ({verdict})\n\n\n")


def write_level(out_dir, modes=("func", "shift")):
    for index, mode in enumerate(modes):
        for corner, name in (("slow_1p08V_125C", "setup.rpt"), ("fast_1p32V_m40C", "hold.rpt")):
            folder = out_dir / "timing" / mode / corner
            folder.mkdir(parents=True)
            # The worst path is the second, so that taking the first one shows
            paths = [path_text(f"{mode}_a", f"{mode}_b", 0.5 + index),
                     path_text(f"{mode}_worst", f"{name}_end", 0.1 + index),
                     path_text(f"{mode}_c", f"{mode}_d", 0.3 + index)]
            (folder / name).write_text("".join(paths))


def run(*out_dirs):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, out_dirs)], capture_output=True, text=True)


def test_worst_path_of_each_report(tmp_path):
    write_level(tmp_path / "mahlab_chip")
    result = run(tmp_path / "mahlab_chip")
    assert result.returncode == 0, result.stderr
    rows = [line.split("\t") for line in result.stdout.splitlines()]
    assert rows == [
        ["mahlab_chip", "func", "setup", "slow_1p08V_125C", "func_worst", "setup.rpt_end", "+0.1000"],
        ["mahlab_chip", "func", "hold", "fast_1p32V_m40C", "func_worst", "hold.rpt_end", "+0.1000"],
        ["mahlab_chip", "shift", "setup", "slow_1p08V_125C", "shift_worst", "setup.rpt_end", "+1.1000"],
        ["mahlab_chip", "shift", "hold", "fast_1p32V_m40C", "shift_worst", "hold.rpt_end", "+1.1000"],
    ]


def test_missing_report_fails(tmp_path):
    write_level(tmp_path / "level")
    (tmp_path / "level/timing/shift/fast_1p32V_m40C/hold.rpt").unlink()
    result = run(tmp_path / "level")
    assert result.returncode == 1
    assert "no " in result.stderr and "hold.rpt" in result.stderr


def test_no_timing_folder_fails(tmp_path):
    (tmp_path / "level").mkdir()
    result = run(tmp_path / "level")
    assert result.returncode == 1
    assert "no timing reports" in result.stderr


# A report spoiled in two ways: a path without its slack line, and a slack whose verdict
# disagrees with its sign
SPOILED = (
    (lambda text: text + "Startpoint: x\nEndpoint: y\nno slack line\n", "unread path"),
    (lambda text: text.replace("0.1000   slack (MET)", "0.1000   slack (VIOLATED)"), "read as VIOLATED"),
)


@pytest.mark.parametrize("spoil, message", SPOILED, ids=("unread_path", "verdict_against_sign"))
def test_spoiled_report_fails(tmp_path, spoil, message):
    write_level(tmp_path / "level")
    report = tmp_path / "level/timing/func/slow_1p08V_125C/setup.rpt"
    report.write_text(spoil(report.read_text()))
    result = run(tmp_path / "level")
    assert result.returncode == 1
    assert message in result.stderr
