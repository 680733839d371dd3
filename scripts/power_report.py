#!/usr/bin/env python3
"""Power of the workload's idle, full-load and partial-load windows by unit, on the final
netlists with extracted parasitics, and the static IR drop of each supply rail at each level
at full load and at 1.25 times full load."""

import csv
import json
import os
import re
import struct
import subprocess
import sys
import zlib
from pathlib import Path

from analysis_inputs import development_reason, is_development, missing_inputs, parse_arguments, write_report
from power_windows import (PROJECT, STANDARD_CELL_GROUPS, TYPICAL_LIBERTY, WINDOWS, Miss, build_bench, log,
                           run, window_power, workload_activity)

# Units by instance name. Cells of the top outside these (the clock tree's trunk and
# buffers, repair buffers, pads) count as the top level.
PARTITION = "u_core/u_corr/"
UNITS = (
    ("correlator partition", (PARTITION,)),
    ("capture", ("u_core/u_packer/", "u_core/u_writer/", "u_core/u_word_sync/", "u_core/u_sample_ready_sync/",
                 "u_core/u_capture0/", "u_core/u_capture1/")),
    ("code store", ("u_core/u_code/",)),
    ("map update", ("u_core/u_map_update/",)),
    ("map bank", ("u_core/u_maps/",)),
    ("solver", ("u_core/u_solver/",)),
    ("sequencer", ("u_core/u_sequencer/",)),
    ("register file", ("u_core/u_regfile/",)),
    ("SPI", ("u_core/u_spi/",)),
    ("BIST", ("u_core/u_bist/",)),
    ("clocks and resets", ("u_core/u_clocks/", "u_core/u_resets/")),
)
TOP_LEVEL = "top level"
KINDS = ("cell", "clock", "sram", "pad")

# Static drop limits in percent of the 1.2 V supply. The specification's 2% at 1.25 times
# full load is 1.6% at full load, shared as 1.1% at the top and 0.5% in the partition.
SUPPLY_V = 1.2
LIMITS = {"top": 1.1, "partition": 0.5, "combined": 1.6}
LIMIT_AT_125 = 2.0

# Loads of the IR sessions: window and scale. The partial window reads all ten map SRAMs
# every cycle and can draw more than full load, so its drop is given too, against no limit.
LOADS = {"full": ("full", 1.0), "1.25 full": ("full", 1.25), "partial": ("partial", 1.0)}
RAILS = ("VDD", "VSS")


def extra_arguments(parser):
    parser.add_argument("--chip-db", type=Path, required=True)
    parser.add_argument("--corr-db", type=Path, required=True)
    parser.add_argument("--bench-dir", type=Path, required=True,
                        help="the power windows' folder, whose netlist bench is reused when up to date")
    parser.add_argument("--picture", type=Path, required=True)


def unit_of(name):
    for unit, prefixes in UNITS:
        if name.startswith(prefixes):
            return unit
    return TOP_LEVEL


# One line an instance: name, cell, kind and power in watts. Names lose the escapes that
# the netlists put before dividers and brackets.
def read_instances(path):
    instances = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4 or fields[2] not in KINDS:
            raise Miss(f"{path}: unread line {line}")
        instances.append((fields[0].replace("\\", ""), fields[1], fields[2], float(fields[3])))
    if not instances:
        raise Miss(f"{path} is empty")
    return instances


def by_unit(instances):
    table = {unit: dict.fromkeys(KINDS, 0.0) for unit, _ in UNITS}
    table[TOP_LEVEL] = dict.fromkeys(KINDS, 0.0)
    for name, _, kind, power in instances:
        table[unit_of(name)][kind] += power
    return table


# Each level's instance powers for the IR sessions: the partition's own cells by their names
# inside it, and at the top every instance but the pads, with the partition as one block
def ir_power_files(instances, out_dir, window):
    corr_file = out_dir / f"ir_power_mahlab_corr_{window}.tsv"
    chip_file = out_dir / f"ir_power_mahlab_chip_{window}.tsv"
    partition = 0.0
    with open(corr_file, "w") as corr, open(chip_file, "w") as chip:
        for name, _, kind, power in instances:
            if name.startswith(PARTITION):
                corr.write(f"{name[len(PARTITION):]}\t{power:.9e}\n")
                partition += power
            elif kind != "pad":
                chip.write(f"{name}\t{power:.9e}\n")
        chip.write(f"{PARTITION.rstrip('/')}\t{partition:.9e}\n")
    if partition <= 0.0:
        raise Miss(f"the {window} window gives the partition no power")
    return {"mahlab_corr": corr_file, "mahlab_chip": chip_file}


