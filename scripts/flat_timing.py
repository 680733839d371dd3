#!/usr/bin/env python3
"""Flat timing of the chip in every mode at the slow and fast corners, one sta session each,
with sign-off's cell Liberty and capacitance scaling, and the boundary paths set beside the
chip timed on the partition's view."""

import math
import subprocess
import sys
import time
from pathlib import Path

from analysis_inputs import (chip_parasitics, development_reason, is_development, missing_inputs, parse_arguments,
                             sta_environment, write_report)

PROJECT = Path(__file__).resolve().parent.parent
MODES = ("func", "shift", "bist")
CORNERS = ("slow", "fast")

# Sign-off's capacitance units by corner, as flow/procs.tcl scales the finish stages' copies
SIGNOFF_UNITS = {"slow": 1.12, "fast": 0.88}

# Path classes of each session's summary, in the order of the tables
CLASSES = ("into_partition", "out_of_partition", "inside_partition", "inside_top")

# A boundary pin on which the chip, timed on the partition's view, reads more hold slack
# than the flat layout by more than 5 ps and 2% of the flat slack hides part of a hold
# miss from the chip's sign-off and hold repair. The share allows for the view's lumped
# clock pin load and its output slews, which move a weakly driven output with 1.55 ns of
# slack by 18 ps.
VIEW_HOLD_TOLERANCE = 0.005
VIEW_HOLD_SHARE = 0.02

# Boundary pins listed by direction in each mode at the fast corner
LISTED_PINS = 8


def view_allowance(flat_slack):
    return VIEW_HOLD_TOLERANCE + VIEW_HOLD_SHARE * max(flat_slack, 0.0)


def add_arguments(parser):
    parser.add_argument("--corr-views", type=Path, required=True,
                        help="folder of the partition's Liberty views, mahlab_corr_CORNER.lib")


def corner_copy(spef, corner):
    """The finish stage's copy of an extraction at sign-off's scaling for a corner."""
    path = Path(spef)
    return path.with_name(f"{path.stem}_{corner}{path.suffix}")


def read_summary(path):
    summary = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition("\t")
        summary[key] = value
    return summary


def read_boundary(path):
    """Worst slack through each boundary pin, by (pin, check): (direction, slack, startpoint, endpoint)."""
    boundary = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 6 or fields[2] not in ("setup", "hold"):
            raise ValueError(f"unparsed line in {path}: {line}")
        pin, direction, check, value, start, end = fields
        boundary[pin, check] = (direction, slack(value), start, end)
    return boundary


def slack(text):
    return float("nan") if text == "none" else float(text)


