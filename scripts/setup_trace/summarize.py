# Setup trace tables from the trace files
import math
import re
import sys
from collections import defaultdict

LINE = re.compile(r"^\s*(?:(\d+)\s+(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")
NET = re.compile(r"^\s+(\S+) \(net\)\s*$")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_")


def parse_paths(path):
    """Split a report into paths of points and summary values."""
    paths = []
    current = None
    with open(path) as file:
        for line in file:
            if line.startswith("Startpoint:"):
                current = {"start": line.split()[1], "points": [], "capture": [], "in_capture": False, "net": None}
                paths.append(current)
                continue
            if current is None:
                continue
            if line.startswith("Endpoint:"):
                current["end"] = line.split()[1]
            match = LINE.match(line)
            if match:
                fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
                point = dict(fanout=fanout, cap=cap, slew=float(slew), delay=float(delay), time=float(time), pin=pin, cell=cell, net=current["net"])
                (current["capture"] if current["in_capture"] else current["points"]).append(point)
                continue
            match = NET.match(line)
            if match:
                current["net"] = match.group(1)
            if "data arrival time" in line:
                current["in_capture"] = True
            for key in ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "data required time", "slack"):
                if key in line and key not in current:
                    numbers = re.findall(r"-?\d+\.\d+", line)
                    if numbers:
                        current[key] = float(numbers[0])
            if "clock clk (rise edge)" in line and current["in_capture"]:
                current["edge"] = float(re.findall(r"-?\d+\.\d+", line)[-1])
    return paths


def stages(path):
    """Pair each cell's input pin with its output pin along the data path."""
    points = path["points"]
    start = next(i for i, p in enumerate(points) if p["pin"].endswith("/CLK") and p["fanout"] is None and i > 0 and not p["cell"].startswith("sg13g2_buf") and not p["cell"].startswith("sg13g2_slgcp"))
    launch = points[start]["time"]
    rows = []
    previous_time = launch
    wire = 0.0
    for point in points[start + 1:]:
        instance = point["pin"].rsplit("/", 1)[0]
        if point["fanout"] is None:
            wire = point["delay"]
            if point is points[-1]:
                rows.append(dict(instance=instance, cell=point["cell"], fanout="", cap="", slew=point["slew"], wire=wire, delay=0.0, time=point["time"], pin=point["pin"]))
            continue
        rows.append(dict(instance=instance, cell=point["cell"], fanout=point["fanout"], cap=point["cap"], slew=point["slew"], wire=wire if rows else 0.0, delay=point["delay"], time=point["time"], pin=point["pin"], net=point["net"]))
        wire = 0.0
    return launch, rows


def group(rows):
    """Name the path's sections from the select register to the end register."""
    names = []
    section = "select register"
    for index, row in enumerate(rows):
        cell = row["cell"]
        if index == 0:
            names.append("select register")
            section = "select buffer tree"
            continue
        if index == len(rows) - 1:
            names.append("end register")
            continue
        if section == "select buffer tree" and not BUFFER.match(cell):
            section = "mux"
        elif section == "mux" and "o21ai" in rows[index - 1]["cell"]:
            section = "multiplicand fanout"
        if section == "multiplicand fanout" and not BUFFER.match(cell):
            section = "Booth selection"
        elif section == "Booth selection" and (re.search(r"x(n)?or2", rows[index - 1]["cell"]) or names.count("Booth selection") == 3):
            section = "partial-product sum"
        names.append(section)
    return names