# Sources are the level's own supply pins (the chip's sit on its supply pads). PSM falls back
# to a made-up pattern of sources (PSM-0071 to 0073) when a net has no pin, and that is a miss.
def read_ir_log(text, log_file):
    generated = re.search(r"PSM-007[123]\].*", text)
    if generated:
        raise Miss(f"{log_file}: sources are not the supply pins ({generated.group(0)})")
    die = re.search(r"^ir: die (\S+) (\S+) (\S+) (\S+)$", text, re.M)
    total = re.search(r"^ir: set power (\S+) W$", text, re.M)
    if not die or not total:
        raise Miss(f"{log_file} has no die or power line")
    rails = {}
    for block in re.findall(r"#{10} IR report #+\n(.*?)\n#{30,}", text, re.S):
        fields = dict(re.findall(r"^(\w[\w ]*?)\s*:\s*(.+)$", block, re.M))
        try:
            rails[fields["Net"]] = {"power": float(fields["Total power"].split()[0]),
                                    "drop": float(fields["Worstcase IR drop"].split()[0])}
        except (KeyError, ValueError, IndexError):
            raise Miss(f"{log_file}: IR report not read")
    if set(rails) != set(RAILS):
        raise Miss(f"{log_file} reports rails {sorted(rails)}, not {list(RAILS)}")
    set_power = float(total.group(1))
    for rail, figures in rails.items():
        if abs(figures["power"] - set_power) > 0.01 * set_power + 1e-9:
            raise Miss(f"{log_file}: {rail} was solved at {figures['power']} W, not the {set_power} W set")
        figures["power"] = set_power
    blocks = {name: ([float(value) for value in box.split()], orient)
              for name, box, orient in re.findall(r"^ir: block (\S+) (\S+ \S+ \S+ \S+) (\S+)$", text, re.M)}
    return [float(value) for value in die.groups()], rails, blocks


# Voltage files: instance, terminal, layer, x, y (um) and voltage
def read_voltages(path):
    rows = []
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or header[0] != "Instance" or header[-1] != "Voltage":
            raise Miss(f"{path} has no voltage table")
        for row in reader:
            rows.append((row[0].replace("\\", ""), float(row[3]), float(row[4]), float(row[5])))
    if not rows:
        raise Miss(f"{path} is empty")
    return rows


def drop_of(rail, voltage):
    return SUPPLY_V - voltage if rail == "VDD" else voltage


def ir_level(level, db, power_file, scale, label, out_dir):
    prefix = out_dir / f"ir_{level}_{label.replace(' ', '_')}"
    log_file = Path(f"{prefix}.log")
    env = {"IR_DB": str(db), "IR_POWER": str(power_file), "IR_SCALE": str(scale), "IR_OUT": str(prefix)}
    text = run(["openroad", "-no_init", "-exit", str(PROJECT / "flow" / "ir_drop.tcl")], log_file, cwd=PROJECT,
               env={**os.environ, **env})
    die, rails, blocks = read_ir_log(text, log_file)
    voltages = {rail: read_voltages(Path(f"{prefix}_{rail}.csv")) for rail in RAILS}
    return die, rails, blocks, voltages


# Each cell's drop on the chip: the top's own, and inside the partition the drop at its pins
# plus its own drop, placed by the block's outline and orientation
def chip_drops(rail, chip_rows, corr_rows, partition_box, orient, at_pins):
    drops = [(x, y, drop_of(rail, voltage)) for name, x, y, voltage in chip_rows if name != PARTITION.rstrip("/")]
    x0, y0, x1, y1 = partition_box
    flips = {"R0": (False, False), "MX": (False, True), "MY": (True, False), "R180": (True, True)}
    if orient not in flips:
        raise Miss(f"the partition stands in orientation {orient}, which the picture does not place")
    flip_x, flip_y = flips[orient]
    for _, x, y, voltage in corr_rows:
        drops.append((x1 - x if flip_x else x0 + x, y1 - y if flip_y else y0 + y, at_pins + drop_of(rail, voltage)))
    return drops


