"""Cell counts of a synthesized netlist by class."""
import json
import re
import sys

CLASSES = [
    ("flops", r"^sg13g2_s?df"),
    ("latches", r"^sg13g2_dl[hl]"),
    ("clock gates", r"^sg13g2_s?lgcp"),
    ("buffers", r"^sg13g2_(buf|dlygate)"),
    ("inverters", r"^sg13g2_inv"),
    ("ties", r"^sg13g2_tie"),
    ("macros", r"^RM_IHPSG13"),
    ("logic", r"^sg13g2_"),
]


def main():
    stat = json.load(open(sys.argv[1]))
    design = stat["design"]
    counts = {name: 0 for name, _ in CLASSES}
    counts["blocks"] = 0
    for cell, number in sorted(design["num_cells_by_type"].items()):
        cell = cell.lstrip("\\")
        for name, pattern in CLASSES:
            if re.match(pattern, cell):
                counts[name] += number
                break
        else:
            counts["blocks"] += number
    for name, number in counts.items():
        if number:
            print(f"{name:12s} {number:8d}")
    print(f"{'cells':12s} {design['num_cells']:8d}")
    print(f"{'area um2':12s} {design.get('area', 0):10.0f}")


main()
