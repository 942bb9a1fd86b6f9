# Antenna marker trace through the databases
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["TRACE_BUILD"]
gates_path = os.environ["TRACE_GATES"]
out_path = os.environ["TRACE_ODB"]
scratch = os.environ["TRACE_SCRATCH"]
units = 1000


def um(value):
    return round(value / units, 3)


def box_um(rect):
    return [um(rect.xMin()), um(rect.yMin()), um(rect.xMax()), um(rect.yMax())]


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def wire_shapes(net):
    # Collect each wire and via box of a net, in database units
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if not shape.isVia():
                shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), False))
                continue
            via = shape.getTechVia() or shape.getVia()
            x, y = item.point.x(), item.point.y()
            for part in via.getBoxes():
                layer = part.getTechLayer()
                if layer is not None:
                    shapes.append((layer.getName(), x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax(), True))
    return shapes


def layer_areas(shapes):
    areas = {}
    for layer, x0, y0, x1, y1, _ in shapes:
        areas[layer] = round(areas.get(layer, 0.0) + (x1 - x0) * (y1 - y0) / units**2, 4)
    return areas


def shapes_bbox(shapes, extra=()):
    boxes = [shape[1:5] for shape in shapes] + list(extra)
    if not boxes:
        return None
    return [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]


with open(gates_path) as handle:
    gates = json.load(handle)

# Read the partition
print("trace_odb: reading the partition database", flush=True)
part_tech = Tech()
part_design = Design(part_tech)
part_design.readDb(f"{build}/kgde_eq/final.odb")
part = part_design.getBlock()
width = part.getBBox().xMax()
height = part.getBBox().yMax()

# Read the partition before its global route, where the port diodes were placed
print("trace_odb: reading the partition's post-CTS database", flush=True)
early_tech = Tech()
early_design = Design(early_tech)
early_design.readDb(f"{build}/kgde_eq/post_cts.odb")
early = early_design.getBlock()

# Read the top
print("trace_odb: reading the top database", flush=True)
top_tech = Tech()
top_design = Design(top_tech)
top_design.readDb(f"{build}/kgde_top/final.odb")
top = top_design.getBlock()
places = {}
for inst in top.getInsts():
    if inst.getMaster().getName() == "kgde_eq":
        x, y = inst.getOrigin()
        places[inst.getName()] = (inst.getOrient(), x, y)


def to_local(name, x, y):
    orient, ox, oy = places[name]
    if orient == "R0":
        return x - ox, y - oy
    if orient == "MX":
        return x - ox, oy - y
    sys.exit(f"trace_odb: orientation {orient} of {name} is not handled")


def to_top(name, x, y):
    orient, ox, oy = places[name]
    if orient == "R0":
        return x + ox, y + oy
    return x + ox, oy - y


def box_to_top(name, box):
    x0, y0 = to_top(name, box[0], box[1])
    x1, y1 = to_top(name, box[2], box[3])
    return [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]


# Find each gate's partition instance and cell
points = []
for gate in gates:
    x0, y0, x1, y1 = gate["box"]
    x, y = (x0 + x1) / 2 * units, (y0 + y1) / 2 * units
    where = None
    for name, (orient, ox, oy) in places.items():
        lx, ly = to_local(name, x, y)
        if 0 <= lx <= width and 0 <= ly <= height:
            where = (name, lx, ly)
    if where is None:
        sys.exit(f"trace_odb: gate at {gate['box']} lies in no partition")
    points.append(where)

cells = [None] * len(points)
for inst in part.getInsts():
    box = inst.getBBox()
    for index, (name, lx, ly) in enumerate(points):
        if box.xMin() <= lx <= box.xMax() and box.yMin() <= ly <= box.yMax() and inst.getMaster().getType() != "CORE_SPACER":
            cells[index] = inst


def iterm_box(iterm):
    box = iterm.getBBox()
    return [box.xMin(), box.yMin(), box.xMax(), box.yMax()]


def inst_box(inst):
    box = inst.getBBox()
    return [box.xMin(), box.yMin(), box.xMax(), box.yMax()]


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def distance(a, b):
    (ax, ay), (bx, by) = centre(a), centre(b)
    return um(abs(ax - bx) + abs(ay - by))


