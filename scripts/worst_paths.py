#!/usr/bin/env python3
"""Worst setup path at the slow corner and worst hold path at the fast corner of each sign-off
mode, read from the timing reports that a sign-off run leaves in its output folder."""

import argparse
import re
import sys
from pathlib import Path

CHECKS = (("setup", "slow_", "setup.rpt"), ("hold", "fast_", "hold.rpt"))
PATH = re.compile(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)",
                  re.M | re.S)


class Miss(Exception):
    pass


def worst_path(report):
    text = report.read_text()
    blocks = [block for block in re.split(r"(?=^Startpoint: )", text, flags=re.M) if block.strip()]
    if not blocks:
        raise Miss(f"{report} holds no path")
    paths = []
    for block in blocks:
        match = PATH.search(block)
        if not match:
            raise Miss(f"{report}: unread path starting '{block.splitlines()[0][:60]}'")
        start, end, slack, verdict = match.groups()
        if (float(slack) < 0) != (verdict == "VIOLATED"):
            raise Miss(f"{report}: slack {slack} read as {verdict}")
        paths.append((float(slack), start, end))
    return min(paths)


def level_paths(out_dir):
    timing = out_dir / "timing"
    modes = sorted(path for path in timing.iterdir() if path.is_dir()) if timing.is_dir() else []
    if not modes:
        raise Miss(f"{out_dir} has no timing reports")
    rows = []
    for mode in modes:
        for check, prefix, name in CHECKS:
            corners = sorted(path for path in mode.iterdir() if path.name.startswith(prefix))
            if len(corners) != 1:
                raise Miss(f"{mode} has {len(corners)} corners named {prefix}*")
            report = corners[0] / name
            if not report.is_file():
                raise Miss(f"no {report}")
            slack, start, end = worst_path(report)
            rows.append((mode.name, check, corners[0].name, start, end, slack))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out_dirs", nargs="+", type=Path, help="sign-off output folders, one a level")
    args = parser.parse_args()
    try:
        for out_dir in args.out_dirs:
            for mode, check, corner, start, end, slack in level_paths(out_dir):
                print(f"{out_dir.name}\t{mode}\t{check}\t{corner}\t{start}\t{end}\t{slack:+.4f}")
    except (Miss, OSError) as error:
        print(f"worst paths: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
