#!/usr/bin/env python3
"""Cells that an ECO added, resized or moved at the top, against its limit, and the clock cells that it changed."""

import argparse
import math
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACE = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
TERM = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
# buffers, inverters and clock gates carry a clock on from their input to their output
CLOCK_CELL = re.compile(r"^(BUF|INV|HB|ICG)")
OUTPUT_PINS = {"Y", "GCLK"}
SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG|ASYNC)")


class DefError(Exception):
    pass


def section(text, name, path):
    found = re.search(rf"^{name} \d+ ;$(.*?)^END {name}$", text, re.M | re.S)
    if not found:
        raise DefError(f"{path} has no {name} section")
    return found.group(1).split(";")[:-1]


def read_def(path):
    """({instance: (master, place)}, {net: [(instance or PIN, pin)]}) of a DEF as the layout tool writes it."""
    text = Path(path).read_text()
    cells = {}
    for statement in section(text, "COMPONENTS", path):
        found = COMPONENT.match(statement.strip())
        if not found:
            raise DefError(f"{path}: cannot read the component '{statement.strip()[:60]}'")
        name, master, rest = found.groups()
        place = PLACE.search(rest)
        cells[name] = (master, place.groups() if place else None)
    nets = {}
    for statement in section(text, "NETS", path):
        head = statement.split("+", 1)[0].strip()
        if not head.startswith("-"):
            raise DefError(f"{path}: cannot read the net '{head[:60]}'")
        name, _, terms = head[1:].strip().partition(" ")
        nets[name] = TERM.findall(terms)
    if not cells or not nets:
        raise DefError(f"{path} holds no components or no nets")
    return cells, nets


def clock_tree(cells, nets, ports):
    """{clock cell or port: (master, place, loads)} of the trees from the clock ports."""
    pin_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
    tree = {}
    seen = set()
    queue = []
    for port in ports:
        net = pin_net.get(("PIN", port))
        if net is None:
            raise DefError(f"no net on the clock port {port}")
        queue.append((f"port {port}", net))
    while queue:
        owner, net = queue.pop()
        loads = sorted(term for term in nets.get(net, []) if term[0] != "PIN" and term[1] not in OUTPUT_PINS)
        master, place = cells.get(owner, (None, None))
        tree[owner] = (master, place, tuple(loads))
        for inst, pin in loads:
            if inst in seen or not CLOCK_CELL.match(cells.get(inst, ("",))[0]):
                continue
            seen.add(inst)
            outputs = [pin_net[(inst, out)] for out in OUTPUT_PINS if (inst, out) in pin_net]
            if not outputs:
                tree[inst] = (cells[inst][0], cells[inst][1], ())
            for output in outputs:
                queue.append((inst, output))
    return tree


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base revision's routed top")
    parser.add_argument("eco", help="DEF of the ECO's routed top")
    parser.add_argument("--limit", type=float, required=True, help="largest share of the top's instances, in percent")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER",
                        help="master of a hardened block, which is no top cell and must stay as it is")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT", help="clock port")
    args = parser.parse_args()

    try:
        base_cells, base_nets = read_def(args.base)
        eco_cells, eco_nets = read_def(args.eco)
        if not args.clock:
            raise DefError("no clock port given")
        base_tree = clock_tree(base_cells, base_nets, args.clock)
        eco_tree = clock_tree(eco_cells, eco_nets, args.clock)
    except (OSError, DefError) as error:
        print(f"eco_disturbance: FAIL cannot read the layouts: {error}")
        print("ECO_DISTURBANCE FAIL")
        return 1

    failures = []

    # top instances: every cell on a signal net, hardened blocks aside
    def top_cells(cells, nets):
        wired = {inst for terms in nets.values() for inst, _ in terms if inst != "PIN"}
        return {name: cell for name, cell in cells.items() if name in wired and cell[0] not in args.block}

    base_top = top_cells(base_cells, base_nets)
    eco_top = top_cells(eco_cells, eco_nets)
    allowed = math.floor(args.limit / 100 * len(base_top))
    print(f"eco_disturbance: {len(base_top)} top instances in {args.base}, {len(eco_top)} in {args.eco}; "
          f"limit {args.limit:g}%, {allowed} cells")

    added = sorted(eco_top.keys() - base_top.keys())
    removed = sorted(base_top.keys() - eco_top.keys())
    kept = base_top.keys() & eco_top.keys()
    resized = sorted(name for name in kept if base_top[name][0] != eco_top[name][0])
    moved = sorted(name for name in kept if base_top[name][1] != eco_top[name][1])
    disturbed = set(added) | set(resized) | set(moved)
    share = 100 * len(disturbed) / max(len(base_top), 1)
    for words, names in (("added", added), ("resized", resized), ("moved", moved), ("removed", removed)):
        print(f"eco_disturbance: cells {words} {len(names)}, {100 * len(names) / max(len(base_top), 1):.2f}%"
              + (f" (first {', '.join(names[:3])})" if names else ""))
    print(f"eco_disturbance: cells added, resized or moved {len(disturbed)}, {share:.2f}% of the top's instances")
    if not base_top:
        failures.append("the base revision holds no top instance")
    if len(disturbed) > allowed:
        failures.append(f"{len(disturbed)} cells added, resized or moved, over the limit of {allowed}")

    flops = [name for name in added if SEQUENTIAL.match(eco_top[name][0])]
    print(f"eco_disturbance: flops added {len(flops)}")
    # A flop that changes size or threshold voltage stays the same register; it is reported, not failed.
    flops_resized = [name for name in resized if SEQUENTIAL.match(base_top[name][0])]
    print(f"eco_disturbance: flops resized {len(flops_resized)} (size or threshold voltage)"
          + (f" (first {', '.join(flops_resized[:3])})" if flops_resized else ""))
    if flops:
        failures.append(f"{len(flops)} new flops, such as {flops[0]}")

    changed = sorted(name for name in base_tree.keys() | eco_tree.keys() if base_tree.get(name) != eco_tree.get(name))
    print(f"eco_disturbance: clock cells {len(base_tree) - len(args.clock)} in the base trees, changed {len(changed)}"
          + (f" (first {', '.join(changed[:3])})" if changed else ""))
    if len(base_tree) <= len(args.clock):
        failures.append("the base revision has no clock tree")
    if changed:
        failures.append(f"{len(changed)} clock cells changed, such as {changed[0]}")

    blocks = [name for name, cell in base_cells.items() if cell[0] in args.block]
    moved_blocks = [name for name in blocks if eco_cells.get(name) != base_cells[name]]
    print(f"eco_disturbance: blocks {len(blocks)}, changed {len(moved_blocks)}")
    if len(blocks) == 0 and args.block:
        failures.append(f"the base revision holds no {', '.join(args.block)}")
    if moved_blocks:
        failures.append(f"block {moved_blocks[0]} changed")

    for failure in failures:
        print(f"eco_disturbance: FAIL {failure}")
    print("ECO_DISTURBANCE PASS" if not failures else "ECO_DISTURBANCE FAIL")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
