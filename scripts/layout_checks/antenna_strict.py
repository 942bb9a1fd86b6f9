#!/usr/bin/env python3
# Stricter antenna deck verdict
import argparse
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("--deck", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--status", type=int, required=True)
parser.add_argument("--limit", type=float, default=200.0)
args = parser.parse_args()


def fail(message):
    print(f"FAIL antenna_strict: {message}")
    sys.exit(1)


# Check that the deck was made stricter and ran to its last rule
with open(args.deck) as handle:
    deck = handle.read()
for edit in ('{ "d" => diode, var =>', "area(d) > 0.16 ? 0 : area(#{var})", "put('has_diode', 0)"):
    if edit not in deck:
        fail(f"the deck lacks the edit {edit!r}: the kit's deck has changed")
if args.status != 0:
    fail(f"klayout exited with {args.status}, see {args.log}")
try:
    with open(args.log) as handle:
        log = handle.read()
except OSError as error:
    fail(f"no log: {error}")
if "Executing rule Ant.i" not in log:
    fail(f"the deck did not reach its last rule, see {args.log}")
try:
    items = ElementTree.parse(args.report).getroot().find("items")
except (OSError, ElementTree.ParseError) as error:
    fail(f"no readable report: {error}")
if items is None:
    fail("the report has no items section")

# Group the markers by gate, whose polygons carry the same ratio by layer
gates = {}
rules = {}
for item in items:
    rule = item.find("category").text.strip("'")
    rules[rule] = rules.get(rule, 0) + 1
    values = [value.text for value in item.find("values")]
    polygon = next((value for value in values if value.startswith("polygon:")), None)
    figures = {}
    for value in values:
        if value.startswith("[#"):
            name, number = value[2:].split("] float: ")
            figures[name] = float(number)
    key = tuple(sorted((name, number) for name, number in figures.items() if not name.startswith("sum_")))
    worst = max((number for name, number in figures.items() if name.startswith("sum_") or name == "m1_ratio"), default=0.0)
    gate = gates.setdefault(key, {"worst": 0.0, "where": polygon, "rules": set()})
    gate["worst"] = max(gate["worst"], worst)
    gate["rules"].add(rule)

for gate in sorted(gates.values(), key=lambda gate: -gate["worst"]):
    print(f"  ratio {gate['worst']:.1f} at {gate['where']} ({len(gate['rules'])} rules)")
over = sum(1 for gate in gates.values() if gate["worst"] > args.limit)
print(f"antenna_strict: {sum(rules.values())} markers, {len(gates)} gates, {over} above {args.limit:g}")
if rules:
    fail(f"markers by rule: {', '.join(f'{rule} {count}' for rule, count in sorted(rules.items()))}")
print("pass antenna_strict: no marker")
