# Pin swaps between ECO rounds
import sys
from collections import defaultdict

directory = sys.argv[1]
stages = ["detail_route", "eco_1", "eco_2", "eco_3", "eco_4", "final"]


def read(stage):
    pins = defaultdict(dict)
    masters = {}
    with open(f"{directory}/pins_{stage}.tsv") as file:
        for line in file:
            inst, master, pin, net = line.rstrip("\n").split("\t")
            pins[inst][pin] = net
            masters[inst] = master
    return pins, masters


# Compare each round with the one before
loaded = {stage: read(stage) for stage in stages}
history = defaultdict(list)
for before, after in zip(stages, stages[1:]):
    old_pins, old_masters = loaded[before]
    new_pins, new_masters = loaded[after]
    swaps = []
    for inst, pins in new_pins.items():
        old = old_pins.get(inst)
        if not old or old == pins:
            continue
        if sorted(old.values()) == sorted(pins.values()) and set(old) == set(pins):
            moved = sorted(pin for pin in pins if pins[pin] != old[pin])
            swaps.append((inst, old_masters[inst], new_masters[inst], moved, {pin: old[pin] for pin in moved}, {pin: pins[pin] for pin in moved}))
    resized = sum(1 for inst in new_masters if inst in old_masters and old_masters[inst] != new_masters[inst])
    added = len(set(new_masters) - set(old_masters))
    removed = len(set(old_masters) - set(new_masters))
    print(f"{before} -> {after}: {len(swaps)} swapped, {resized} resized, {added} added, {removed} removed")
    for inst, old_master, new_master, moved, old_nets, new_nets in swaps:
        pairs = " ".join(f"{pin}:{old_nets[pin]}->{new_nets[pin]}" for pin in moved)
        print(f"  swap {inst} {old_master}->{new_master} {pairs}")
        history[inst].append((after, tuple(sorted(new_nets.items()))))

# Show instances swapped in more than one round
print("instances swapped more than once")
for inst, rounds in history.items():
    if len(rounds) > 1:
        states = []
        for stage in stages:
            pins = loaded[stage][0].get(inst)
            states.append(f"{stage}=" + ",".join(f"{pin}:{net}" for pin, net in sorted(pins.items())) if pins else f"{stage}=absent")
        print(f"  {inst}")
        for state in states:
            print(f"    {state}")