# Picture of both rails side by side (VDD left, VSS right) at full load: the die in 140
# squares across, each showing the worst drop of the cells in it on one scale for both,
# from blue (none) through yellow to red (the largest), with that scale as a bar below.
# Squares without a cell are grey.
def write_picture(path, die, rail_drops):
    squares = 140
    scale = 3
    gap = 4
    x0, y0, x1, y1 = die
    side = (x1 - x0) / squares
    rows_count = max(1, round((y1 - y0) / side))
    worst = max(drop for drops in rail_drops for _, _, drop in drops)
    grids = []
    for drops in rail_drops:
        grid = [[None] * squares for _ in range(rows_count)]
        for x, y, drop in drops:
            column = min(squares - 1, max(0, int((x - x0) / side)))
            row = min(rows_count - 1, max(0, int((y1 - y) / side)))
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop
        grids.append(grid)

    def colour(fraction):
        fraction = min(1.0, max(0.0, fraction))
        stops = ((0.0, (40, 60, 200)), (0.5, (240, 220, 60)), (1.0, (210, 30, 30)))
        for (left, low), (right, high) in zip(stops, stops[1:]):
            if fraction <= right:
                part = (fraction - left) / (right - left)
                return bytes(round(a + (b - a) * part) for a, b in zip(low, high))
        return bytes(stops[-1][1])

    grey = bytes((70, 70, 70))
    white = bytes((255, 255, 255))
    width = len(grids) * squares * scale + (len(grids) - 1) * gap
    lines = []
    for row in range(rows_count):
        parts = []
        for grid in grids:
            parts.append(b"".join((grey if drop is None else colour(drop / worst if worst else 0)) * scale
                                  for drop in grid[row]))
        line = b"\x00" + (white * gap).join(parts)
        lines.extend([line] * scale)
    lines.append(b"\x00" + white * width)
    for _ in range(12):
        lines.append(b"\x00" + b"".join(colour(column / (width - 1)) for column in range(width)))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    header = struct.pack(">IIBBBBB", width, len(lines), 8, 2, 0, 0, 0)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(b"".join(lines), 9))
                     + chunk(b"IEND", b""))
    return worst


