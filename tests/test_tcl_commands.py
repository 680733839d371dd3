"""Every command that the project's OpenROAD and OpenSTA scripts call by substitution,
[name ...], is a command of those tools or a procedure that a project script defines.

Most of these scripts run only on a routed layout, which no landing check builds: a
procedure renamed in one file and still called by its old name elsewhere stopped the power
windows only in a whole sign-off run. This test reads the scripts as text instead."""

import re
import shutil
import subprocess
from pathlib import Path

import pytest

PROJECT = Path(__file__).resolve().parent.parent

# Scripts that OpenROAD or OpenSTA run. flow/synth.tcl runs in Yosys and is left out.
SCRIPT_GLOBS = ("flow/*.tcl", "flow/chip/*.tcl", "flow/corr/*.tcl", "scripts/*.tcl", "tb/power/*.tcl")
LEFT_OUT = {"flow/synth.tcl"}

# A substitution: an opening bracket and a name that starts with a letter, followed by white
# space or the closing bracket. Bus bits ([4]) and character classes ([a-z]) do not match.
SUBSTITUTION = re.compile(r"(?<!\\)\[([A-Za-z_][\w:]*)(?=[\s\]])")
PROC = re.compile(r"^\s*proc\s+(\S+)", re.M)

DUMP = r"""
proc dump_namespace {ns} {
  set names [info commands ${ns}::*]
  foreach child [namespace children $ns] { lappend names {*}[dump_namespace $child] }
  return $names
}
puts "COMMANDS [join [concat [info commands] [dump_namespace ::]] { }]"
"""


def script_files():
    files = set()
    for pattern in SCRIPT_GLOBS:
        files.update(path for path in PROJECT.glob(pattern))
    return sorted(path for path in files if str(path.relative_to(PROJECT)) not in LEFT_OUT)


def tool_commands(tool, tmp_path):
    if shutil.which(tool) is None:
        pytest.fail(f"{tool} is not on PATH, so the scripts' commands cannot be checked")
    script = tmp_path / f"dump_{tool}.tcl"
    script.write_text(DUMP)
    result = subprocess.run([tool, "-no_init", "-exit", str(script)], capture_output=True, text=True, timeout=120)
    lines = [line for line in result.stdout.splitlines() if line.startswith("COMMANDS ")]
    if len(lines) != 1:
        pytest.fail(f"{tool} printed no command list: {result.stdout[-500:]} {result.stderr[-500:]}")
    names = set(lines[0].split()[1:])
    return names | {name.lstrip(":") for name in names}


def sourced_by_constraints():
    """Files that the SDCs source, such as the sign-off command's SDC helpers."""
    paths = []
    for sdc in sorted(PROJECT.glob("constraints/*.sdc")):
        for target in re.findall(r"^\s*source\s+(\S+)", sdc.read_text(), re.M):
            path = Path(target)
            if not path.is_file():
                pytest.fail(f"{sdc.name} sources {target}, which does not exist")
            paths.append(path)
    return paths


def project_procs(files):
    names = set()
    for path in list(files) + sourced_by_constraints():
        for name in PROC.findall(path.read_text()):
            names.add(name.lstrip(":"))
            names.add(name.split("::")[-1])
    return names


def unknown_calls(path, known):
    """(line number, name) of each substitution whose command is not known."""
    misses = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        code = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
        for name in SUBSTITUTION.findall(code):
            if name not in known and name.lstrip(":") not in known and name.split("::")[-1] not in known:
                misses.append((number, name))
    return misses


@pytest.fixture(scope="module")
def known(tmp_path_factory):
    tmp_path = tmp_path_factory.mktemp("commands")
    files = script_files()
    return tool_commands("openroad", tmp_path) | tool_commands("sta", tmp_path) | project_procs(files)


def test_scripts_call_known_commands(known):
    files = script_files()
    assert len(files) > 20, "the script folders hold fewer files than expected"
    misses = [f"{path.relative_to(PROJECT)}:{number}: {name}" for path in files
              for number, name in unknown_calls(path, known)]
    assert not misses, "calls to commands that neither tool nor any project script defines:\n" + "\n".join(misses)


def test_check_finds_an_old_name(known, tmp_path):
    # The call that stopped the power windows, before its procedure was renamed back
    spoiled = tmp_path / "window_power.tcl"
    text = (PROJECT / "tb/power/window_power.tcl").read_text()
    assert "[script_file POWER_ACTIVITY]" in text
    spoiled.write_text(text.replace("[script_file POWER_ACTIVITY]", "[flat_file POWER_ACTIVITY]"))
    assert unknown_calls(spoiled, known) == [(6, "flat_file")]