def run_session(args, mode, corner, partition):
    stem = args.out_dir / (f"{mode}_{corner}" if partition == "netlist" else f"view_{mode}_{corner}")
    env = sta_environment(args, SIGNOFF_MODE=mode, FLAT_CORNER=corner, FLAT_REPORT=f"{stem}.rpt",
                          FLAT_SUMMARY=f"{stem}.tsv", FLAT_BOUNDARY=f"{stem}_boundary.tsv",
                          FLAT_LIBERTY="platform", FLAT_PARASITICS="corner", FLAT_PARTITION=partition,
                          FLAT_CORR_VIEWS=str(args.corr_views))
    outputs = (Path(f"{stem}.tsv"), Path(f"{stem}_boundary.tsv"))
    for output in outputs:
        output.unlink(missing_ok=True)
    start = time.time()
    with open(f"{stem}.log", "w") as log:
        result = subprocess.run(["sta", "-no_init", "-exit", str(PROJECT / "scripts" / "flat_timing.tcl")],
                                cwd=PROJECT, env=env, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    if result.returncode != 0 or not all(output.exists() for output in outputs):
        return None, None, seconds
    return read_summary(outputs[0]), read_boundary(outputs[1]), seconds


def session_failure(args, mode, corner, partition):
    log = args.out_dir / (f"{mode}_{corner}.log" if partition == "netlist" else f"view_{mode}_{corner}.log")
    errors = [line for line in log.read_text().splitlines() if line.startswith("Error")]
    reason = errors[-1] if errors else "no error line"
    return f"{partition} session {mode} {corner} did not finish ({reason}), see {log}"


def input_lines(sessions):
    """What each corner's sessions read, from their own summaries."""
    lines = []
    for corner in CORNERS:
        summaries = [summary for (mode, each), (summary, _, _) in sessions.items() if each == corner and summary]
        if not summaries:
            continue
        summary = summaries[0]
        lines.append(f"{corner}: standard cells {summary['cells_liberty']} (revision {summary['cells_revision']})")
        for level in ("chip", "corr"):
            if f"{level}_spef_read" in summary:
                lines.append(f"{corner}: {level} parasitics {summary[level + '_spef_read']}"
                             f" (*C_UNIT {summary[level + '_spef_unit']} PF)")
    return lines


def boundary_gaps(flat, view):
    """(gap, pin, check, flat entry, view entry) for each boundary pin and check timed in both;
    the gap is the view's slack less the flat slack."""
    gaps = []
    for key, flat_entry in flat.items():
        view_entry = view.get(key)
        if view_entry is None or math.isnan(flat_entry[1]) or math.isnan(view_entry[1]):
            continue
        gaps.append((view_entry[1] - flat_entry[1], key[0], key[1], flat_entry, view_entry))
    return gaps


def main():
    args = parse_arguments(__doc__, add_arguments)
    development = is_development(args)
    expected = [corner_copy(args.corr_spef, corner) for corner in CORNERS]
    if not development:
        expected += [corner_copy(args.chip_spef, corner) for corner in CORNERS]
        expected += [args.corr_views / f"mahlab_corr_{corner}.lib" for corner in CORNERS]
    missing = missing_inputs(args, expected)
    if missing:
        verdict = f"flat timing: FAIL (missing input: {', '.join(missing)})"
        write_report(args, [verdict])
        print(verdict)
        return 1
    args.out_dir.mkdir(parents=True, exist_ok=True)

    sessions = {}
    views = {}
    problems = []
    for mode in MODES:
        for corner in CORNERS:
            summary, boundary, seconds = run_session(args, mode, corner, "netlist")
            sessions[mode, corner] = (summary, boundary, seconds)
            if summary is None:
                problems.append(session_failure(args, mode, corner, "netlist"))
                continue
            for key in ("setup_wns", "hold_wns"):
                if slack(summary[key]) < 0:
                    problems.append(f"{key} {summary[key]} ns in {mode} {corner}")
            if summary["parasitic_warnings"] != "0":
                problems.append(f"{summary['parasitic_warnings']} SPEF lines do not match the netlists in {mode} "
                                f"{corner}, see {args.out_dir}/{mode}_{corner}.rpt")
            if summary["unclean_constraint_lines"] != "0":
                problems.append(f"check_setup is not clean in {mode} {corner}")
            if not development:
                if summary["loaded_unannotated_drivers"] != "0":
                    problems.append(f"{summary['loaded_unannotated_drivers']} loaded drivers without parasitics"
                                    f" in {mode} {corner}")
                if summary["partially_annotated_drivers"] != "0":
                    problems.append(f"{summary['partially_annotated_drivers']} partly annotated drivers"
                                    f" in {mode} {corner}")
                for level in ("chip", "corr"):
                    unit = summary.get(f"{level}_spef_unit")
                    if unit is None or float(unit) != SIGNOFF_UNITS[corner]:
                        problems.append(f"the {level} parasitics in {mode} {corner} are not at sign-off's scaling"
                                        f" ({unit} pF for {SIGNOFF_UNITS[corner]})")
            # The chip on the partition's view, as its sign-off times it, for the boundary comparison
            if development:
                continue
            view_summary, view_boundary, view_seconds = run_session(args, mode, corner, "view")
            views[mode, corner] = (view_summary, view_boundary, view_seconds)
            if view_summary is None:
                problems.append(session_failure(args, mode, corner, "view"))
                continue
            if view_summary["unclean_constraint_lines"] != "0":
                problems.append(f"check_setup is not clean on the partition's view in {mode} {corner}")
            # A hold path through a pin that the view does not time at all is a miss too
            untimed = [pin for (pin, check), entry in boundary.items()
                       if check == "hold" and not math.isnan(entry[1])
                       and math.isnan(view_boundary.get((pin, check), (None, math.nan))[1])]
            if untimed:
                problems.append(f"{len(untimed)} boundary pins with a hold path have none on the partition's view"
                                f" in {mode} {corner}, such as {untimed[0]}")
            kinder = sorted(entry for entry in boundary_gaps(boundary, view_boundary)
                            if entry[2] == "hold" and entry[0] > view_allowance(entry[3][1]))
            if kinder:
                gap, pin, _, flat_entry, view_entry = kinder[-1]
                problems.append(f"the partition's view reads more hold slack than the flat layout at {len(kinder)}"
                                f" boundary pins in {mode} {corner}, most at {pin} ({gap * 1000:.1f} ps:"
                                f" {view_entry[1]:+.4f} against {flat_entry[1]:+.4f} ns)")

    lines = ["Flat timing of mahlab_chip", ""]
    lines.append(f"Chip netlist {args.chip_netlist}, parasitics {chip_parasitics(args)}")
    lines.append(f"Partition netlist {args.corr_netlist}, parasitics {args.corr_spef}")
    lines.append("Each session reads one corner, the chip SDC of its mode and propagated clocks. Setup and hold are "
                 "both checked at both corners. Slacks in ns.")
    lines.append("Read as sign-off reads the chip: the flow platform's standard-cell Liberty and each level's "
                 "extraction at sign-off's capacitance scaling, the copies that the finish stages keep.")
    lines.extend(input_lines(sessions))
    lines.append("")
    lines.append(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'fails':>6} "
                 f"{'hold WNS':>10} {'hold TNS':>10} {'fails':>6} {'time s':>7}")
    for (mode, corner), (summary, _, seconds) in sessions.items():
        if summary is None:
            lines.append(f"{mode:6} {corner:6} {'(no result)':>10}")
            continue
        lines.append(f"{mode:6} {corner:6} {summary['setup_wns']:>10} {summary['setup_tns']:>10} "
                     f"{summary['setup_violations']:>6} {summary['hold_wns']:>10} {summary['hold_tns']:>10} "
                     f"{summary['hold_violations']:>6} {seconds:7.0f}")
    lines.append("")
    lines.append("Worst slack by path class (setup / hold)")
    lines.append(f"{'mode':6} {'corner':6} " + " ".join(f"{name:>17}" for name in CLASSES))
    for (mode, corner), (summary, _, _) in sessions.items():
        if summary is None:
            continue
        cells = [f"{summary[name + '_setup']} / {summary[name + '_hold']}" for name in CLASSES]
        lines.append(f"{mode:6} {corner:6} " + " ".join(f"{cell:>17}" for cell in cells))
    lines.append("")
    lines.append("Worst paths across the partition boundary")
    for (mode, corner), (summary, _, _) in sessions.items():
        if summary is None:
            continue
        for name in CLASSES[:2]:
            for check in ("setup", "hold"):
                key = f"{name}_{check}"
                lines.append(f"  {mode} {corner} {key} {summary[key]}: {summary[key + '_from']}"
                             f" -> {summary[key + '_to']}")
    lines.append("")
    lines.append("Parasitic annotation (drivers): unannotated, of which loaded, and partly annotated")
    for (mode, corner), (summary, _, _) in sessions.items():
        if summary is None:
            continue
        lines.append(f"  {mode} {corner}: {summary['unannotated_drivers']}, {summary['loaded_unannotated_drivers']},"
                     f" {summary['partially_annotated_drivers']}")
    lines.append("")

    lines.append("The boundary against the chip on the partition's view")
    if development:
        lines.append("  not compared in a development run")
    else:
        views_read = sorted({summary["corr_view"] for summary, _, _ in views.values() if summary})
        lines.append(f"  The chip timed as its sign-off times it, with the partition by its view ({', '.join(views_read)}).")
        lines.append("  Worst setup and hold through each boundary pin; gap is the view's slack less the flat slack,"
                     f" a miss where the view reads more hold slack by over {VIEW_HOLD_TOLERANCE * 1000:.0f} ps"
                     f" and {VIEW_HOLD_SHARE * 100:.0f}% of the flat slack.")
        lines.append(f"  {'mode':6} {'corner':6} {'pins':>5} {'view WNS setup / hold':>22}"
                     f" {'setup gap ps':>16} {'hold gap ps':>16}")
        for (mode, corner), (view_summary, view_boundary, _) in views.items():
            flat_boundary = sessions[mode, corner][1]
            if view_summary is None or flat_boundary is None:
                continue
            gaps = boundary_gaps(flat_boundary, view_boundary)
            ranges = []
            for check in ("setup", "hold"):
                values = [gap * 1000 for gap, _, each, _, _ in gaps if each == check]
                ranges.append(f"{min(values):+.1f} to {max(values):+.1f}" if values else "none")
            pins = len({pin for _, pin, _, _, _ in gaps})
            lines.append(f"  {mode:6} {corner:6} {pins:>5} {view_summary['setup_wns'] + ' / ' + view_summary['hold_wns']:>22}"
                         f" {ranges[0]:>16} {ranges[1]:>16}")
        for mode in MODES:
            if (mode, "fast") not in views or views[mode, "fast"][1] is None or sessions[mode, "fast"][1] is None:
                continue
            gaps = boundary_gaps(sessions[mode, "fast"][1], views[mode, "fast"][1])
            for direction, label in (("input", "into"), ("output", "out of")):
                worst = sorted((entry for entry in gaps if entry[2] == "hold" and entry[3][0] == direction),
                               key=lambda entry: entry[3][1])[:LISTED_PINS]
                lines.append(f"  {mode} fast, worst hold {label} the partition: flat, view, gap, flat path")
                for gap, pin, _, flat_entry, view_entry in worst:
                    lines.append(f"    {pin:34} {flat_entry[1]:+.4f} {view_entry[1]:+.4f} {gap * 1000:+6.1f} ps"
                                 f"  {flat_entry[2]} -> {flat_entry[3]}")
    lines.append("")
    for problem in problems:
        lines.append(f"miss: {problem}")

    if development:
        verdict = f"flat timing: DEVELOPMENT ({development_reason(args)}, not a sign-off figure)"
    elif problems:
        verdict = f"flat timing: FAIL ({len(problems)} misses)"
    else:
        verdict = "flat timing: PASS"
    setups = [slack(summary["setup_wns"]) for summary, _, _ in sessions.values() if summary]
    holds = [slack(summary["hold_wns"]) for summary, _, _ in sessions.values() if summary]
    if setups:
        verdict += f", worst setup {min(setups):+.3f} ns, worst hold {min(holds):+.3f} ns"
    lines.append(verdict)

    write_report(args, lines)
    print(verdict)
    return 0 if verdict.startswith("flat timing: PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
