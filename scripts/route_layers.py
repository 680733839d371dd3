#!/usr/bin/env python3
"""Signal routing layers of a routed DEF: no signal wire or via above the top routing layer,
and a port pin above it only where it overlaps a bond pad of its own net."""

import argparse
import re
import sys
from pathlib import Path


class ParseError(Exception):
    pass


def read_lef(paths):
    routing = []
    vias = {}
    sizes = {}
    for path in paths:
        section = None
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            keyword = words[0].upper()
            if section is None:
                if keyword in ("LAYER", "VIA", "MACRO", "VIARULE", "NONDEFAULTRULE", "SITE") and len(words) >= 2:
                    section, name = keyword, words[1]
                    if section == "VIA":
                        vias[name] = set()
                elif keyword in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    section = name = keyword
                continue
            if keyword == "END" and len(words) >= 2 and words[1] == name:
                section = name = None
                continue
            if section == "LAYER" and keyword == "TYPE" and words[1] == "ROUTING":
                routing.append(name)
            elif section == "VIA" and keyword == "LAYER":
                vias[name].add(words[1].rstrip(";"))
            elif section == "MACRO" and keyword == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    if not routing:
        raise ParseError("no routing layer in the LEF")
    return routing, vias, sizes


def def_sections(path):
    """Statements of each DEF section, one string a statement (ending with ';')."""
    sections = {}
    current = None
    statement = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                current = words[0]
                sections[current] = []
            elif words[0] == "UNITS":
                sections["UNITS"] = [line]
            continue
        if words[:2] == ["END", current]:
            current = None
            statement = []
            continue
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            sections[current].append(" ".join(statement))
            statement = []
    for needed in ("UNITS", "COMPONENTS", "PINS", "NETS"):
        if needed not in sections:
            raise ParseError(f"no {needed} section in the DEF")
    return sections


def def_vias(statements):
    vias = {}
    for text in statements:
        name = text.split()[1]
        match = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", text)
        if match:
            vias[name] = {match.group(1), match.group(2)}
        else:
            vias[name] = set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text))
    return vias


def components(statements, sizes, dbu):
    placed = {}
    for text in statements:
        words = text.split()
        name, master = words[1], words[2]
        match = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not match or master not in sizes:
            continue
        width, height = sizes[master]
        if match.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(1)), int(match.group(2))
        placed[name] = (master, x, y, x + width * dbu, y + height * dbu)
    return placed


def port_pins(statements):
    """Each signal port's pin shapes: (net, layer, x0, y0, x1, y1)."""
    pins = []
    for text in statements:
        if re.search(r"\+ USE (POWER|GROUND)", text):
            continue
        net = re.search(r"\+ NET (\S+)", text).group(1)
        for port in re.split(r"\+ PORT", text)[1:] or [text]:
            layer = re.search(r"\+ LAYER (\S+) (?:\+ \S+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not layer or not place:
                raise ParseError(f"port of net {net} without a layer or a placement")
            x, y = int(place.group(1)), int(place.group(2))
            offsets = [int(layer.group(index)) for index in range(2, 6)]
            if place.group(3) not in ("N", "S", "FN", "FS"):
                raise ParseError(f"port of net {net} in orientation {place.group(3)}")
            if place.group(3) in ("S", "FS"):
                offsets = [-offsets[2], -offsets[3], -offsets[0], -offsets[1]]
            pins.append((net, layer.group(1), x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3]))
    return pins


def net_wiring(text, vias):
    """Layers of every wire and via of one net statement: a list of (layer, kind)."""
    used = []
    for segment in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", text)[1:]:
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        used.append((layer, "wire"))
        for word in words[1:]:
            if word in ("(", ")", "*", ";", "+", "TAPER", "RECT", "MASK", "TAPERRULE", "STYLE") or re.fullmatch(r"-?\d+", word):
                continue
            if word in vias:
                used.extend((via_layer, "via") for via_layer in vias[word])
            elif word in ("USE", "SIGNAL", "CLOCK", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "TIMING", "NETLIST"):
                break
            else:
                raise ParseError(f"unknown via or keyword {word} in net {text.split()[1]}")
    return used


def check(def_path, lef_paths, top_layer, pad_master):
    routing, vias, sizes = read_lef(lef_paths)
    if top_layer not in routing:
        raise ParseError(f"{top_layer} is not a routing layer of the LEF")
    above = set(routing[routing.index(top_layer) + 1:])
    sections = def_sections(def_path)
    dbu = int(sections["UNITS"][0].split()[3])
    vias.update(def_vias(sections.get("VIAS", [])))
    placed = components(sections["COMPONENTS"], sizes, dbu)

    counts = {}
    wrong = []
    nets = 0
    for section in ("NETS", "SPECIALNETS"):
        for text in sections.get(section, []):
            if section == "SPECIALNETS" and not re.search(r"\+ USE (SIGNAL|CLOCK)", text):
                continue
            nets += 1
            for layer, kind in net_wiring(text, vias):
                counts[(layer, kind)] = counts.get((layer, kind), 0) + 1
                if layer in above:
                    wrong.append(f"{text.split()[1]}: {kind} on {layer}")
    if nets == 0:
        raise ParseError("no signal net in the DEF")

    # A port above the top layer must lie on a bond pad that the same net joins
    members = {}
    for section in ("NETS", "SPECIALNETS"):
        for text in sections.get(section, []):
            members[text.split()[1]] = set(re.findall(r"\( (\S+) \S+ \)", text))
    pads = 0
    for net, layer, x0, y0, x1, y1 in port_pins(sections["PINS"]):
        if layer not in above:
            continue
        hosts = [name for name in members.get(net, ()) if name in placed and placed[name][0] == pad_master
                 and placed[name][1] < x1 and x0 < placed[name][3] and placed[name][2] < y1 and y0 < placed[name][4]]
        if hosts:
            pads += 1
        else:
            wrong.append(f"port {net}: pin on {layer} at ({x0 / dbu:.3f}, {y0 / dbu:.3f}) on no bond pad of its net")
    return routing, counts, pads, nets, wrong


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top-layer", default="Metal5")
    parser.add_argument("--pad-master", default="bondpad_70x70")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"route layers of {args.def_path}, top routing layer {args.top_layer}"]
    try:
        routing, counts, pads, nets, wrong = check(args.def_path, args.lef, args.top_layer, args.pad_master)
    except (OSError, ParseError, AttributeError, IndexError, ValueError) as error:
        lines.append(f"route layers: FAIL (cannot read the input: {error})")
        Path(args.report).write_text("\n".join(lines) + "\n")
        print(lines[-1])
        return 1

    lines.append(f"signal nets read: {nets}")
    lines.append("layer\troute statements\tvia layer uses")
    for layer in routing:
        lines.append(f"{layer}\t{counts.get((layer, 'wire'), 0)}\t{counts.get((layer, 'via'), 0)}")
    lines.append(f"ports above {args.top_layer} on a bond pad of their net: {pads}")
    lines.extend(wrong[:50])
    if len(wrong) > 50:
        lines.append(f"and {len(wrong) - 50} more")
    verdict = "PASS" if not wrong else f"FAIL ({len(wrong)} misses)"
    lines.append(f"route layers: {verdict}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print(lines[-1])
    return 0 if not wrong else 1


if __name__ == "__main__":
    sys.exit(main())