def main():
    args = parse_arguments(__doc__, extra_arguments)
    development = is_development(args)
    lines = ["Power by unit of the workload windows, and static IR drop", ""]
    try:
        missing = missing_inputs(args, TYPICAL_LIBERTY + [args.chip_db, args.corr_db])
        if missing:
            raise Miss(f"missing input: {', '.join(missing)}")
        args.out_dir.mkdir(parents=True, exist_ok=True)
        binary, _ = build_bench(args.bench_dir, [args.corr_netlist, args.chip_netlist], args.threads)
        bench = json.loads((PROJECT / "designs" / "mahlab_chip.json").read_text())["bench"]
        bounds, activity = workload_activity(binary, bench, args.out_dir)

        # Power of each window by unit, checked against the timer's own groups
        tables = {}
        instances = {}
        for name, _, _ in WINDOWS:
            activity_file, _ = activity[name]
            instance_file = args.out_dir / f"{name}.instances"
            groups, counts, _ = window_power(args, name, activity_file, args.out_dir,
                                             POWER_INSTANCES=str(instance_file))
            instances[name] = read_instances(instance_file)
            tables[name] = by_unit(instances[name])
            sums = {kind: sum(row[kind] for row in tables[name].values()) for kind in KINDS}
            expected = {"cells": sum(groups[group]["total"] for group in STANDARD_CELL_GROUPS),
                        "sram": groups["Macro"]["total"], "pad": groups["Pad"]["total"]}
            found = {"cells": sums["cell"] + sums["clock"], "sram": sums["sram"], "pad": sums["pad"]}
            for key, value in expected.items():
                if abs(found[key] - value) > 0.01 * value + 1e-7:
                    raise Miss(f"{name}: instances give {found[key]:.6f} W of {key}, the timer {value:.6f} W")
            if counts["annotated_pins"] < 0.95 * counts["connected_pins"]:
                raise Miss(f"{name}: activity on only {counts['annotated_pins']} of {counts['connected_pins']} pins")
            log(f"{name}: {sum(sums.values()) * 1e3:.3f} mW")

        # IR drop of each level at each load
        power_files = {window: ir_power_files(instances[window], args.out_dir, window)
                       for window in {window for window, _ in LOADS.values()}}
        levels = {"mahlab_corr": args.corr_db, "mahlab_chip": args.chip_db}
        drops = {}
        full_load = {}
        for level, db in levels.items():
            for label, (window, scale) in LOADS.items():
                die, rails, blocks, voltages = ir_level(level, db, power_files[window][level], scale, label,
                                                        args.out_dir)
                figures = {}
                for rail in RAILS:
                    figures[rail] = {"power": rails[rail]["power"], "drop": rails[rail]["drop"]}
                    if level == "mahlab_chip":
                        pins = [drop_of(rail, row[3]) for row in voltages[rail] if row[0] == PARTITION.rstrip("/")]
                        if not pins:
                            raise Miss(f"the chip's {rail} voltages hold no terminal of {PARTITION.rstrip('/')}")
                        figures[rail]["partition_pins"] = max(pins)
                drops[level, label] = figures
                if label == "full":
                    full_load[level] = (die, blocks, voltages)
                log(f"IR {level} {label}: " + ", ".join(
                    f"{rail} {figures[rail]['drop'] * 1e3:.2f} mV" for rail in RAILS))

        chip_die, chip_blocks, chip_voltages = full_load["mahlab_chip"]
        if PARTITION.rstrip("/") not in chip_blocks:
            raise Miss(f"the chip database has no block {PARTITION.rstrip('/')}")
        partition_box, orient = chip_blocks[PARTITION.rstrip("/")]
        rail_drops = [chip_drops(rail, chip_voltages[rail], full_load["mahlab_corr"][2][rail], partition_box, orient,
                                 drops["mahlab_chip", "full"][rail]["partition_pins"]) for rail in RAILS]
        picture_worst = write_picture(args.picture, chip_die, rail_drops)
    except (Miss, OSError, ValueError, KeyError, subprocess.SubprocessError) as problem:
        reason = str(problem) if isinstance(problem, Miss) else f"{type(problem).__name__}: {problem}"
        verdict = f"power report: FAIL ({reason})"
        lines.append(verdict)
        write_report(args, lines)
        print(verdict)
        return 1

    # Inputs and activity
    lines.append(f"Chip netlist {args.chip_netlist}, parasitics "
                 + ("none (development run)" if development else args.chip_spef))
    lines.append(f"Partition netlist {args.corr_netlist}, parasitics {args.corr_spef}")
    lines.append(f"Bench run: {bench['top']} +test=workload on both netlists in Verilator ({binary}), "
                 f"logs {args.out_dir / 'run_bounds.log'} and {args.out_dir / 'run_activity.log'}")
    lines.append("Power: OpenSTA at the typical corner (1.2 V, 25 C), func constraints, activity of every net "
                 "from the window's SAIF file.")
    lines.append("")
    lines.append(f"{'window':8} {'from ns':>10} {'to ns':>10}  activity")
    for name, first, last in WINDOWS:
        lines.append(f"{name:8} {bounds[first]:>10} {bounds[last]:>10}  {args.out_dir / 'saif' / (name + '.saif')}")
    lines.append("")

    # Power by unit
    columns = {"cell": "logic", "clock": "clock", "sram": "SRAM", "pad": "pads"}
    for name, first, last in WINDOWS:
        table = tables[name]
        lines.append(f"{name} window, mW (clock: tree buffers, clock gates and muxes of the unit)")
        lines.append(f"{'unit':22} " + " ".join(f"{label:>8}" for label in columns.values()) + f" {'total':>8}")
        totals = dict.fromkeys(KINDS, 0.0)
        for unit in [unit for unit, _ in UNITS] + [TOP_LEVEL]:
            row = table[unit]
            for kind in KINDS:
                totals[kind] += row[kind]
            lines.append(f"{unit:22} " + " ".join(f"{row[kind] * 1e3:>8.3f}" for kind in KINDS)
                         + f" {sum(row.values()) * 1e3:>8.3f}")
        lines.append(f"{'total':22} " + " ".join(f"{totals[kind] * 1e3:>8.3f}" for kind in KINDS)
                     + f" {sum(totals.values()) * 1e3:>8.3f}")
        lines.append(f"standard cells {(totals['cell'] + totals['clock']) * 1e3:.3f} mW, of which clock network "
                     f"{totals['clock'] * 1e3:.3f} mW; SRAMs {totals['sram'] * 1e3:.3f} mW")
        lines.append("")

    # IR drop
    misses = []
    core = {name: sum(row[kind] for row in tables[name].values() for kind in ("cell", "clock", "sram"))
            for name, _, _ in WINDOWS}
    lines.append("Static IR drop at each load's power without the pads, whose own current is left out "
                 "(typical corner, 1.2 V). Sources: the chip's supply pads, the partition's own supply pins.")
    lines.append("Core power without the pads: " + ", ".join(f"{name} {core[name] * 1e3:.3f} mW" for name, _, _ in WINDOWS)
                 + ". The specification sets the IR limit at full load.")
    lines.append(f"{'level':12} {'rail':4} {'load':>9} {'power mW':>9} {'worst mV':>9} {'worst %':>8} {'limit %':>8}")
    for (level, label), figures in drops.items():
        limit = LIMITS["top" if level == "mahlab_chip" else "partition"] if label == "full" else None
        for rail in RAILS:
            drop = figures[rail]["drop"]
            percent = 100 * drop / SUPPLY_V
            lines.append(f"{level:12} {rail:4} {label:>9} {figures[rail]['power'] * 1e3:>9.3f} {drop * 1e3:>9.3f} "
                         f"{percent:>7.3f}% {'' if limit is None else f'{limit:>7.1f}%'}")
            if limit is not None and percent > limit:
                misses.append(f"{level} {rail} drops {percent:.3f}% at full load, over {limit}%")
    lines.append("")
    lines.append("The levels' drops add: the partition's own drop counts from its supply pins, where the top's drop "
                 "is read.")
    lines.append(f"{'rail':4} {'load':>9} {'top at pins %':>14} {'partition %':>12} {'combined %':>11} "
                 f"{'top worst %':>12} {'limit %':>8}")
    combined_drops = {}
    limits = {"full": LIMITS["combined"], "1.25 full": LIMIT_AT_125}
    for label in LOADS:
        limit = limits.get(label)
        for rail in RAILS:
            at_pins = 100 * drops["mahlab_chip", label][rail]["partition_pins"] / SUPPLY_V
            inside = 100 * drops["mahlab_corr", label][rail]["drop"] / SUPPLY_V
            top_worst = 100 * drops["mahlab_chip", label][rail]["drop"] / SUPPLY_V
            combined = max(at_pins + inside, top_worst)
            combined_drops[rail, label] = combined
            lines.append(f"{rail:4} {label:>9} {at_pins:>13.3f}% {inside:>11.3f}% {combined:>10.3f}% "
                         f"{top_worst:>11.3f}% {'' if limit is None else f'{limit:>7.1f}%'}")
            if limit is not None and combined > limit:
                misses.append(f"{rail} drops {combined:.3f}% through both levels at {label} load, over {limit}%")
    lines.append("")
    lines.append(f"Picture: {args.picture}, VDD left and VSS right at full load through both levels, blue no "
                 f"drop, yellow {picture_worst * 0.5e3:.2f} mV, red {picture_worst * 1e3:.2f} mV, grey no cell")
    lines.append("")
    for miss in misses:
        lines.append(f"miss: {miss}")
    full = sum(sum(row.values()) for row in tables["full"].values())
    figures_text = (f"full load {full * 1e3:.2f} mW, static drop at 1.25 times full load "
                    + ", ".join(f"{rail} {combined_drops[rail, '1.25 full']:.3f}%" for rail in RAILS) + " (limit 2%)")
    if development:
        verdict = f"power report: DEVELOPMENT ({development_reason(args)}, not a sign-off figure), {figures_text}"
    elif misses:
        verdict = f"power report: FAIL, {figures_text}"
    else:
        verdict = f"power report: PASS, {figures_text}"
    lines.append(verdict)
    write_report(args, lines)
    print(verdict)
    return 0 if verdict.startswith("power report: PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