def path_table(path, title):
    launch, rows = stages(path)
    names = group(rows)
    print(f"\n{title}: {path['start']} -> {path['end']} slack {path.get('slack')}")
    print(f"{'section':22} {'instance':32} {'cell':22} {'fo':>3} {'cap':>6} {'slew':>6} {'wire':>6} {'cell':>6} {'arrival':>7}")
    totals = defaultdict(lambda: [0.0, 0.0])
    for name, row in zip(names, rows):
        print(f"{name:22} {row['instance']:32} {row['cell']:22} {row['fanout']:>3} {row['cap']:>6} {row['slew']:6.3f} {row['wire']:6.3f} {row['delay']:6.3f} {row['time']:7.3f}")
        totals[name][0] += row["wire"]
        totals[name][1] += row["delay"]
    print(f"launch clock latency {launch:.3f}")
    capture = path["capture"]
    capture_pin = capture[-1]["time"] if capture else float("nan")
    edge = path.get("edge", 0.0)
    print(f"capture clock latency {capture_pin - edge:.3f} (edge {edge:.3f}), skew {capture_pin - edge - launch:+.3f}, uncertainty {path.get('clock uncertainty')}, CRPR {path.get('clock reconvergence pessimism')}, setup {path.get('library setup time')}")
    for name in dict.fromkeys(names):
        wire, cell = totals[name]
        print(f"  total {name:22} wire {wire:6.3f} cell {cell:6.3f} sum {wire + cell:6.3f}")
    return rows


def read_cells(directory):
    macros, diodes, registers = {}, [], {}
    with open(f"{directory}/cells.tsv") as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "macro":
                macros[fields[1]] = tuple(map(float, fields[3:7]))
            elif fields[0] == "diode":
                diodes.append((fields[1], fields[2], float(fields[3]), float(fields[4]), fields[5].split(",") if len(fields) > 5 else []))
            else:
                registers[fields[1]] = (fields[2], float(fields[3]), float(fields[4]), fields[5] if len(fields) > 5 else "")
    return macros, diodes, registers


def macro_distance(x, y, box):
    dx = max(box[0] - x, 0, x - box[2])
    dy = max(box[1] - y, 0, y - box[3])
    return math.hypot(dx, dy)


def unescape(name):
    return name.replace("\\", "")


def end_registers(directory, count):
    macros, diodes, registers = read_cells(directory)
    registers = {unescape(k): v for k, v in registers.items()}
    nets = defaultdict(list)
    with open(f"{directory}/register_nets.tsv") as file:
        for line in file:
            reg, pin, net, other, other_pin, master, x, y = line.rstrip("\n").split("\t")
            nets[(unescape(reg), pin)].append((unescape(other), other_pin, master, float(x), float(y)))
    start = registers["u_history.forward_s3_reg"]
    print(f"\nforward_s3_reg at {start[1]:.1f} {start[2]:.1f}")
    with open(f"{directory}/forward_endpoints.tsv") as file:
        ends = [line.split("\t") for line in file][:count]
    print(f"{'end register':34} {'slack':>6} {'x':>7} {'y':>7} {'D drv':>14} {'dist':>6} {'to s3':>6} {'Q fo':>4} {'load ctr':>14} {'far':>6} {'scan in':>24} {'scan out':>24} {'macro':>22}")
    for pin, slack in ends:
        reg = unescape(pin).rsplit("/", 1)[0]
        master, x, y, _ = registers[reg]
        drivers = [n for n in nets[(reg, "D")] if n[1] in ("Y", "X", "Q")]
        driver = drivers[0] if drivers else ("-", "", "", float("nan"), float("nan"))
        loads = [n for n in nets[(reg, "Q")]]
        scan_in = [n for n in nets[(reg, "SCD")] if n[1] in ("Y", "X", "Q")]
        scan_out = [n for n in loads if n[1] == "SCD"]
        logic = [n for n in loads if n[1] != "SCD"]
        cx = sum(n[3] for n in logic) / len(logic) if logic else float("nan")
        cy = sum(n[4] for n in logic) / len(logic) if logic else float("nan")
        far = max((abs(n[3] - x) + abs(n[4] - y) for n in logic), default=float("nan"))
        near = sorted((macro_distance(x, y, box), name) for name, box in macros.items())
        d_driver = abs(driver[3] - x) + abs(driver[4] - y)
        d_start = abs(start[1] - x) + abs(start[2] - y)
        scan_in_text = f"{scan_in[0][0]}@{abs(scan_in[0][3]-x)+abs(scan_in[0][4]-y):.0f}" if scan_in else "-"
        scan_out_text = f"{scan_out[0][0]}@{abs(scan_out[0][3]-x)+abs(scan_out[0][4]-y):.0f}" if scan_out else "-"
        print(f"{reg:34} {float(slack):6.3f} {x:7.1f} {y:7.1f} {driver[0]:>14} {d_driver:6.1f} {d_start:6.1f} {len(loads):4d} {cx:7.1f},{cy:6.1f} {far:6.1f} {scan_in_text:>24} {scan_out_text:>24} {near[0][1].split('.')[1]}@{near[0][0]:.1f}")
        for n in logic:
            print(f"      load {n[0]} {n[1]} {n[2]} at {n[3]:.1f} {n[4]:.1f} ({abs(n[3]-x)+abs(n[4]-y):.1f} um)")


