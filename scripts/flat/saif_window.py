#!/usr/bin/env python3
# Activity of a window from two SAIF traces
import re
import sys

start_path, end_path, out_path = sys.argv[1:4]
net_line = re.compile(r"^(\s*)\((\S+) ((?:\((?:T0|T1|TX|TZ|TB|TC|IG) \d+\) ?)+)\)\s*$")
duration_line = re.compile(r"^\s*\(DURATION (\d+)\)\s*$")
field = re.compile(r"\((\w+) (\d+)\)")


def fail(message):
    sys.exit(f"saif_window: {message}")


# Both traces come from the same simulation, one stopped at the window's
# start and one at its end, so their lines pair up one to one. Each net's
# durations and toggle count in the window are the end's less the start's.
nets = 0
toggles = 0
duration = None

# An instance with no nets, such as the unnamed primitive inside a cell's
# model that the simulator may trace ("$unnamedudp2"), is left out: it is no
# object of the netlist, and read_saif stops on its empty block.
instance_line = re.compile(r"^\s*\(INSTANCE \S+\s*$")
empty_instances = 0
held = None


def emit(out, line):
    global held, empty_instances
    if held is not None:
        if line.strip() == ")":
            held = None
            empty_instances += 1
            return
        out.write(held)
        held = None
    if instance_line.match(line):
        held = line
        return
    out.write(line)


with open(start_path) as start, open(end_path) as end, open(out_path, "w") as out:
    for number, (before, after) in enumerate(zip(start, end), 1):
        match_after = net_line.match(after)
        if match_after:
            match_before = net_line.match(before)
            if not match_before or match_before[2] != match_after[2]:
                fail(f"line {number}: the traces differ in structure ({before.strip()} / {after.strip()})")
            first = dict(field.findall(match_before[3]))
            last = dict(field.findall(match_after[3]))
            fields = []
            for name, value in field.findall(match_after[3]):
                delta = int(value) - int(first.get(name, "0"))
                if delta < 0:
                    fail(f"line {number}: {name} of {match_after[2]} falls from {first[name]} to {value}")
                fields.append(f"({name} {delta})")
                if name == "TC":
                    toggles += delta
            emit(out, f"{match_after[1]}({match_after[2]} {' '.join(fields)})\n")
            nets += 1
            continue
        match_after = duration_line.match(after)
        if match_after:
            match_before = duration_line.match(before)
            if not match_before:
                fail(f"line {number}: no duration in {start_path}")
            duration = int(match_after[1]) - int(match_before[1])
            if duration <= 0:
                fail(f"the window is {duration} long: {end_path} does not end after {start_path}")
            emit(out, f"(DURATION {duration})\n")
            continue
        if before != after:
            fail(f"line {number}: the traces differ ({before.strip()} / {after.strip()})")
        emit(out, after)
    if held is not None:
        out.write(held)
    if start.readline() or end.readline():
        fail("the traces differ in length")

if duration is None or nets == 0:
    fail("no duration or no nets: not a SAIF trace")
print(f"saif_window: {nets} nets, window {duration} time units, {toggles} toggles, {empty_instances} empty instances left out")
