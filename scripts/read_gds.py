#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from fractions import Fraction
from pathlib import Path

import klayout.db as db

MAX_LISTED = 20
LAYER_ENTRY = re.compile(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'")
DECLARATION = re.compile(r"^(input|output|inout)\s+(?:(?:wire|reg|logic|signed)\s+)*"
                         r"(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?(.*)$", re.S)


class Unreadable(Exception):
    pass


def read_file(path, what):
    if not path.is_file():
        raise Unreadable(f"missing {what} {path}")
    try:
        return path.read_text()
    except UnicodeDecodeError as error:
        raise Unreadable(f"cannot read {what} {path}: {error}")


# LAYER MAP
# The flow's GDS step streams the DEF through the platform's KLayout technology, whose LEF/DEF layer map numbers the
# pin and label purposes of each metal.
def find_technology(flow_home):
    if not flow_home:
        raise Unreadable("FLOW_HOME is not set, so the flow's layer map cannot be found")
    platform = Path(flow_home) / "platforms" / "asap7"
    config = read_file(platform / "config.mk", "platform configuration")
    match = re.search(r"^\s*(?:export\s+)?KLAYOUT_TECH_FILE\s*\??=\s*(\S+)", config, re.M)
    if not match:
        raise Unreadable(f"no KLAYOUT_TECH_FILE in {platform / 'config.mk'}")
    return Path(match.group(1).replace("$(PLATFORM_DIR)", str(platform)))


def read_layer_map(path):
    try:
        root = ElementTree.fromstring(read_file(path, "layer map"))
    except ElementTree.ParseError as error:
        raise Unreadable(f"cannot parse {path}: {error}")
    lefdef = root.find("reader-options/lefdef")
    if lefdef is None:
        raise Unreadable(f"no LEF/DEF reader options in {path}")
    if lefdef.find("map-file") is not None and (lefdef.findtext("map-file") or "").strip():
        raise Unreadable(f"{path} names a separate map file, which this read-back does not follow")
    entries = {name: (int(layer), int(datatype))
               for name, layer, datatype in LAYER_ENTRY.findall(lefdef.findtext("layer-map") or "")}
    if not entries:
        raise Unreadable(f"no layer map entries in {path}")
    suffixes = {}
    for purpose in ("pins", "labels"):
        suffix = lefdef.findtext(f"{purpose}-suffix")
        if not suffix:
            raise Unreadable(f"no {purpose}-suffix in {path}")
        suffixes[purpose] = suffix
    return entries, suffixes


# LEF MACRO
# Line by line, as the hand-off LEF is written. Any statement not listed stops the read.
LEF_STATEMENTS = [
    ("comment", r"#.*"),
    ("version", r"VERSION \S+ ;"),
    ("busbits", r'BUSBITCHARS "(\S+)" ;'),
    ("divider", r'DIVIDERCHAR "\S" ;'),
    ("units", r"UNITS"),
    ("database", r"DATABASE MICRONS (\d+) ;"),
    ("macro", r"MACRO (\S+)"),
    ("foreign", r"FOREIGN \S+( \S+ \S+)? ;"),
    ("class", r"CLASS \S+( \S+)? ;"),
    ("origin", r"ORIGIN (\S+) (\S+) ;"),
    ("size", r"SIZE (\S+) BY (\S+) ;"),
    ("symmetry", r"SYMMETRY( \S+)+ ;"),
    ("pin", r"PIN (\S+)"),
    ("direction", r"DIRECTION \S+ ;"),
    ("use", r"USE (\S+) ;"),
    ("shape", r"SHAPE \S+ ;"),
    ("port", r"PORT"),
    ("layer", r"LAYER (\S+) ;"),
    ("rect", r"RECT (\S+) (\S+) (\S+) (\S+) ;"),
    ("obs", r"OBS"),
    ("end", r"END(?: (\S+))?"),
]
LEF_PATTERNS = [(kind, re.compile(pattern + "$")) for kind, pattern in LEF_STATEMENTS]


def read_lef(path, name):
    busbits = "[]"
    macro = None
    current = None
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(read_file(path, "LEF").splitlines(), 1):
        statement = " ".join(line.split())
        if not statement:
            continue
        for kind, pattern in LEF_PATTERNS:
            match = pattern.match(statement)
            if match:
                break
        else:
            raise Unreadable(f"{path}:{number}: unparsed statement: {statement}")

        if kind == "busbits":
            busbits = match.group(1)
        elif kind == "macro":
            current = {"name": match.group(1), "origin": ("0", "0"), "size": None, "pins": {}}
            if match.group(1) == name:
                macro = current
        elif kind in ("origin", "size", "pin") and current is None:
            raise Unreadable(f"{path}:{number}: {kind.upper()} outside a MACRO")
        elif kind == "origin":
            current["origin"] = match.groups()
        elif kind == "size":
            current["size"] = match.groups()
        elif kind == "pin":
            pin = match.group(1)
            current["pins"].setdefault(pin, [])
        elif kind == "obs":
            in_obs = True
        elif kind == "layer":
            layer = match.group(1)
        elif kind == "rect" and not in_obs:
            if pin is None or layer is None:
                raise Unreadable(f"{path}:{number}: RECT outside a pin port")
            current["pins"][pin].append((layer, [Fraction(value) for value in match.groups()]))
        elif kind == "end":
            closed = match.group(1)
            if closed is None:
                in_obs = False
                layer = None
            elif closed == pin:
                pin = None
            elif current is not None and closed == current["name"]:
                current = None

    if busbits != "[]":
        raise Unreadable(f"{path} uses BUSBITCHARS {busbits}, not []")
    if macro is None:
        raise Unreadable(f"no MACRO {name} in {path}")
    if macro["size"] is None:
        raise Unreadable(f"MACRO {name} in {path} has no SIZE")
    return macro


# NETLIST PORTS
# Non-ANSI header as the router writes it, with one bit per bus member in the LEF's [] notation.
def read_ports(path, name):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_file(path, "netlist"), flags=re.S)
    start = re.search(rf"\bmodule\s+{re.escape(name)}\s*\(", text)
    if not start:
        raise Unreadable(f"no module {name} in {path}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise Unreadable(f"module {name} in {path} has no endmodule")
    statements = text[start.end():end].split(";")

    header = [port.strip().lstrip("\\") for port in statements[0].rstrip().rstrip(")").split(",")]
    if any(not re.fullmatch(r"\S+", port) for port in header):
        raise Unreadable(f"cannot parse the port list of module {name} in {path}")

    ports = {}
    for statement in statements[1:]:
        match = DECLARATION.match(statement.strip())
        if not match:
            continue
        names = [item.strip().lstrip("\\") for item in match.group(5).split(",")]
        if any(not re.fullmatch(r"\S+", item) for item in names):
            raise Unreadable(f"cannot parse the declaration '{' '.join(statement.split())}' in {path}")
        for item in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                step = 1 if high >= low else -1
                ports[item] = [f"{item}[{bit}]" for bit in range(low, high + step, step)]
            else:
                ports[item] = [item]

    undeclared = [port for port in header if port not in ports]
    if undeclared:
        raise Unreadable(f"ports of {name} without a declaration in {path}: {', '.join(undeclared[:5])}")
    unlisted = [port for port in ports if port not in header]
    if unlisted:
        raise Unreadable(f"declarations of {name} outside its port list in {path}: {', '.join(unlisted[:5])}")
    return [bit for port in header for bit in ports[port]]


# CHECKS
def to_dbu(value, per_micron, problems, what):
    scaled = value * per_micron
    if scaled.denominator != 1:
        problems.append(f"{what} {float(value)} um is not a whole number of GDS database units")
    return round(scaled)


def check(args):
    problems = []
    started = time.monotonic()

    technology = args.layer_map or find_technology(args.flow_home)
    layer_map, suffixes = read_layer_map(technology)
    macro = read_lef(args.lef, args.name)
    bits = read_ports(args.netlist, args.name)

    layout = db.Layout()
    if not args.gds.is_file():
        raise Unreadable(f"missing GDS {args.gds}")
    try:
        layout.read(str(args.gds))
    except RuntimeError as error:
        raise Unreadable(f"cannot read {args.gds}: {error}")
    per_micron = Fraction(round(1 / layout.dbu))
    if abs(1 / layout.dbu - float(per_micron)) > 1e-6:
        raise Unreadable(f"GDS database unit {layout.dbu} um is not a whole fraction of a micron")
    print(f"GDS {args.gds}: {layout.cells()} cells, database unit {layout.dbu} um, read in "
          f"{time.monotonic() - started:.1f} s")

    # Top cell
    tops = layout.top_cells()
    names = sorted(cell.name for cell in tops)
    if len(tops) != 1:
        problems.append(f"{len(tops)} top cells, not one" + (f": {', '.join(names[:8])}" if names else ""))
    top = next((cell for cell in tops if cell.name == args.name), tops[0] if len(tops) == 1 else None)
    if top is not None and top.name != args.name:
        problems.append(f"top cell is {top.name}, not {args.name}")
    if top is None:
        problems.append(f"no top cell named {args.name}")
        return problems, {}

    # Referenced cells
    referenced = [layout.cell(index) for index in top.called_cells()]
    for cell in sorted(referenced, key=lambda cell: cell.name):
        if cell.is_ghost_cell():
            problems.append(f"cell {cell.name} is referenced but not defined")
        elif cell.is_empty():
            problems.append(f"cell {cell.name} is referenced but empty")
    if top.is_empty():
        problems.append(f"top cell {top.name} is empty")

    # Outline
    # The GDS cell and the LEF macro share one coordinate system, so the outline starts at minus ORIGIN.
    origin_x, origin_y = (Fraction(value) for value in macro["origin"])
    width, height = (Fraction(value) for value in macro["size"])
    outline = db.Box(to_dbu(-origin_x, per_micron, problems, "LEF ORIGIN x"),
                     to_dbu(-origin_y, per_micron, problems, "LEF ORIGIN y"),
                     to_dbu(width - origin_x, per_micron, problems, "LEF outline right edge"),
                     to_dbu(height - origin_y, per_micron, problems, "LEF outline top edge"))
    box = top.bbox()
    print(f"LEF MACRO {args.name}: outline {outline} in database units, {len(macro['pins'])} pins")
    if box != outline:
        problems.append(f"top cell box {box} differs from the LEF outline {outline} "
                        f"(by {box.left - outline.left}, {box.bottom - outline.bottom}, "
                        f"{box.right - outline.right}, {box.top - outline.top} database units)")

    # Pin layers of the metals that carry LEF pins
    wanted = {}
    for shapes in macro["pins"].values():
        for layer, _ in shapes:
            for purpose in ("labels", "pins"):
                entry = layer + suffixes[purpose]
                if entry not in layer_map:
                    raise Unreadable(f"layer map {technology} has no entry {entry}")
                wanted[layer_map[entry]] = layer
    print(f"layer map {technology}: " + ", ".join(
        f"{layer} pins {layer_map[layer + suffixes['pins']][0]}/{layer_map[layer + suffixes['pins']][1]} "
        f"labels {layer_map[layer + suffixes['labels']][0]}/{layer_map[layer + suffixes['labels']][1]}"
        for layer in sorted(set(wanted.values()))))

    # Top cell labels
    # Only the top cell's own texts count, because the tile's labels lie below it in the top. A text on either the pin
    # or the label purpose of the pin's metal counts.
    labels = {}
    elsewhere = {}
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        metal = wanted.get((info.layer, info.datatype))
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            key = f"{info.layer}/{info.datatype}"
            if metal is None:
                elsewhere.setdefault(text.string, []).append((key, text.x, text.y))
                continue
            labels.setdefault(text.string, []).append((metal, key, text.x, text.y))
            counts[key] = counts.get(key, 0) + 1
    print(f"netlist {args.netlist}: {len(bits)} port bits of module {args.name}")
    print("top cell labels on pin layers: "
          + (", ".join(f"{count} on {key}" for key, count in sorted(counts.items())) or "none"))

    # Port labels inside their LEF pin shapes
    checked = 0
    for bit in bits:
        if bit not in macro["pins"]:
            problems.append(f"port {bit} has no LEF pin")
            continue
        shapes = [(layer, db.Box(*(to_dbu(value, per_micron, problems, f"pin {bit} coordinate") for value in rect)))
                  for layer, rect in macro["pins"][bit]]
        found = labels.get(bit, [])
        if not found:
            stray = elsewhere.get(bit)
            where = f", only on {', '.join(key for key, _, _ in stray[:3])}" if stray else ""
            problems.append(f"port {bit} has no label on a pin layer of the top cell{where}")
            continue
        inside = any(layer == metal and shape.contains(db.Point(x, y))
                     for metal, _, x, y in found for layer, shape in shapes)
        if not inside:
            metal, key, x, y = found[0]
            problems.append(f"label {bit} at ({x}, {y}) on {key} ({metal}) lies in none of its LEF pin shapes on "
                            f"{', '.join(sorted({layer for layer, _ in shapes}))}")
            continue
        checked += 1

    summary = {"top": top.name, "cells": len(referenced), "labels": checked, "seconds": time.monotonic() - started}
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description="Reads back the packaging of one level's hand-off GDS")
    parser.add_argument("--name", required=True, help="cell name of the level")
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME"))
    parser.add_argument("--layer-map", type=Path, help="KLayout technology with the LEF/DEF layer map")
    args = parser.parse_args()

    try:
        problems, summary = check(args)
    except Unreadable as error:
        print(error)
        print(f"FAIL GDS read-back {args.name}: 1 problem")
        return 1

    if problems:
        for problem in problems[:MAX_LISTED]:
            print(problem)
        if len(problems) > MAX_LISTED:
            print(f"... and {len(problems) - MAX_LISTED} more")
        print(f"FAIL GDS read-back {args.name}: {len(problems)} problem{'s' if len(problems) != 1 else ''}")
        return 1
    print(f"PASS GDS read-back {args.name}: top cell {summary['top']}, {summary['cells']} cells below it, "
          f"{summary['labels']} port labels in their pins, {summary['seconds']:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