def tree(directory):
    rows = []
    with open(f"{directory}/forward_tree.tsv") as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            rows.append(fields)
    buffers = {r[2]: r for r in rows if r[1] == "buffer"}
    leaves = {(r[2], r[4]): r for r in rows if r[1] == "leaf"}
    depth = max(int(r[0]) for r in rows) + 1
    cells = defaultdict(int)
    for r in buffers.values():
        cells[r[3]] += 1
    leaf_cells = defaultdict(int)
    bits = set()
    other = []
    for (name, pin), r in leaves.items():
        leaf_cells[r[3]] += 1
        sources = r[10].split(",") if len(r) > 10 and r[10] else []
        found = False
        for source in sources:
            match = re.match(r"u_history\.(forward|read)_(previous|older)_s3\\?\[(\d+)\\?\]_reg", source)
            if match:
                bits.add((match.group(2), int(match.group(3))))
                found = True
        if not found:
            other.append((name, pin, r[3], r[10] if len(r) > 10 else ""))
    print(f"\nforward_s3 tree: {len(buffers)} buffers, depth {depth} buffer levels, {len(leaves)} leaf pins")
    print("  buffers " + ", ".join(f"{k} {v}" for k, v in sorted(cells.items())))
    print("  leaves " + ", ".join(f"{k} {v}" for k, v in sorted(leaf_cells.items())))
    levels = defaultdict(int)
    for r in buffers.values():
        levels[int(r[0]) + 1] += 1
    print("  buffers by level " + ", ".join(f"{k}:{v}" for k, v in sorted(levels.items())))
    print(f"  mux bits reached {len(bits)}: previous {len([b for b in bits if b[0]=='previous'])}, older {len([b for b in bits if b[0]=='older'])}")
    for item in other:
        print(f"  other leaf {item}")


def read_nets(directory):
    nets = {}
    with open(f"{directory}/nets.tsv") as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            try:
                box = tuple(map(float, fields[4:8]))
            except ValueError:
                box = None
            nets[unescape(fields[0])] = (fields[1], fields[2], fields[3], box)
    return nets


