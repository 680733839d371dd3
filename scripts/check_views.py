#!/usr/bin/env python3
"""The partition's Liberty views, one for each corner, hold that corner's timing alone."""

import argparse
import re
import sys
from pathlib import Path

# Corners from the slowest to the fastest
CORNERS = ("slow", "typ", "fast")

LIBRARY = re.compile(r"^library \(mahlab_corr_(\w+?)_(\d+)p(\d+)V_(m?)(\d+)C\)", re.M)
NOMINAL = re.compile(r"^\s*nom_(voltage|temperature)\s*:\s*(-?[0-9.]+);", re.M)
PIN = re.compile(r'^\s*pin\("(.+)"\)')
TIMING_TYPE = re.compile(r"^\s*timing_type : (\w+);")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall)\(")
VALUES = re.compile(r'^\s*values\("([-0-9., ]+)"\);')


def read_view(path):
    """Library corner, nominal conditions and each clock-to-output table, by (pin, table)."""
    text = path.read_text()
    library = LIBRARY.search(text)
    if library is None:
        raise ValueError(f"{path}: no library line of the form mahlab_corr_CORNER_<V>V_<T>C")
    corner, volts, hundredths, minus, degrees = library.groups()
    named = {"voltage": float(f"{volts}.{hundredths}"), "temperature": float(degrees) * (-1 if minus else 1)}
    nominal = {key: float(value) for key, value in NOMINAL.findall(text)}
    tables = {}
    pin = timing_type = table = None
    for line in text.splitlines():
        if match := PIN.match(line):
            pin, timing_type = match.group(1), None
        elif match := TIMING_TYPE.match(line):
            timing_type = match.group(1)
        elif match := TABLE.match(line):
            table = match.group(1)
        elif table and (match := VALUES.match(line)):
            if timing_type == "rising_edge":
                tables[pin, table] = [float(value) for value in match.group(1).split(",")]
            table = None
    return corner, named, nominal, tables


def check(view_dir):
    problems = []
    views = {}
    for corner in CORNERS:
        path = view_dir / f"mahlab_corr_{corner}.lib"
        if not path.is_file():
            problems.append(f"no {path}")
            continue
        try:
            library_corner, named, nominal, tables = read_view(path)
        except ValueError as error:
            problems.append(str(error))
            continue
        if library_corner != corner:
            problems.append(f"{path} names the {library_corner} corner")
        for key, value in named.items():
            if nominal.get(key) != value:
                problems.append(f"{path}: nominal {key} {nominal.get(key)}, not the {value} of its library name")
        if not tables:
            problems.append(f"{path}: no clock-to-output table")
        views[corner] = tables
    if len(views) == len(CORNERS):
        keys = set(views["slow"])
        for corner in CORNERS[1:]:
            if set(views[corner]) != keys:
                problems.append(f"the {corner} view's clock-to-output arcs are not the slow view's")
        slower = 0
        for key in sorted(keys.intersection(*views.values())):
            for slow, typical, fast in zip(*(views[corner][key] for corner in CORNERS)):
                if not slow > typical > fast:
                    slower += 1
                    if slower <= 5:
                        problems.append(f"{key[0]} {key[1]}: slow {slow}, typ {typical}, fast {fast} ns do not fall"
                                        " from the slow corner to the fast")
        if slower > 5:
            problems.append(f"{slower - 5} more table entries do not fall from the slow corner to the fast")
    return problems, sum(len(tables) for tables in views.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view_dir", type=Path)
    args = parser.parse_args()
    problems, arcs = check(args.view_dir)
    for problem in problems:
        print(f"views: {problem}")
    if problems:
        print(f"views: FAIL ({len(problems)} problems)")
        return 1
    print(f"views: PASS, {arcs} clock-to-output tables, each slower at slow than at typ and at typ than at fast")
    return 0


if __name__ == "__main__":
    sys.exit(main())
