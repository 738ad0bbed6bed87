#!/usr/bin/env python3
"""What a metal-only change touched, from the base's and the changed engine's routed DEF and timing views.

Fails if a cell was added, removed, moved, resized or turned, if a net on a pin of the block was routed again, if
a pin joined a net that no spare cell is on, or if a timing table of a view at any corner differs from the base's at
one of the base's points by more than 1 ps (1 fF for a pin's capacitance) and more than 1% of its value."""
import collections
import gzip
import pathlib
import re
import sys

base_def, metal_def, base_views, metal_views = sys.argv[1:5]
# half the top's least sign-off margin on a path through an engine pin in release 1.1 (hold +2.0 ps at FF)
TOLERANCE = 1.0


def read_def(path):
    text = pathlib.Path(path).read_text()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"metal_eco: no COMPONENTS in {path}")
    for statement in section.group(1).split(";"):
        fields = statement.split()
        if len(fields) >= 3 and fields[0] == "-":
            placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            components[fields[1]] = (fields[2], placed.groups() if placed else None)
    pins = set()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"metal_eco: no PINS in {path}")
    for statement in section.group(1).split(";\n"):
        found = re.search(r"\+ NET (\S+)", statement)
        if found:
            pins.add(found.group(1))
    nets = {}
    clocks = set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"metal_eco: no NETS in {path}")
    for statement in re.split(r";\s*\n", section.group(1)):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = statement.split()[1]
        head, _, wiring = statement.partition("+ ROUTED")
        connections = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
        nets[name] = (connections, " ".join(wiring.split()))
        if "+ USE CLOCK" in statement:
            clocks.add(name)
    if not nets:
        sys.exit(f"metal_eco: no net read from {path}")
    return components, pins, nets, clocks


def wiring_layers(wiring):
    layers = set(re.findall(r"\b(M\d+)\b", wiring))
    layers |= set(re.findall(r"\b(VIA\d+)\w*", wiring))
    return layers