def worst(directory, route_directory, label):
    paths = parse_paths(f"{directory}/worst_endpoints.rpt")
    nets = read_nets(directory)
    route_nets = read_nets(route_directory) if route_directory else {}
    macros, diodes, _ = read_cells(directory)
    print(f"\n{label}: worst {len(paths)} endpoints")
    on_paths = {}
    for path in paths:
        launch, rows = stages(path) if any(p["pin"].endswith("/CLK") for p in path["points"]) else (0, [])
        if not rows:
            print(f"  {path['end']:44} {path.get('slack')} (no register launch)")
            continue
        largest = max(rows, key=lambda r: r["wire"])
        index = rows.index(largest)
        net = rows[index - 1].get("net") if index else None
        total_wire = sum(r["wire"] for r in rows)
        hold = sum(r["delay"] for r in rows if "dlygate" in r["cell"])
        weak = sum(r["delay"] for r in rows if r["cell"] == "sg13g2_buf_1")
        cells = sum(r["delay"] for r in rows)
        print(f"  {path['start']:28} {rows[-1]['pin']:36} {path.get('slack'):7.3f} cells {cells:6.3f} hold cells {hold:6.3f} buf_1 {weak:6.3f} wires {total_wire:6.3f} largest {largest['wire']:6.3f} before {largest['instance']} on {net}")
        for previous, row in zip(rows, rows[1:]):
            name = unescape(previous.get("net") or "")
            if name:
                on_paths.setdefault(name, (row["wire"], previous["instance"], path["end"]))
    print(f"\n{label}: nets on those paths by extracted minus global-route wire cap (fF)")
    table = []
    for name, (wire, driver, end) in on_paths.items():
        extracted = nets.get(name)
        estimated = route_nets.get(name)
        if not extracted:
            continue
        e = float(extracted[0]) if extracted[0] != "-" else float("nan")
        g = float(estimated[0]) if estimated and estimated[0] != "-" else float("nan")
        box = extracted[3]
        attached = [d for d in diodes if name in [unescape(n) for n in d[4]]]
        inside = []
        if box:
            inside = [d for d in diodes if box[0] - 10 <= d[2] <= box[2] + 10 and box[1] - 10 <= d[3] <= box[3] + 10]
        ports = [d for d in inside if d[0].startswith("port_diode")]
        span = (box[2] - box[0]) + (box[3] - box[1]) if box else float("nan")
        table.append((e - g if not math.isnan(g) else -1e9, name, e, g, wire, extracted[2], span, len(attached), len(inside), len(ports), driver))
    table.sort(reverse=True)
    print(f"  {'net':34} {'extr':>7} {'GR':>7} {'diff':>7} {'wire ns':>7} {'pins':>4} {'span':>7} {'diodes on/near/port':>20}")
    for diff, name, e, g, wire, pins, span, attached, inside, ports, driver in table[:25]:
        print(f"  {name:34} {e:7.2f} {g:7.2f} {e - g:7.2f} {wire:7.3f} {pins:>4} {span:7.1f} {attached:6d}/{inside:4d}/{ports:4d}")
    all_diff = [t for t in table if t[0] > -1e8]
    print(f"  nets {len(table)}, extracted sum {sum(t[2] for t in all_diff):.1f} fF, global-route sum {sum(t[3] for t in all_diff):.1f} fF")
    print(f"  nets with a diode on them {sum(1 for t in table if t[7])}, with a diode within 10 um of their pins {sum(1 for t in table if t[8])}, port diodes near {sum(1 for t in table if t[9])}")


def all_nets(directory, route_directory, label):
    nets = read_nets(directory)
    route_nets = read_nets(route_directory)
    diffs = []
    for name, (e, _, pins, box) in nets.items():
        if name in route_nets and e != "-" and route_nets[name][0] != "-":
            diffs.append((float(e) - float(route_nets[name][0]), name, float(e), float(route_nets[name][0]), pins))
    diffs.sort(reverse=True)
    total_e = sum(d[2] for d in diffs)
    total_g = sum(d[3] for d in diffs)
    print(f"\n{label}: all nets, extracted {total_e / 1000:.1f} pF, global-route {total_g / 1000:.1f} pF, ratio {total_e / total_g:.3f}")
    for d in diffs[:10]:
        print(f"  {d[1]:40} extracted {d[2]:7.2f} GR {d[3]:7.2f} diff {d[0]:7.2f} pins {d[4]}")


if __name__ == "__main__":
    command = sys.argv[1]
    if command == "path":
        for path in parse_paths(sys.argv[2]):
            path_table(path, sys.argv[3] if len(sys.argv) > 3 else "path")
    elif command == "ends":
        end_registers(sys.argv[2], int(sys.argv[3]))
    elif command == "tree":
        tree(sys.argv[2])
    elif command == "worst":
        worst(sys.argv[2], sys.argv[3] if len(sys.argv) > 3 else None, sys.argv[4] if len(sys.argv) > 4 else "")
    elif command == "nets":
        all_nets(sys.argv[2], sys.argv[3], sys.argv[4])
