# Clock-pin slew tables
import csv
import sys
from pathlib import Path

STAGES = ["cts_placement", "post_cts_placement", "global_route_global_routing", "detail_route_spef", "eco_1_spef", "final_spef"]
NEAR = 0.130


def load(work, kind):
    tables = {}
    for stage in STAGES:
        path = work / f"{stage}_{kind}.csv"
        if path.exists():
            with open(path) as stream:
                tables[stage] = list(csv.DictReader(stream))
        else:
            print(f"table: {path} is missing", file=sys.stderr)
    return tables


def main():
    work = Path(sys.argv[1] if len(sys.argv) > 1 else "build/clock_pins")
    nets = load(work, "nets")
    pins = load(work, "pins")
    stages = [stage for stage in STAGES if stage in nets]

    # Pick the nets near the limit once extracted, and any named
    chosen = [row["net"] for row in nets.get("detail_route_spef", []) if float(row["worst_max_ns"]) >= NEAR]
    chosen += [name for name in sys.argv[2:] if name not in chosen]
    print(f"table: {len(chosen)} nets at or over {NEAR} ns at detail_route")

    # Print each net's worst sink slew at slow by stage
    print("net,sinks,driver_cell,driver_x_um,driver_y_um,hpwl_um," + ",".join(f"{stage}_slow_ns" for stage in stages)
          + ",detail_route_typ_ns,detail_route_fast_ns")
    for name in chosen:
        rows = {stage: next((row for row in nets[stage] if row["net"] == name), None) for stage in stages}
        base = rows["detail_route_spef"]
        worst = [f"{float(rows[stage]['worst_slow_ns']):.3f}" if rows[stage] else "gone" for stage in stages]
        print(",".join([name, base["sinks"], base["driver_cell"], base["driver_x_um"], base["driver_y_um"], base["hpwl_um"]]
                       + worst + [f"{float(base['worst_typ_ns']):.3f}", f"{float(base['worst_fast_ns']):.3f}"]))

    # Print every pin of the chosen nets by stage
    print("pin,net,cell,x_um,y_um," + ",".join(f"{stage}_slow_ns" for stage in stages) + ",detail_route_typ_ns,detail_route_fast_ns")
    for name in chosen:
        for row in pins["detail_route_spef"]:
            if row["net"] != name:
                continue
            figures = []
            for stage in stages:
                match = next((other for other in pins[stage] if other["pin"] == row["pin"]), None)
                figures.append(f"{float(match['slew_slow_ns']):.3f}" if match else "gone")
            print(",".join([row["pin"], name, row["cell"], row["x_um"], row["y_um"]] + figures
                           + [f"{float(row['slew_typ_ns']):.3f}", f"{float(row['slew_fast_ns']):.3f}"]))


if __name__ == "__main__":
    main()
