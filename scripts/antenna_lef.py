#!/usr/bin/env python3
# Antenna views of the kit's LEFs
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--limit", type=float, default=200.0)
parser.add_argument("--margin", type=float, default=0.0, help="percent of the limit kept free")
args = parser.parse_args()

with open(args.source) as handle:
    lines = handle.read().split("\n")


def polygon_area(points):
    pairs = list(zip(points[0::2], points[1::2]))
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(pairs, pairs[1:] + pairs[:1]))) / 2


# Read each pin's gate area, inside ratio and port shapes by layer
pins = []
pin = None
in_port = False
layer = None
for number, line in enumerate(lines):
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "MACRO" and len(words) == 2:
        macro = words[1]
    elif words[0] == "PIN" and len(words) == 2:
        pin = {"macro": macro, "name": words[1], "gate": {}, "car": {}, "port": {}, "diff": False}
        pins.append(pin)
    elif pin is None:
        continue
    elif words[0] == "END" and words[1:2] == [pin["name"]]:
        pin = None
    elif words[0] == "END" and in_port:
        in_port = False
    elif words[0] == "PORT":
        in_port = True
    elif in_port and words[0] == "LAYER":
        layer = words[1]
    elif in_port and words[0] == "RECT":
        x0, y0, x1, y1 = map(float, words[-4:])
        pin["port"][layer] = pin["port"].get(layer, 0.0) + (x1 - x0) * (y1 - y0)
    elif in_port and words[0] == "POLYGON":
        pin["port"][layer] = pin["port"].get(layer, 0.0) + polygon_area([float(w) for w in words[1:]])
    elif in_port:
        sys.exit(f"antenna_lef: {args.source}:{number + 1}: unparsed port statement: {line.strip()}")
    elif words[0] == "ANTENNADIFFAREA":
        pin["diff"] = True
    elif words[0] in ("ANTENNAGATEAREA", "ANTENNAMAXAREACAR"):
        if len(words) != 4 or words[2] != "LAYER":
            sys.exit(f"antenna_lef: {args.source}:{number + 1}: no layer named: {line.strip()}")
        if words[0] == "ANTENNAGATEAREA":
            pin["gate"][words[3]] = (number, float(words[1]))
        else:
            pin["car"][words[3]] = float(words[1])

# Charge each gate with the ratio that the view's own metal puts on it.
# OpenROAD's checker ignores ANTENNAMAXAREACAR and never counts a pin's
# port shapes, so it judged the outside wires against the whole limit.
# Scaling the gate area by (limit - inside - margin) / limit turns its test
# "outside <= limit" into "outside + inside <= limit - margin" wherever no
# diffusion is joined, the case that the limit governs. A pin whose own
# diffusion protects its gates keeps its area.
scaled = 0
worst = (0.0, "")
for pin in pins:
    if pin["diff"]:
        continue
    for layer, (number, area) in pin["gate"].items():
        if layer in pin["car"]:
            inside = pin["car"][layer]
        else:
            inside = sum(pin["port"].values()) / area
        free = args.limit * (1 - args.margin / 100) - inside
        if free <= 0:
            sys.exit(f"antenna_lef: {args.source}: {pin['macro']}/{pin['name']} is at {inside:.1f} inside, over the limit")
        words = lines[number].split()
        words[1] = f"{area * free / args.limit:.6f}"
        lines[number] = lines[number][: len(lines[number]) - len(lines[number].lstrip())] + " ".join(words)
        scaled += 1
        worst = max(worst, (inside, f"{pin['macro']}/{pin['name']}"))

with open(args.target, "w") as handle:
    handle.write("\n".join(lines))
print(f"antenna_lef: {args.target}: {scaled} gate areas charged, largest inside ratio {worst[0]:.1f} at {worst[1]}")