def numbers(text):
    return [float(number) for number in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


# each arc's table as (first index, second index, values), the indices from its template; the view writer chooses
# the indices of each table, so two views are compared at the base's points
def read_arcs(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read().replace("\\\n", " ")
    templates = {}
    for found in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        first = re.search(r"index_1\s*\(([^)]*)\)", found.group(2))
        second = re.search(r"index_2\s*\(([^)]*)\)", found.group(2))
        templates[found.group(1)] = (numbers(first.group(1)) if first else [0.0],
                                     numbers(second.group(1)) if second else [0.0])
    token = re.compile(r"\bpin\s*\(\s*\"?(?P<pin>[^\")]+)\"?\s*\)"
                       r"|\brelated_pin\s*:\s*\"?(?P<related>[^\";]+)\"?"
                       r"|\btiming_type\s*:\s*\"?(?P<kind>[^\";]+)\"?"
                       r"|\bcapacitance\s*:\s*(?P<capacitance>[-\d.eE+]+)"
                       r"|\b(?P<table>cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)"
                       r"\s*\(\s*(?P<template>\w*)\s*\)"
                       r"|\bindex_(?P<axis>[12])\s*\((?P<index>[^)]*)\)"
                       r"|\bvalues\s*\((?P<values>[^;]*)\)\s*;")
    arcs = {}
    seen = collections.Counter()
    pin = related = kind = table = None
    axes = {}
    for found in token.finditer(text):
        if found.group("pin"):
            pin, related, kind, table = found.group("pin"), None, None, None
        elif found.group("related"):
            related = found.group("related")
        elif found.group("kind"):
            kind = found.group("kind")
        elif found.group("capacitance") and pin:
            arcs[(pin, "capacitance", "", "", 1)] = ([0.0], [0.0], [float(found.group("capacitance"))])
        elif found.group("table"):
            table = found.group("table")
            axes = dict(zip("12", templates.get(found.group("template"), ([0.0], [0.0]))))
        elif found.group("axis") and table:
            axes[found.group("axis")] = numbers(found.group("index"))
        elif found.group("values") is not None and pin and table:
            values = numbers(found.group("values"))
            first, second = axes["1"], axes["2"]
            if len(values) == len(first) and len(second) != 1:
                second = [0.0]
            if len(values) != len(first) * len(second):
                sys.exit(f"metal_eco: a table of {pin} in {path} does not fit its indices")
            key = (pin, related or "", kind or "", table)
            seen[key] += 1
            arcs[key + (seen[key],)] = (first, second, values)
            table = None
    if not arcs:
        sys.exit(f"metal_eco: no timing arc read from {path}")
    return arcs


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    for low in range(len(axis) - 1):
        if point <= axis[low + 1] or low == len(axis) - 2:
            return low, low + 1, (point - axis[low]) / (axis[low + 1] - axis[low])


def lookup(table, x, y):
    first, second, values = table
    i0, i1, a = interpolate(first, x)
    j0, j1, b = interpolate(second, y)
    width = len(second)
    corner = lambda i, j: values[i * width + j]
    return ((1 - a) * ((1 - b) * corner(i0, j0) + b * corner(i0, j1))
            + a * ((1 - b) * corner(i1, j0) + b * corner(i1, j1)))


# the largest difference at the base's points, and whether each lies within the tolerance or 1% of the base's value
def difference(base, other):
    first, second, values = base
    worst = (0.0, True)
    for i, x in enumerate(first):
        for j, y in enumerate(second):
            value = values[i * len(second) + j]
            gap = abs(lookup(other, x, y) - value)
            within = gap <= TOLERANCE or gap <= 0.01 * abs(value)
            if gap > worst[0] or not within:
                worst = (max(gap, worst[0]), worst[1] and within)
    return worst


failures = []
base_components, base_pins, base_nets, base_clocks = read_def(base_def)
metal_components, metal_pins, metal_nets, _ = read_def(metal_def)

# cells
added = sorted(set(metal_components) - set(base_components))
removed = sorted(set(base_components) - set(metal_components))
resized = sorted(name for name in set(base_components) & set(metal_components)
                 if base_components[name][0] != metal_components[name][0])
moved = sorted(name for name in set(base_components) & set(metal_components)
               if base_components[name][1] != metal_components[name][1])
print(f"cells: {len(base_components)} in the base, {len(added)} added, {len(removed)} removed, "
      f"{len(resized)} resized, {len(moved)} moved or turned")
for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
    if names:
        failures.append(f"{len(names)} cells {label}, such as {names[0]}")

# nets
rewired = sorted(name for name in metal_nets if name not in base_nets or metal_nets[name][0] != base_nets[name][0])
gone = sorted(set(base_nets) - set(metal_nets))
rerouted = sorted(name for name in set(base_nets) & set(metal_nets) if base_nets[name][1] != metal_nets[name][1])
new_nets = sorted(set(metal_nets) - set(base_nets))
print(f"nets: {len(rewired)} with other pins ({len(new_nets)} new), {len(gone)} gone, "
      f"{len(rerouted)} existing nets with other wires")
for name in rewired:
    before = base_nets.get(name, (frozenset(), ""))[0]
    after = metal_nets[name][0]
    print(f"  {name}: {len(before)} pins before, {len(after)} after")
if gone:
    failures.append(f"{len(gone)} nets gone, such as {gone[0]}")
unexplained = sorted(set(rerouted) - set(rewired))
if unexplained:
    print(f"  rerouted without a change of pins: {len(unexplained)}, such as {unexplained[:5]}")

# layers
touched = set()
for name in set(rewired) | set(rerouted):
    touched |= wiring_layers(base_nets.get(name, (None, ""))[1]) | wiring_layers(metal_nets[name][1])
order = sorted(touched, key=lambda layer: (layer[0], int(re.sub(r"\D", "", layer))))
print(f"layers touched: {' '.join(order)}")

# the boundary
boundary = sorted(name for name in set(rewired) | set(rerouted) if name in base_pins or name in metal_pins)
print(f"nets on the block's pins routed again: {len(boundary)}")
if boundary:
    failures.append(f"{len(boundary)} nets on the block's pins changed, such as {boundary[0]}")

# the clock tree's wires
moved_clocks = sorted(base_clocks & (set(rewired) | set(rerouted)))
print(f"clock nets routed again: {len(moved_clocks)}")
if moved_clocks:
    failures.append(f"{len(moved_clocks)} clock nets changed, such as {moved_clocks[0]}")

# spare cells used, by type: those on a net whose pins changed
used = collections.Counter()
spare_pins = collections.defaultdict(set)
for name in rewired:
    for instance, pin in metal_nets[name][0]:
        if instance.startswith("spare_"):
            spare_pins[instance].add(pin)
for instance in spare_pins:
    used[re.sub(r"_ASAP7_75t_\w+$", "", metal_components[instance][0])] += 1
print("spare cells used: " + (", ".join(f"{count} {master}" for master, count in sorted(used.items())) or "none"))
# every pin that changed its net is a spare cell's, or joins a net that a spare cell drives
base_net_of = {pin: name for name, (pins, _) in base_nets.items() for pin in pins}
for name in rewired:
    pins = metal_nets[name][0]
    spare_net = any(instance.startswith("spare_") for instance, _ in pins)
    for instance, pin in pins - base_nets.get(name, (frozenset(), ""))[0]:
        if not instance.startswith("spare_") and not spare_net:
            failures.append(f"{instance}/{pin} moved from {base_net_of.get((instance, pin))} to {name}, "
                            "which no spare cell drives")

# timing views
for corner in ("ss", "tt", "ff"):
    base_arcs = read_arcs(pathlib.Path(base_views) / f"me_engine_{corner}.lib")
    metal_arcs = read_arcs(pathlib.Path(metal_views) / f"me_engine_{corner}.lib")
    if set(base_arcs) != set(metal_arcs):
        failures.append(f"{corner}: the views hold different arcs "
                        f"({len(set(base_arcs) ^ set(metal_arcs))} differ)")
        continue
    worst = (0.0, None)
    outside = []
    for key, table in base_arcs.items():
        gap, within = difference(table, metal_arcs[key])
        if gap > worst[0]:
            worst = (gap, key)
        if not within:
            outside.append(key)
    print(f"views {corner}: {len(base_arcs)} tables, largest difference {worst[0]:.3f}"
          + (f" at {worst[1]}" if worst[1] else ""))
    if outside:
        failures.append(f"{corner}: {len(outside)} tables differ by more than {TOLERANCE:g} ps and 1%, such as {outside[0]}")

if failures:
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1)
print(f"PASS metal-only: no cell changed, the wires of the boundary are the base's, and every view table lies within {TOLERANCE:g} ps or 1% of the base's")
