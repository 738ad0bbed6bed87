#!/usr/bin/env python3
"""SLVT cells as a share of the standard cells of the whole block, hardened blocks counted once per instance."""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist

STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# tap, fill and decap cells carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path):
    """{master: instances} of the one module in a netlist that is not a block."""
    modules = netlist.parse(path)
    if len(modules) != 1:
        raise netlist.NetlistError(f"{path} holds {len(modules)} modules, not one")
    module = next(iter(modules.values()))
    found = {}
    for inst in module.instances:
        found[inst.master] = found.get(inst.master, 0) + 1
    return module.name, found


def shares(found):
    cells = slvt = physical = 0
    for master, number in found.items():
        flavour = STANDARD.search(master)
        if not flavour:
            continue
        if PHYSICAL.match(master):
            physical += number
            continue
        cells += number
        if flavour.group(1) == "SL":
            slvt += number
    return cells, slvt, physical


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="netlist of the top level")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="netlist of a hardened block that the top instantiates")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        top_name, top_found = count(args.top)
        blocks = {}
        for path in args.block:
            name, found = count(path)
            blocks[name] = (path, found)
    except (OSError, netlist.NetlistError) as error:
        print(f"slvt: FAIL cannot read the netlists: {error}")
        print("SLVT FAIL")
        return 1

    failures = []
    total_cells = total_slvt = 0
    cells, slvt, physical = shares(top_found)
    print(f"slvt: {top_name} ({args.top}): {slvt} of {cells} cells SLVT, {100 * slvt / max(cells, 1):.2f}%, "
          f"{physical} tap, fill and decap cells left out")
    total_cells += cells
    total_slvt += slvt
    for name, (path, found) in blocks.items():
        instances = top_found.get(name, 0)
        cells, slvt, physical = shares(found)
        print(f"slvt: {name} ({path}): {slvt} of {cells} cells SLVT, {100 * slvt / max(cells, 1):.2f}%, "
              f"{physical} tap, fill and decap cells left out, {instances} instances in {top_name}")
        if instances == 0:
            failures.append(f"{top_name} holds no instance of {name}")
        total_cells += instances * cells
        total_slvt += instances * slvt
    for name, found in [(top_name, top_found)] + [(name, found) for name, (_, found) in blocks.items()]:
        unknown = sorted(master for master in found
                         if not STANDARD.search(master) and master not in blocks and not master.startswith("fakeram"))
        if unknown:
            failures.append(f"{name} instantiates {', '.join(unknown[:3])}, neither a cell nor a given block")
    if total_cells == 0:
        failures.append("no standard cell counted")
    else:
        share = 100 * total_slvt / total_cells
        print(f"slvt: block: {total_slvt} of {total_cells} cells SLVT, {share:.2f}% (limit {args.limit:g}%)")
        if share > args.limit:
            failures.append(f"SLVT share {share:.2f}% is over {args.limit:g}%")

    for failure in failures:
        print(f"slvt: FAIL {failure}")
    print("SLVT PASS" if not failures else "SLVT FAIL")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
