#!/usr/bin/env python3
# Abstract antenna figures against the routed DEF
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--pins", nargs="+", required=True)
parser.add_argument("--spoil", action="store_true", help="drop one wire of the first pin, to see the check fail")
parser.add_argument("--tolerance", type=float, default=0.02)
args = parser.parse_args()

# Read the layers' widths and the vias' shapes from the technology LEF
widths = {}
kinds = {}
vias = {}
with open(args.tech_lef) as handle:
    tech = handle.read()
for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", tech, re.S | re.M):
    kind = re.search(r"TYPE\s+(\S+)", match.group(2))
    kinds[match.group(1)] = kind.group(1) if kind else ""
    width = re.search(r"^\s*WIDTH\s+([\d.]+)", match.group(2), re.M)
    if width:
        widths[match.group(1)] = float(width.group(1))
for match in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^\s*END \1", tech, re.S | re.M | re.I):
    shapes = []
    for layer_match in re.finditer(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", match.group(2)):
        for rect in re.finditer(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", layer_match.group(2)):
            x0, y0, x1, y1 = map(float, rect.groups())
            shapes.append((layer_match.group(1), (x1 - x0) * (y1 - y0)))
    vias[match.group(1)] = shapes

# Read the abstract's figures
with open(args.lef) as handle:
    lef = handle.read()
stated = {}
for name in args.pins:
    block = re.search(r"^  PIN " + re.escape(name) + r"\n(.*?)^    PORT", lef, re.S | re.M)
    if block is None:
        sys.exit(f"FAIL abstract_antenna_check: pin {name} is not in {args.lef}")
    figures = {}
    for kind, area, layer in re.findall(r"ANTENNAPARTIAL(METAL|CUT)AREA ([\d.]+) LAYER (\S+)", block.group(1)):
        figures[layer] = float(area)
    if not figures:
        sys.exit(f"FAIL abstract_antenna_check: pin {name} states no partial areas")
    stated[name] = figures

# Count each pin's net from the DEF: wires at their width with the default
# half-width extension, patches, and the vias' shapes
with open(args.def_path) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
nets = text[text.index("\nNETS "):]
counted = {}
for name in args.pins:
    entry = re.search(r"\n    - \S+ \( PIN " + re.escape(name) + r" \).*?;\n", nets, re.S)
    if entry is None:
        sys.exit(f"FAIL abstract_antenna_check: no net of pin {name} in {args.def_path}")
    areas = {}
    pieces = re.split(r"\+ ROUTED|\bNEW\b", entry.group(0))[1:]
    if args.spoil and name == args.pins[0]:
        pieces = pieces[1:]
    for piece in pieces:
        tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        points = []
        position = 1
        while position < len(tokens) and tokens[position] == "(":
            end = tokens.index(")", position)
            points.append(tokens[position + 1:end])
            position = end + 1
        rest = tokens[position:]
        if rest and rest[0] == "RECT":
            x0, y0, x1, y1 = (float(value) / units for value in rest[2:6])
            areas[layer] = areas.get(layer, 0.0) + (x1 - x0) * (y1 - y0)
        elif rest and rest[0] in vias:
            for via_layer, area in vias[rest[0]]:
                areas[via_layer] = areas.get(via_layer, 0.0) + area
        elif rest and rest[0] not in (";", "+"):
            sys.exit(f"FAIL abstract_antenna_check: unparsed route of {name}: {' '.join(tokens[:12])}")
        if len(points) == 2:
            width = widths[layer]
            (x0, y0, *first), (x1, y1, *second) = points
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            length = (abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))) / units
            extension = sum(float(value[0]) / units if value else width / 2 for value in (first, second))
            areas[layer] = areas.get(layer, 0.0) + width * (length + extension)
    counted[name] = areas

# Compare layer by layer
failed = 0
for name in args.pins:
    for layer in sorted(set(stated[name]) | set(counted[name])):
        left = stated[name].get(layer, 0.0)
        right = counted[name].get(layer, 0.0)
        verdict = "ok" if abs(left - right) <= args.tolerance * max(left, right) + 0.005 else "DIFFERS"
        failed += verdict != "ok"
        print(f"  {name:24} {layer:10} abstract {left:9.4f}  DEF {right:9.4f}  {verdict}")
if failed:
    sys.exit(f"FAIL abstract_antenna_check: {failed} figures differ from the DEF's count")
print(f"pass abstract_antenna_check: {len(args.pins)} pins agree with the DEF within {args.tolerance:.0%}")
