# Antenna figures of the abstract
import os
import re
import sys

import odb

design = os.environ["DESIGN"]
out = os.environ["OUT"]
lef_path = f"{out}/final/{design}.lef"

# Read the kit's own gate and diffusion areas, since the database holds
# the flow's antenna views, whose gate areas carry a charge
kit = {}
for path in os.environ["ANTENNA_SOURCES"].split():
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"]:
                pin = kit.setdefault((macro, words[1]), {"gate": 0.0, "diff": 0.0})
            elif words[:1] == ["END"] and pin is not None and len(words) == 2 and (macro, words[1]) in kit:
                pin = None
            elif pin is not None and words[:1] == ["ANTENNAGATEAREA"]:
                pin["gate"] += float(words[1])
            elif pin is not None and words[:1] == ["ANTENNADIFFAREA"]:
                pin["diff"] += float(words[1])

db = odb.dbDatabase.create()
odb.read_db(db, f"{out}/final.odb")
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()


def net_areas(net):
    metal = {}
    cut = {}
    wire = net.getWire()
    if wire is None:
        return metal, cut
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if not item.isVia():
                name = item.getTechLayer().getName()
                metal[name] = metal.get(name, 0.0) + item.getDX() * item.getDY() / units**2
                continue
            via = item.getTechVia() or item.getVia()
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is None:
                    continue
                areas = cut if layer.getType() == "CUT" else metal
                areas[layer.getName()] = areas.get(layer.getName(), 0.0) + box.getDX() * box.getDY() / units**2
    return metal, cut


# Routing levels of the technology's layers, for the join test below
levels = {layer.getName(): layer.getRoutingLevel() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"}


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def port_level(bterm):
    return max(levels[box.getTechLayer().getName()] for pin in bterm.getBPins() for box in pin.getBoxes())


def joined_below(net, bterm, iterm, top=None):
    """Whether the pin of iterm reaches the port through the net's wire on
    layers no higher than top, the port's own by default, as the deck joins
    them"""
    if top is None:
        top = port_level(bterm)
    shapes = []
    wire = net.getWire()
    if wire is None:
        return False
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            rect = (item.xMin(), item.yMin(), item.xMax(), item.yMax())
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                bottom, upper = via.getBottomLayer().getName(), via.getTopLayer().getName()
                if levels[upper] <= top:
                    shapes.append(({levels[bottom], levels[upper]}, rect))
            elif levels[item.getTechLayer().getName()] <= top:
                shapes.append(({levels[item.getTechLayer().getName()]}, rect))
    port = [({levels[box.getTechLayer().getName()]}, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            for pin in bterm.getBPins() for box in pin.getBoxes()]
    target = [({levels[layer.getName()]}, (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
              for layer, rect in iterm.getGeometries() if layer.getType() == "ROUTING"]
    if not target:
        sys.exit(f"abstract_antenna: {iterm.getInst().getName()}/{iterm.getMTerm().getName()} has no pin shape")

    # Grow the set joined to the port until it reaches the pin or stops
    reached = list(port)
    rest = shapes
    while True:
        if any(layers & other_layers and touches(rect, other) for layers, rect in reached for other_layers, other in target):
            return True
        grown = [item for item in rest if any(item[0] & layers and touches(item[1], rect) for layers, rect in reached)]
        if not grown:
            return False
        reached += grown
        rest = [item for item in rest if item not in grown]


# Read the router's patches from the DEF, since the wire walk skips them
with open(f"{out}/final.def") as handle:
    nets = handle.read().split("\nNETS ", 1)[1]
patches = {}
for entry in re.finditer(r"^    - \S+ \( PIN (\S+) \).*?;$", nets, re.S | re.M):
    for layer, *corners in re.findall(r"NEW (\S+) \( \S+ \S+ \) RECT \( (\S+) (\S+) (\S+) (\S+) \)", entry.group(0)):
        x0, y0, x1, y1 = (int(corner) for corner in corners)
        areas = patches.setdefault(entry.group(1), {})
        areas[layer] = areas.get(layer, 0.0) + (x1 - x0) * (y1 - y0) / units**2

# Count each signal pin's gates, diffusion and wires inside
figures = {}
late_diffusion = []
for bterm in block.getBTerms():
    if bterm.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    net = bterm.getNet()
    gate = diff = 0.0
    join = None
    for iterm in net.getITerms():
        key = (iterm.getInst().getMaster().getName(), iterm.getMTerm().getName())
        if key not in kit:
            sys.exit(f"abstract_antenna: {key[0]}/{key[1]} is in no kit LEF")
        if iterm.isInputSignal():
            gate += kit[key]["gate"]

        # Count an input's diode only where it joins the port on the port's
        # layer or below: the top's checker credits it from the port's layer
        # up, and a gate inside meets the top's wire there before a higher
        # join. An output's driver is counted as before.
        if kit[key]["diff"] > 0:
            if bterm.getIoType() != "INPUT" or joined_below(net, bterm, iterm):
                diff += kit[key]["diff"]
            else:
                level = next((level for level in range(port_level(bterm) + 1, max(levels.values()) + 1)
                              if joined_below(net, bterm, iterm, level)), None)
                if level is not None and (join is None or level < join):
                    join = level
                late_diffusion.append(f"{bterm.getName()} {iterm.getInst().getName()} joins on routing level {level}")
    metal, cut = net_areas(net)
    for layer, area in patches.get(bterm.getName(), {}).items():
        metal[layer] = metal.get(layer, 0.0) + area
    if not metal and net.getITermCount():
        sys.exit(f"abstract_antenna: {bterm.getName()} has loads but no routed wire")

    # A gate inside meets the top's wire with the inside metal below the
    # layer where a diode joins, and with all of it where none does
    exposed = sum(area for layer, area in metal.items() if join is None or levels.get(layer, 0) < join)
    figures[bterm.getName()] = (gate, diff, metal, cut, exposed)

# Write them into each pin, ahead of its port
with open(lef_path) as handle:
    text = handle.read()
written = 0


def add_figures(match):
    global written
    head, name, port = match.group(1), match.group(2), match.group(3)
    if name not in figures:
        return match.group(0)
    gate, diff, metal, cut, exposed = figures[name]
    layer = re.search(r"LAYER (\S+) ;", port).group(1)
    lines = [f"    ANTENNAPARTIALMETALAREA {area:.4f} LAYER {metal_layer} ;" for metal_layer, area in sorted(metal.items())]
    lines += [f"    ANTENNAPARTIALCUTAREA {area:.4f} LAYER {cut_layer} ;" for cut_layer, area in sorted(cut.items())]
    if diff > 0:
        lines.append(f"    ANTENNADIFFAREA {diff:.4f} LAYER {layer} ;")
    if gate > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;")
        if diff == 0:
            lines.append(f"      ANTENNAMAXAREACAR {exposed / gate:.4f} LAYER {layer} ;")
    written += 1
    return head + "\n".join(lines) + "\n" + port


pattern = re.compile(r"(?<=\n)(  PIN (\S+)\n(?:    (?:DIRECTION|USE) [^\n]*\n)+)(    PORT\n.*?\n  END \2\n)", re.S)
text = pattern.sub(add_figures, text)
if written != len(figures):
    sys.exit(f"abstract_antenna: figures written for {written} of {len(figures)} signal pins")
with open(lef_path, "w") as handle:
    handle.write(text)
print(f"abstract_antenna: {lef_path}: figures for {written} signal pins")
print(f"abstract_antenna: diffusion left out where it joins above the port's layer: {len(late_diffusion)}")
for line in late_diffusion:
    print(f"  {line}")