records = []
for gate, (name, lx, ly), inst in zip(gates, points, cells):
    if inst is None:
        sys.exit(f"trace_odb: no cell under the gate at {gate['box']}")
    record = {"group": gate["group"], "partition": name, "orient": places[name][0], "local": [um(lx), um(ly)],
              "cell": inst.getName(), "master": inst.getMaster().getName(), "cell_orient": inst.getOrient()}

    # Pick the input pin whose shape lies nearest the gate
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
    if not inputs:
        sys.exit(f"trace_odb: {inst.getName()} has no input pin")
    inputs.sort(key=lambda iterm: abs(centre(iterm_box(iterm))[0] - lx))
    iterm = inputs[0]
    net = iterm.getNet()
    record["pin"] = iterm.getMTerm().getName()
    record["net"] = net.getName()
    gate_box = iterm_box(iterm)

    # Partition pin on the net
    bterms = []
    for bterm in net.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append({"layer": box.getTechLayer().getName(), "box": box_um(box),
                              "top": [um(v) for v in box_to_top(name, [box.xMin(), box.yMin(), box.xMax(), box.yMax()])]})
        bterms.append({"name": bterm.getName(), "io": bterm.getIoType(), "shapes": boxes})
    record["bterms"] = bterms

    # Diodes and drivers on the partition net
    part_shapes = wire_shapes(net)
    diodes = []
    drivers = []
    extra = [gate_box]
    for other in net.getITerms():
        other_inst = other.getInst()
        box = iterm_box(other)
        extra.append(box)
        entry = {"name": other_inst.getName(), "master": other_inst.getMaster().getName(),
                 "at": [um(v) for v in centre(box)], "top_box": [um(v) for v in box_to_top(name, box)],
                 "cell_box": [um(v) for v in box_to_top(name, inst_box(other_inst))],
                 "local_box": [um(v) for v in inst_box(other_inst)]}
        if other_inst.getMaster().getType() == "CORE_ANTENNACELL":
            pin_box = [int(v * units) for v in bterms[0]["shapes"][0]["box"]] if bterms and bterms[0]["shapes"] else None
            entry["to_gate"] = distance(box, gate_box)
            entry["to_pin"] = distance(box, pin_box) if pin_box else None
            diodes.append(entry)
        elif other.isOutputSignal():
            drivers.append(entry)
    # Compare each diode with the load whose location it was given
    early_bterm = early.findBTerm(bterms[0]["name"]) if bterms else None
    early_loads = early_bterm.getNet().getITerms() if early_bterm and early_bterm.getNet() else []
    if early_loads:
        load = early_loads[0].getInst()
        lx0, ly0 = load.getLocation()
        record["post_cts_first_load"] = {"name": load.getName(), "master": load.getMaster().getName(), "at": [um(lx0), um(ly0)]}
        for entry in diodes:
            dx0, dy0 = part.findInst(entry["name"]).getLocation()
            entry["moved"] = um(abs(dx0 - lx0) + abs(dy0 - ly0))
    record["diodes"] = diodes
    record["part_drivers"] = drivers
    record["part_metal"] = layer_areas(part_shapes)
    bbox = shapes_bbox(part_shapes, extra)
    record["part_bbox"] = [um(v) for v in bbox]
    record["part_bbox_top"] = [um(v) for v in box_to_top(name, bbox)]
    record["gate_top_box"] = [um(v) for v in box_to_top(name, gate_box)]

    # Top net on the partition pin
    top_iterm = top.findInst(name).findITerm(bterms[0]["name"]) if bterms else None
    if top_iterm is None or top_iterm.getNet() is None:
        record["top_net"] = None
        records.append(record)
        continue
    top_net = top_iterm.getNet()
    record["top_net"] = top_net.getName()
    top_shapes = wire_shapes(top_net)
    record["top_metal"] = layer_areas([shape for shape in top_shapes if not shape[5]])
    record["top_via_metal"] = layer_areas(top_shapes)
    pins = [[int(v * units) for v in shape["top"]] for bterm in bterms for shape in bterm["shapes"]]
    reach = sorted({shape[0] for shape in top_shapes for pin in pins if overlaps(shape[1:5], pin)})
    record["top_reach"] = reach
    members = []
    boxes = []
    for other in top_net.getITerms():
        other_inst = other.getInst()
        box = iterm_box(other)
        members.append({"name": f"{other_inst.getName()}/{other.getMTerm().getName()}", "master": other_inst.getMaster().getName(),
                        "io": other.getIoType(), "at": [um(v) for v in centre(box)], "top_box": [um(v) for v in box],
                        "cell_box": [um(v) for v in inst_box(other_inst)]})
        if other_inst.getMaster().getName() == "kgde_eq" and other_inst.getName() != name:
            inner = part.findBTerm(other.getMTerm().getName()).getNet()
            inner_box = shapes_bbox(wire_shapes(inner), [iterm_box(i) for i in inner.getITerms()])
            boxes.append(box_to_top(other_inst.getName(), inner_box))
            members[-1]["inner_net"] = inner.getName()
            members[-1]["inner_cells"] = [{"name": i.getInst().getName(), "master": i.getInst().getMaster().getName(),
                                           "top_box": [um(v) for v in box_to_top(other_inst.getName(), iterm_box(i))],
                                           "cell_box": [um(v) for v in box_to_top(other_inst.getName(), inst_box(i.getInst()))]}
                                          for i in inner.getITerms()]
        else:
            boxes.append(box)
    record["top_members"] = members
    record["top_bterms"] = [bterm.getName() for bterm in top_net.getBTerms()]
    for bterm in top_net.getBTerms():
        boxes.append([bterm.getBBox().xMin(), bterm.getBBox().yMin(), bterm.getBBox().xMax(), bterm.getBBox().yMax()])
    boxes.append(box_to_top(name, bbox))
    record["window"] = [um(v) for v in shapes_bbox(top_shapes, boxes)]

    # Run the flow's checker on the top net
    report = f"{scratch}/check_antennas_{re.sub(r'[^A-Za-z0-9_]', '_', top_net.getName())}.rpt"
    top_design.evalTclString(f"check_antennas -net {{{top_net.getName()}}} -verbose -report_file {report}")
    with open(report) as handle:
        text = handle.read()
    record["openroad_report"] = report
    section = re.search(rf"  Pin:\s+{re.escape(name)}/{re.escape(bterms[0]['name'])} \(kgde_eq\)\n(.*?)(?=\n  Pin:|\Z)", text, re.S)
    figures = {}
    if section:
        for layer, body in re.findall(r"    Layer: (\S+)\n(.*?)(?=\n    Layer:|\Z)", section.group(1), re.S):
            numbers = re.findall(r"(Partial|Cumulative) area ratio:\s+([\d.]+)\n\s+Required ratio:\s+([\d.]+) \((\w[\w ]*)\)", body)
            figures[layer] = [[kind, float(value), float(required), what] for kind, value, required, what in numbers]
    record["openroad"] = figures
    records.append(record)
    print(f"trace_odb: group {gate['group']} {name}/{inst.getName()}/{record['pin']} net {net.getName()} top {top_net.getName()}", flush=True)

with open(out_path, "w") as handle:
    json.dump(records, handle, indent=1)
print(f"trace_odb: {len(records)} gates written to {out_path}", flush=True)
