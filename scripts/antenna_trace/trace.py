#!/usr/bin/env python3
# Antenna marker trace of the top's merged layout
import argparse
import csv
import json
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

here = os.path.dirname(os.path.abspath(__file__))
parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build")
parser.add_argument("--scratch", default="build/antenna_trace")
parser.add_argument("--csv", default="build/antenna_trace/antenna_top_trace.csv")
parser.add_argument("--reuse-odb", action="store_true", help="keep the database figures of an earlier run")
parser.add_argument("--limit", type=float, default=200.0)
args = parser.parse_args()
os.makedirs(args.scratch, exist_ok=True)
started = time.time()


def say(message):
    print(f"trace [{time.time() - started:5.0f} s] {message}", flush=True)


def fail(message):
    print(f"trace: FAIL {message}", flush=True)
    sys.exit(1)


STAGES = ["m1", "v1", "m2", "v2", "m3", "v3", "m4", "v4", "m5", "tv1", "tm1", "tv2", "tm2"]
STAGE_NAMES = dict(zip(STAGES, ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                                "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]))

# Group the deck's markers by gate, as its verdict does
deck_dir = f"{args.build}/checks/layout/antenna_strict/kgde_top"
try:
    items = ElementTree.parse(f"{deck_dir}/antenna.lyrdb").getroot().find("items")
except (OSError, ElementTree.ParseError) as error:
    fail(f"no readable marker database: {error}")
if items is None:
    fail("the marker database has no items")
groups = {}
for item in items:
    rule = item.find("category").text.strip("'")
    values = [value.text for value in item.find("values")]
    polygon = next((value for value in values if value.startswith("polygon:")), None)
    figures = {}
    for value in values:
        if value.startswith("[#"):
            name, number = value[2:].split("] float: ")
            figures[name] = float(number)
    key = tuple(sorted((name, number) for name, number in figures.items() if not name.startswith("sum_")))
    worst = max((number for name, number in figures.items() if name.startswith("sum_") or name == "m1_ratio"), default=0.0)
    group = groups.setdefault(key, {"worst": 0.0, "where": polygon, "polygons": [], "rules": set(), "figures": {}})
    group["worst"] = max(group["worst"], worst)
    group["rules"].add(rule)
    group["figures"].update(figures)
    if polygon not in group["polygons"]:
        group["polygons"].append(polygon)


def polygon_box(text):
    points = [tuple(map(float, pair.split(","))) for pair in text.split("(", 1)[1].rsplit(")", 1)[0].split(";")]
    return [min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points)]


gates = []
for number, group in enumerate(sorted(groups.values(), key=lambda group: -group["worst"]), 1):
    gates.append({"group": number, "worst": round(group["worst"], 1), "box": polygon_box(group["where"]),
                  "polygons": [polygon_box(text) for text in group["polygons"]], "rules": sorted(group["rules"]),
                  "figures": group["figures"]})
say(f"{len(items)} markers, {len(gates)} gates in the marker database")
if not gates:
    fail("no gate in the marker database")

# Trace the databases in OpenROAD
gates_path = f"{args.scratch}/gates.json"
odb_path = f"{args.scratch}/odb.json"
with open(gates_path, "w") as handle:
    json.dump(gates, handle, indent=1)
if not (args.reuse_odb and os.path.exists(odb_path)):
    say("tracing the partition and top databases in OpenROAD")
    environment = dict(os.environ, TRACE_BUILD=args.build, TRACE_GATES=gates_path, TRACE_ODB=odb_path,
                       TRACE_SCRATCH=args.scratch)
    if os.path.exists(odb_path):
        os.remove(odb_path)
    run = subprocess.run(["openroad", "-threads", "4", "-python", "-no_splash", "-exit", f"{here}/trace_odb.py"],
                         env=environment, capture_output=True, text=True, timeout=3600)
    with open(f"{args.scratch}/trace_odb.log", "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.exists(odb_path):
        fail(f"trace_odb.py exited with {run.returncode}, see {args.scratch}/trace_odb.log")
with open(odb_path) as handle:
    records = json.load(handle)
if len(records) != len(gates):
    fail(f"the database trace holds {len(records)} of {len(gates)} gates")
say(f"database trace read for {len(records)} gates")

# Read the abstract's antenna figures by pin
abstract = {}
for lef in (f"{args.build}/kgde_eq/final/kgde_eq.lef", f"{args.build}/kgde_top/antenna/kgde_eq.lef"):
    with open(lef) as handle:
        text = handle.read()
    for name, body in re.findall(r"(?<=\n)  PIN (\S+)\n(.*?)\n  END \1\n", text, re.S):
        entry = abstract.setdefault(lef, {}).setdefault(name, {"partial": {}, "cut": {}})
        for kind, value, layer in re.findall(r"(ANTENNA\w+) ([\d.]+) LAYER (\S+) ;", body):
            if kind == "ANTENNAPARTIALMETALAREA":
                entry["partial"][layer] = float(value)
            elif kind == "ANTENNAPARTIALCUTAREA":
                entry["cut"][layer] = float(value)
            else:
                entry[kind] = (float(value), layer)
abstract_final = abstract[f"{args.build}/kgde_eq/final/kgde_eq.lef"]
if not abstract_final:
    fail("no pin read from the abstract")
abstract_run = abstract[f"{args.build}/kgde_top/antenna/kgde_eq.lef"]


# Layers of the kit's antenna deck
LAYERS = {"activ": (1, 0), "gatpoly": (5, 0), "cont": (6, 0), "nsd_block": (7, 21), "m1": (8, 0), "m2": (10, 0),
          "psd": (14, 0), "v1": (19, 0), "v2": (29, 0), "m3": (30, 0), "v3": (49, 0), "m4": (50, 0), "v4": (66, 0),
          "m5": (67, 0), "tv1": (125, 0), "tm1": (126, 0), "tv2": (133, 0), "tm2": (134, 0)}


def load(path):
    say(f"reading {path}")
    layout = kdb.Layout()
    layout.read(path)
    return layout


def window_regions(layout, cell, window):
    # Flatten every layer of the deck inside the window
    box = kdb.DBox(*window).to_itype(layout.dbu)
    regions = {}
    for name, (layer, datatype) in LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions[name] = kdb.Region()
            continue
        region = kdb.Region(cell.begin_shapes_rec_overlapping(index, box))
        region.merge()
        regions[name] = region
    activ_open = regions["activ"] - regions["gatpoly"]
    derived = {"gate": regions["gatpoly"] & regions["activ"], "poly": regions["gatpoly"],
               "diode": ((activ_open - (regions["psd"] + regions["nsd_block"])) + (activ_open & regions["psd"])).merged()}
    for name in ["cont"] + STAGES:
        derived[name] = regions[name]
    return derived


def flood(layout, regions, seed_box):
    # Follow the deck's connections stage by stage from the gate
    area_unit = layout.dbu ** 2
    seed = kdb.Region(kdb.DBox(*seed_box).to_itype(layout.dbu))
    chosen = {name: kdb.Region() for name in regions}
    chosen["poly"] = regions["poly"].interacting(seed)
    pairs = [("poly", "cont"), ("diode", "cont")]
    previous = "cont"
    result = []
    for stage in STAGES:
        pairs.append((previous, stage))
        previous = stage
        changed = True
        while changed:
            changed = False
            for a, b in pairs:
                for source, target in ((a, b), (b, a)):
                    grown = (chosen[target] + regions[target].interacting(chosen[source])).merged()
                    if grown.count() > chosen[target].count():
                        chosen[target] = grown
                        changed = True
        gate = (regions["gate"] & chosen["poly"]).area() * area_unit
        diode = chosen["diode"].area() * area_unit
        metal = chosen[stage].area() * area_unit
        ratio = 0.0 if diode > 0.16 else (metal / gate if gate else float("nan"))
        result.append({"stage": stage, "gate": gate, "diode": diode, "area": metal, "ratio": ratio,
                       "diodes": [[round(v * layout.dbu, 3) for v in (p.bbox().left, p.bbox().bottom, p.bbox().right, p.bbox().top)]
                                  for p in chosen["diode"].each()]})
    return result


def first_diode_stage(stages):
    for entry in stages:
        if entry["diode"] > 0.16:
            return entry
    return None


def overlap(a, b, margin=0.0):
    return a[0] - margin <= b[2] and b[0] - margin <= a[2] and a[1] - margin <= b[3] and b[1] - margin <= a[3]


def name_diffusion(boxes, candidates):
    names = []
    for box in boxes:
        hits = [name for name, cell_box in candidates if overlap(box, cell_box)]
        names.append(hits[0] if hits else f"unknown at {box[0]:.2f},{box[1]:.2f}")
    return sorted(set(names))


# Trace each gate through the partition's own layout
part_layout = load(f"{args.build}/kgde_eq/final.gds")
part_cell = part_layout.cell("kgde_eq")
if part_cell is None:
    fail("the partition layout has no cell kgde_eq")
for gate, record in zip(gates, records):
    x0, y0, x1, y1 = record["part_bbox"]
    window = [x0 - 5, y0 - 5, x1 + 5, y1 + 5]
    local = record["local"]
    seed = [local[0] - 0.01, local[1] - 0.01, local[0] + 0.01, local[1] + 0.01]
    regions = window_regions(part_layout, part_cell, window)
    stages = flood(part_layout, regions, seed)
    joined = first_diode_stage(stages)
    candidates = [(d["name"], d["local_box"]) for d in record["diodes"] + record["part_drivers"]]
    record["part_gds"] = {"stages": stages, "join": joined["stage"] if joined else None,
                          "credited": name_diffusion(joined["diodes"], candidates) if joined else []}
    say(f"gate {gate['group']}: partition layout joins a diffusion at "
        f"{STAGE_NAMES[joined['stage']] if joined else 'no layer'}: {', '.join(record['part_gds']['credited'])}")
del part_layout

# Trace each gate through the merged layout
top_layout = load(f"{args.build}/kgde_top/final.gds")
top_cell = top_layout.cell("kgde_top")
if top_cell is None:
    fail("the merged layout has no cell kgde_top")
for gate, record in zip(gates, records):
    if record.get("top_net") is None:
        record["top_gds"] = None
        continue
    x0, y0, x1, y1 = record["window"]
    window = [x0 - 5, y0 - 5, x1 + 5, y1 + 5]
    box = gate["box"]
    seed = [(box[0] + box[2]) / 2 - 0.01, (box[1] + box[3]) / 2 - 0.01, (box[0] + box[2]) / 2 + 0.01, (box[1] + box[3]) / 2 + 0.01]
    regions = window_regions(top_layout, top_cell, window)
    stages = flood(top_layout, regions, seed)
    joined = first_diode_stage(stages)
    candidates = [(f"{record['partition']}/{d['name']}", d["cell_box"]) for d in record["diodes"]]
    for member in record["top_members"]:
        if "inner_cells" in member:
            partition = member["name"].split("/")[0]
            candidates += [(f"{partition}/{cell['name']}", cell["cell_box"]) for cell in member["inner_cells"]
                           if not cell["master"].startswith("sg13g2_dlygate")]
        elif member["master"] != "kgde_eq":
            candidates.append((member["name"], member["cell_box"]))
    record["top_gds"] = {"stages": stages, "join": joined["stage"] if joined else None,
                         "credited": name_diffusion(joined["diodes"], candidates) if joined else []}
    matches = all(abs(entry["ratio"] - gate["figures"].get(f"{entry['stage']}_ratio", 0.0)) < 0.05 for entry in stages)
    record["top_gds"]["matches_deck"] = matches
    say(f"gate {gate['group']}: merged layout joins a diffusion at "
        f"{STAGE_NAMES[joined['stage']] if joined else 'no layer'}: {', '.join(record['top_gds']['credited'])}; "
        f"deck figures {'reproduced' if matches else 'NOT reproduced'}")

with open(f"{args.scratch}/trace.json", "w") as handle:
    json.dump({"gates": gates, "records": records}, handle, indent=1)


def first_joins(stages, candidates):
    joins = {}
    for entry in stages:
        for name in name_diffusion(entry["diodes"], candidates) if entry["diode"] > 0 else []:
            joins.setdefault(name, entry["stage"])
    return joins


def ratios(figures):
    return " ".join(f"{stage}={figures.get(stage, 0.0):.2f}" for stage in STAGES)


# Check the flow's own stage reports
stage_reports = {}
for stage in ("global_route", "detail_route", "eco_1", "eco_2", "eco_3", "eco_4"):
    path = f"{args.build}/kgde_top/reports/antennas_{stage}.rpt"
    if not os.path.exists(path):
        fail(f"no stage report {path}")
    with open(path) as handle:
        stage_reports[stage] = handle.read()
quiet = [stage for stage, text in stage_reports.items() if not text.strip()]
say(f"stage antenna reports with no violation: {', '.join(quiet)}")

# Rerun the flow's checker with the traced pins' diffusion taken out
flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    fail("FLOW_HOME is not set, so the tech LEF cannot be found")
pins = sorted({record["bterms"][0]["name"] for record in records if record["bterms"]})
with open(f"{args.build}/kgde_eq/final/kgde_eq.lef") as handle:
    text = handle.read()
pattern = "|".join(re.escape(pin) for pin in pins)
text, count = re.subn(rf"(?<=\n)  PIN ({pattern})\n.*?\n  END \1\n",
                      lambda match: re.sub(r"\n    ANTENNADIFFAREA [^\n]*", "", match.group(0)), text, flags=re.S)
if count != len(pins):
    fail(f"found {count} of {len(pins)} traced pins in the abstract")
with open(f"{args.scratch}/kgde_eq_without_diff.lef", "w") as handle:
    handle.write(text)
top_nets = sorted({record["top_net"] for record in records if record.get("top_net")})
lines = [f"read_lef {flow_home}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
         f"read_lef {args.build}/kgde_top/antenna/sg13g2_stdcell.lef",
         f"read_lef {args.build}/kgde_top/antenna/RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
         f"read_lef {args.scratch}/kgde_eq_without_diff.lef",
         f"read_def {args.build}/kgde_top/final.def"]
reports = {}
for number, net in enumerate(top_nets):
    reports[net] = f"{args.scratch}/without_diff_{number}.rpt"
    lines.append(f"check_antennas -net {{{net}}} -verbose -report_file {reports[net]}")
with open(f"{args.scratch}/without_diff.tcl", "w") as handle:
    handle.write("\n".join(lines) + "\n")
say(f"rerunning check_antennas on {len(top_nets)} top nets with {len(pins)} pins stripped of ANTENNADIFFAREA")
run = subprocess.run(["openroad", "-threads", "4", "-no_splash", "-exit", f"{args.scratch}/without_diff.tcl"],
                     capture_output=True, text=True, timeout=1800)
with open(f"{args.scratch}/without_diff.log", "w") as handle:
    handle.write(run.stdout + run.stderr)
if run.returncode != 0:
    fail(f"openroad exited with {run.returncode}, see {args.scratch}/without_diff.log")
without_diff = {}
for net, path in reports.items():
    if not os.path.exists(path):
        fail(f"no report {path} for {net}")
    with open(path) as handle:
        text = handle.read()
    for pin, body in re.findall(r"  Pin:\s+(\S+) \(kgde_eq\)\n(.*?)(?=\n  Pin:|\Z)", text, re.S):
        verdicts = []
        for layer, section in re.findall(r"    Layer: (\S+)\n(.*?)(?=\n    Layer:|\Z)", body, re.S):
            found = re.search(r"Cumulative area ratio:\s+([\d.]+)\n\s+Required ratio:\s+([\d.]+) \(Cumulative area\)( \(VIOLATED\))?", section)
            if found:
                verdicts.append(f"{layer}:{found.group(1)}/{found.group(2)}{' VIOLATED' if found.group(3) else ''}")
        without_diff[pin] = " ".join(verdicts)

# Write one row per gate
columns = ["gate", "deck_worst", "deck_first_rule", "gate_polygons", "partition", "partition_orient", "cell", "cell_master",
           "cell_orient", "cell_pin", "gate_local_xy", "partition_net", "partition_pin", "pin_direction", "pin_layer",
           "pin_box_local", "pin_box_top", "top_net", "top_driver", "top_driver_join_layer", "top_loads", "top_reaches_pin_on", "top_metal_um2",
           "partition_diode", "diode_local_xy", "diode_to_gate_um", "diode_to_pin_um", "post_cts_first_load",
           "diode_moved_from_load_um", "partition_driver",
           "partition_join_layer", "merged_diode_present", "merged_diode_join_layer", "merged_first_diffusion_layer",
           "merged_first_diffusion", "deck_ratio_by_layer", "deck_sum_by_layer", "gds_reproduces_deck",
           "openroad_pin_layers", "openroad_metal2_car", "openroad_metal2_required", "openroad_stage_reports",
           "openroad_without_pin_diff",
           "abstract_diff_area", "abstract_gate_area", "abstract_partial_metal", "abstract_partial_cut",
           "abstract_same_in_antenna_view"]
rows = []
for gate, record in zip(gates, records):
    figures = gate["figures"]
    deck_ratio = {stage: figures.get(f"{stage}_ratio", 0.0) for stage in STAGES}
    sums = {name: value for name, value in figures.items() if name.startswith("sum_")}
    first_rule = min(gate["rules"], key=lambda rule: STAGES.index({"Metal1": "m1", "Metal2": "m2", "Metal3": "m3",
                                                                   "Metal4": "m4", "Metal5": "m5", "TopMetal1": "tm1",
                                                                   "TopMetal2": "tm2"}[rule.split("_", 1)[1]]))
    bterm = record["bterms"][0] if record["bterms"] else None
    pin_name = bterm["name"] if bterm else ""
    if pin_name not in abstract_final:
        fail(f"pin {pin_name} is not in the abstract")
    lef = abstract_final[pin_name]
    same = lef == abstract_run.get(pin_name)
    diode = record["diodes"][0] if record["diodes"] else None
    partition = record["partition"]
    top_gds = record["top_gds"] or {"stages": [], "join": None}
    candidates = [(f"{partition}/{d['name']}", d["cell_box"]) for d in record["diodes"]]
    for member in record["top_members"]:
        if "inner_cells" in member:
            other = member["name"].split("/")[0]
            candidates += [(f"{other}/{cell['name']}", cell["cell_box"]) for cell in member["inner_cells"]
                           if not cell["master"].startswith("sg13g2_dlygate")]
        elif member["master"] != "kgde_eq":
            candidates.append((member["name"], member["cell_box"]))
    joins = first_joins(top_gds["stages"], candidates)
    diode_join = joins.get(f"{partition}/{diode['name']}") if diode else None
    first_layer = top_gds["join"]
    first_names = [name for name, stage in joins.items() if stage == first_layer]
    openroad = record.get("openroad", {})
    metal2 = {entry[3]: entry for entry in openroad.get("Metal2", [])}
    driver = [m for m in record["top_members"] if m["io"] == "OUTPUT"]
    loads = [m["name"] for m in record["top_members"] if m["io"] != "OUTPUT"]
    rows.append({
        "gate": gate["group"],
        "deck_worst": gate["worst"],
        "deck_first_rule": first_rule,
        "gate_polygons": " ".join(f"({b[0]},{b[1]};{b[2]},{b[3]})" for b in gate["polygons"]),
        "partition": partition,
        "partition_orient": record["orient"],
        "cell": record["cell"],
        "cell_master": record["master"],
        "cell_orient": record["cell_orient"],
        "cell_pin": record["pin"],
        "gate_local_xy": f"{record['local'][0]},{record['local'][1]}",
        "partition_net": record["net"],
        "partition_pin": pin_name,
        "pin_direction": bterm["io"] if bterm else "",
        "pin_layer": " ".join(sorted({shape["layer"] for shape in bterm["shapes"]})) if bterm else "",
        "pin_box_local": " ".join(f"({s['box'][0]},{s['box'][1]};{s['box'][2]},{s['box'][3]})" for s in bterm["shapes"]) if bterm else "",
        "pin_box_top": " ".join(f"({s['top'][0]},{s['top'][1]};{s['top'][2]},{s['top'][3]})" for s in bterm["shapes"]) if bterm else "",
        "top_net": record.get("top_net") or "",
        "top_driver": " ".join(f"{m['name']} ({m['master']})" for m in driver),
        "top_driver_join_layer": " ".join(STAGE_NAMES.get(joins.get(m["name"]), "none") for m in driver),
        "top_loads": " ".join(loads),
        "top_reaches_pin_on": " ".join(record.get("top_reach", [])),
        "top_metal_um2": " ".join(f"{layer}={area:.2f}" for layer, area in sorted(record.get("top_metal", {}).items())),
        "partition_diode": " ".join(d["name"] for d in record["diodes"]) or "none",
        "diode_local_xy": f"{diode['at'][0]},{diode['at'][1]}" if diode else "",
        "diode_to_gate_um": diode["to_gate"] if diode else "",
        "diode_to_pin_um": diode["to_pin"] if diode else "",
        "post_cts_first_load": (f"{record['post_cts_first_load']['name']} at {record['post_cts_first_load']['at'][0]},"
                                f"{record['post_cts_first_load']['at'][1]}") if record.get("post_cts_first_load") else "none",
        "diode_moved_from_load_um": diode.get("moved", "") if diode else "",
        "partition_driver": " ".join(d["name"] for d in record["part_drivers"]) or "none",
        "partition_join_layer": STAGE_NAMES.get(record["part_gds"]["join"], "none"),
        "merged_diode_present": "yes" if diode_join else "no",
        "merged_diode_join_layer": STAGE_NAMES.get(diode_join, "none"),
        "merged_first_diffusion_layer": STAGE_NAMES.get(first_layer, "none"),
        "merged_first_diffusion": " ".join(sorted(first_names)),
        "deck_ratio_by_layer": ratios(deck_ratio),
        "deck_sum_by_layer": " ".join(f"{name}={value:.1f}" for name, value in sorted(sums.items(), key=lambda kv: len(kv[0]))),
        "gds_reproduces_deck": "yes" if top_gds.get("matches_deck") else "no",
        "openroad_pin_layers": " ".join(f"{layer}:CAR={[e for e in entries if e[3] == 'Cumulative area'][0][1]}/"
                                        f"{[e for e in entries if e[3] == 'Cumulative area'][0][2]}"
                                        for layer, entries in openroad.items() if any(e[3] == "Cumulative area" for e in entries)),
        "openroad_metal2_car": metal2.get("Cumulative area", ["", ""])[1],
        "openroad_metal2_required": metal2.get("Cumulative area", ["", "", ""])[2],
        "openroad_stage_reports": "empty" if len(quiet) == len(stage_reports) else "see reports",
        "openroad_without_pin_diff": without_diff.get(f"{partition}/{pin_name}", "not reported"),
        "abstract_diff_area": f"{lef['ANTENNADIFFAREA'][0]} {lef['ANTENNADIFFAREA'][1]}" if "ANTENNADIFFAREA" in lef else "none",
        "abstract_gate_area": f"{lef['ANTENNAGATEAREA'][0]} {lef['ANTENNAGATEAREA'][1]}" if "ANTENNAGATEAREA" in lef else "none",
        "abstract_partial_metal": " ".join(f"{layer}={area}" for layer, area in sorted(lef.get("partial", {}).items())),
        "abstract_partial_cut": " ".join(f"{layer}={area}" for layer, area in sorted(lef.get("cut", {}).items())),
        "abstract_same_in_antenna_view": "yes" if same else "no",
    })

with open(args.csv, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=columns)
    writer.writeheader()
    writer.writerows(rows)
say(f"{len(rows)} rows written to {args.csv}")

# Print the short table
print(f"{'gate':>4} {'worst':>6} {'first':>7} {'place':<9} {'cell/pin':<16} {'partition pin':<14} {'top net':<14} "
      f"{'reach':<6} {'diode':<26} {'d/gate':>6} {'joins':<7} {'merged':<7} {'OR M2 CAR/req':>16}")
for row in rows:
    print(f"{row['gate']:>4} {row['deck_worst']:>6} {row['deck_first_rule'].split('_')[1]:>7} "
          f"{row['partition'] + ' ' + row['partition_orient']:<9} {row['cell'] + '/' + row['cell_pin']:<16} "
          f"{row['partition_pin']:<14} {row['top_net']:<14} {row['top_reaches_pin_on']:<6} {row['partition_diode']:<26} "
          f"{row['diode_to_gate_um']:>6} {row['partition_join_layer']:<7} {row['merged_diode_join_layer']:<7} "
          f"{str(row['openroad_metal2_car']) + '/' + str(row['openroad_metal2_required']):>16}")
unmatched = [row["gate"] for row in rows if row["gds_reproduces_deck"] != "yes"]
if unmatched:
    fail(f"the layout trace did not reproduce the deck's ratios for gates {unmatched}")
say("done")
