#!/usr/bin/env python3
"""Makes the faulty inputs on which each of the project's own checks must fail, in a scratch folder."""

import argparse
import json
import re
import shutil
import sys
from pathlib import Path


def remove_reset(args):
    """A copy of the RTL with one assignment taken out of a reset branch."""
    source, target = Path(args.rtl), Path(args.out)
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    path = target / args.file
    lines = path.read_text().splitlines(keepends=True)

    def in_reset_branch(number):
        for line in reversed(lines[:number]):
            if re.search(r"\bif\s*\(", line):
                return re.search(r"if\s*\(\s*!\s*\w*rst_n", line) is not None
        return False

    hits = [number for number, line in enumerate(lines) if line.strip() == args.line and in_reset_branch(number)]
    if len(hits) != 1:
        sys.exit(f"bad input: '{args.line}' stands {len(hits)} times in a reset branch of {args.file}, not once")
    del lines[hits[0]]
    path.write_text("".join(lines))
    print(f"bad input: {args.file} line {hits[0] + 1} '{args.line}' removed, in {target}")


SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


def scan_inputs(text):
    found = list(SCAN_INPUT.finditer(text))
    if len(found) < 3:
        sys.exit(f"bad input: the netlist has {len(found)} scan inputs, too few to damage")
    return found


def cut_link(args):
    """A netlist in which the scan input of one flop in the middle of the file is left open."""
    text = Path(args.netlist).read_text()
    found = scan_inputs(text)
    middle = found[len(found) // 2]
    Path(args.out).write_text(text[:middle.start()] + ".SI()" + text[middle.end():])
    print(f"bad input: scan input {len(found) // 2} of {len(found)} (net {middle.group(1)}) left open, in {args.out}")


def swap_inputs(args):
    """A netlist in which the first and last flops of the file exchange their scan inputs."""
    text = Path(args.netlist).read_text()
    found = scan_inputs(text)
    first, last = found[0], found[-1]
    text = (text[:first.start()] + f".SI({last.group(1)})" + text[first.end():last.start()]
            + f".SI({first.group(1)})" + text[last.end():])
    Path(args.out).write_text(text)
    print(f"bad input: scan inputs {first.group(1)} and {last.group(1)} swapped, in {args.out}")


def rename_slvt(args):
    """A netlist with every logic cell in its SLVT flavour."""
    text = Path(args.netlist).read_text()
    pattern = re.compile(r"(?<![\w\\])((?!TAPCELL|FILLER|DECAP)\w+?)_ASAP7_75t_(?:R|L)(?=\s)")
    text, renamed = pattern.subn(r"\1_ASAP7_75t_SL", text)
    if not renamed:
        sys.exit("bad input: no cell to rename")
    Path(args.out).write_text(text)
    print(f"bad input: {renamed} cells renamed to SLVT, in {args.out}")


def doctor_report(args):
    """A copy of a sign-off report with another static drop; a bare report where the real one is missing."""
    source = Path(args.report)
    if source.exists():
        report = json.loads(source.read_text())
        origin = str(source)
    else:
        report = {"name": args.name, "top": args.name, "verdict": "PASS", "figures": {}, "checks": {}}
        origin = "nothing, since the real report is missing"
    report.setdefault("figures", {})["ir_drop_pct"] = args.drop
    report.setdefault("checks", {}).setdefault("ir", {"status": "pass", "items": [], "notes": []})
    report["checks"]["ir"].setdefault("figures", {})["ir_drop_pct"] = args.drop
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(report, indent=1))
    print(f"bad input: {args.name} report with ir_drop_pct {args.drop}, made from {origin}, in {args.out}")


