#!/usr/bin/env python3
"""Antenna ratios of a GDS with the kit's antenna deck made stricter: a gate counts as
protected only by a diode of its own net, not by a driver that a higher metal joins."""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# The kit's deck counts any diffusion on the net as protection from the first metal on. These
# edits drop that, and keep only a diode larger than 0.16 um2, as the deck itself does.
EDITS = (
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var}) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area"),
)


# The deck's cumulative ratio of each metal, named by its rule
LAYER_KEYS = {"Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5",
              "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def write_deck(kit_deck, deck):
    text = kit_deck.read_text()
    for old, new in EDITS:
        if old not in text:
            raise ValueError(f"the kit's antenna deck has no '{old}'")
        text = text.replace(old, new)
    script_dir = f"script_dir = '{kit_deck.parent}'"
    text, count = re.subn(r"^ *script_dir = .*$", script_dir, text, flags=re.MULTILINE)
    if count != 1:
        raise ValueError("the kit's antenna deck sets script_dir more than once or not at all")
    deck.write_text(text)


def read_markers(report):
    root = ElementTree.parse(report).getroot()
    markers = []
    for item in root.find("items").findall("item"):
        rule = item.find("category").text.strip("'")
        values = [value.text for value in item.find("values")]
        polygon = next((value for value in values if value.startswith("polygon")), "no polygon")
        ratios = {}
        for value in values:
            match = re.match(r"\[#(sum_\w+)\] float: (\S+)", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        layer = LAYER_KEYS.get(rule.rpartition("_")[2])
        markers.append((rule, polygon, ratios.get(layer, max(ratios.values(), default=float("nan")))))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    kit_deck = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    deck = out_dir / "antenna_strict.drc"
    markers_file = out_dir / "antenna_strict.lyrdb"
    lines = [f"stricter antenna deck on {args.gds} ({args.top})"]
    try:
        write_deck(kit_deck, deck)
        if markers_file.exists():
            markers_file.unlink()
        with open(out_dir / "klayout.log", "w") as log:
            result = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"input={args.gds}",
                                     "-rd", f"topcell={args.top}", "-rd", f"report={markers_file.resolve()}"],
                                    stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            raise RuntimeError(f"klayout stopped with code {result.returncode}")
        markers = read_markers(markers_file)
    except (OSError, ValueError, RuntimeError, ElementTree.ParseError, AttributeError) as error:
        lines.append(f"antenna strict: FAIL (cannot run: {error})")
        Path(args.report).write_text("\n".join(lines) + "\n")
        print(lines[-1])
        return 1

    gates = sorted({polygon for _, polygon, _ in markers})
    lines.append(f"markers: {len(markers)} on {len(gates)} gate polygons")
    for rule, polygon, ratio in markers:
        lines.append(f"{rule}\t{polygon}\tcumulative ratio {ratio:.1f}")
    verdict = "PASS" if not markers else f"FAIL ({len(gates)} gate polygons over the limit)"
    lines.append(f"antenna strict: {verdict}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print(lines[-1])
    return 0 if not markers else 1


if __name__ == "__main__":
    sys.exit(main())