def slow_clock(args):
    """A copy of a SPEF with the capacitance of every clock net scaled up."""
    text = Path(args.spef).read_text()
    names = dict(re.findall(r"^\*(\d+)\s+(\S+)", text[:text.find("*D_NET")], re.M))
    clock_net = re.compile(args.nets)
    scaled = 0
    parts = re.split(r"(?=^\*D_NET )", text, flags=re.M)
    for index, part in enumerate(parts):
        header = re.match(r"\*D_NET (\S+) (\S+)", part)
        if not header:
            continue
        name = names.get(header.group(1).lstrip("*"), header.group(1))
        if not clock_net.search(name):
            continue

        def scale(match):
            return f"{match.group(1)}{float(match.group(2)) * args.scale:g}"

        part = re.sub(r"^(\*D_NET \S+ )(\S+)", scale, part, count=1, flags=re.M)
        section = re.search(r"^\*CAP\n(.*?)(?=^\*RES|^\*END)", part, re.M | re.S)
        if section:
            body = re.sub(r"(\S+)$", lambda match: f"{float(match.group(1)) * args.scale:g}", section.group(1),
                          flags=re.M)
            part = part[:section.start(1)] + body + part[section.end(1):]
        parts[index] = part
        scaled += 1
    if not scaled:
        sys.exit(f"bad input: no net of {args.spef} matches {args.nets}")
    Path(args.out).write_text("".join(parts))
    print(f"bad input: {scaled} clock nets with {args.scale:g} times their capacitance, in {args.out}")


def move_cell(args):
    """A copy of a DEF with one placed cell moved one site east."""
    text = Path(args.defin).read_text()
    pattern = re.compile(rf"^(\s*- {re.escape(args.cell)} \S+ \+ PLACED \( )(\d+)", re.M)
    text, moved = pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + args.step}", text, count=1)
    if not moved:
        sys.exit(f"bad input: {args.defin} places no {args.cell}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"bad input: {args.cell} moved {args.step} database units east, in {args.out}")


def clock_period(args):
    """A copy of the constraints folder in which one clock of one file has another period."""
    source, target = Path(args.constraints), Path(args.out)
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    path = target / args.file
    pattern = re.compile(rf"^(create_clock -name {re.escape(args.clock)} -period )(\S+)( .*)$", re.M)
    found = pattern.findall(path.read_text())
    if len(found) != 1:
        sys.exit(f"bad input: {args.file} creates {args.clock} {len(found)} times, not once")
    path.write_text(pattern.sub(lambda match: f"{match.group(1)}{args.period:g}{match.group(3)}", path.read_text()))
    print(f"bad input: {args.clock} with a period of {args.period:g} in place of {found[0][1]}, in {path}")


def pending_row(args):
    """A copy of a pending list without the rows of one key, and with a row of that key if a reason is given."""
    lines = [line for line in Path(args.pending).read_text().splitlines(keepends=True)
             if (line.split() or [""])[0] != args.key]
    if args.reason:
        lines.append(f"{args.key}  {args.reason}\n")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("".join(lines))
    state = f"listed ({args.reason})" if args.reason else "not listed"
    print(f"bad input: a pending list with {args.key} {state}, in {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("remove-reset", help=remove_reset.__doc__)
    command.add_argument("rtl")
    command.add_argument("out")
    command.add_argument("file")
    command.add_argument("line", help="the whole line, without its indent")
    command.set_defaults(run=remove_reset)

    for name, run in (("cut-link", cut_link), ("swap-inputs", swap_inputs), ("rename-slvt", rename_slvt)):
        command = commands.add_parser(name, help=run.__doc__)
        command.add_argument("netlist")
        command.add_argument("out")
        command.set_defaults(run=run)

    command = commands.add_parser("doctor-report", help=doctor_report.__doc__)
    command.add_argument("name")
    command.add_argument("report")
    command.add_argument("out")
    command.add_argument("drop", type=float)
    command.set_defaults(run=doctor_report)

    command = commands.add_parser("slow-clock", help=slow_clock.__doc__)
    command.add_argument("spef")
    command.add_argument("out")
    command.add_argument("--nets", default=r"clk|clknet")
    command.add_argument("--scale", type=float, default=20.0)
    command.set_defaults(run=slow_clock)

    command = commands.add_parser("move-cell", help=move_cell.__doc__)
    command.add_argument("defin")
    command.add_argument("out")
    command.add_argument("cell")
    command.add_argument("--step", type=int, default=54)
    command.set_defaults(run=move_cell)

    command = commands.add_parser("clock-period", help=clock_period.__doc__)
    command.add_argument("constraints")
    command.add_argument("out")
    command.add_argument("file")
    command.add_argument("clock")
    command.add_argument("period", type=float)
    command.set_defaults(run=clock_period)

    command = commands.add_parser("pending-row", help=pending_row.__doc__)
    command.add_argument("pending")
    command.add_argument("out")
    command.add_argument("key")
    command.add_argument("--reason", default="")
    command.set_defaults(run=pending_row)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
