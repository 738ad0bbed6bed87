#!/usr/bin/env python3
"""Traces every scan chain of a stitched netlist and shifts a known pattern through all of them in simulation."""

import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist

FLAVOUR = re.compile(r"^(\w+?)_ASAP7_75t_(?:R|L|SL)$")
FLAVOUR_IN_TEXT = re.compile(r"(?<![\w\\])(\w+?)_ASAP7_75t_(?:R|L|SL)(?=\s)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")

# Flop outputs change this long after the clock edge in simulation, later than any clock buffer, so that a
# zero-delay clock tree cannot let a flop see its neighbour's new value.
CLOCK_TO_OUTPUT_NS = 0.1


class ChainError(Exception):
    pass


def kit_name(master):
    """The kit's name of a standard cell in the flavour whose models are read, or the master itself."""
    match = FLAVOUR.match(master)
    return f"{match.group(1)}_ASAP7_75t_R" if match else master


class Level:
    """One module with its connectivity: loads of every net and the net on every output pin."""

    def __init__(self, module, directions, blocks):
        self.module = module
        self.blocks = blocks
        self.nets = netlist.Nets(module.aliases)
        self.loads = {}
        self.outputs = {}
        self.directions = directions
        find = self.nets.find
        for inst in module.instances:
            pins = self.pin_directions(inst.master)
            for pin, bits in inst.pins.items():
                direction = pins.get(pin)
                if direction is None:
                    raise ChainError(f"{module.name}: {inst.name} connects {pin}, which {inst.master} lacks")
                width = len(bits)
                for position, net in enumerate(bits):
                    key = pin if width == 1 and inst.master not in blocks else f"{pin}[{width - 1 - position}]"
                    if direction == "input":
                        self.loads.setdefault(find(net), []).append((inst, key))
                    else:
                        self.outputs[(inst.name, key)] = find(net)
        self.port_nets = {}
        for port in module.ports:
            for bit in module.port_bits(port):
                self.port_nets[bit] = find(bit)

    def pin_directions(self, master):
        if master in self.blocks:
            return self.blocks[master].module.ports
        pins = self.directions.get(kit_name(master))
        if pins is None:
            raise ChainError(f"{self.module.name}: no model gives the pins of {master}")
        return pins

    def is_scan_flop(self, master):
        pins = self.pin_directions(master) if master not in self.blocks else {}
        return "SI" in pins and "SE" in pins

    def scan_output(self, master):
        pins = self.pin_directions(master)
        if "Q" in pins:
            return "Q", 0
        return "QN", 1

    def ends(self, net, scan_in, scan_out):
        """Chain ends reached from a net through buffers and inverters: (kind, object, pin, inversions)."""
        found = []
        stack = [(net, 0)]
        seen = set()
        outputs = {self.port_nets[bit]: bit for bit in self.port_nets
                   if bit.startswith(scan_out + "[") and self.module.ports.get(scan_out) == "output"}
        while stack:
            net, inverted = stack.pop()
            if net in seen or net.startswith("'"):
                continue
            seen.add(net)
            if net in outputs:
                found.append(("port", outputs[net], None, inverted))
            for inst, pin in self.loads.get(net, ()):
                master = kit_name(inst.master)
                if inst.master in self.blocks:
                    if pin.startswith(scan_in + "["):
                        found.append(("block", inst, pin, inverted))
                elif pin == "SI" and self.is_scan_flop(inst.master):
                    found.append(("flop", inst, pin, inverted))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    out = self.outputs.get((inst.name, "Y"))
                    if out is not None:
                        stack.append((out, inverted ^ (1 if INVERTER.match(master) else 0)))
        return found


def bit_index(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


class Chain:
    def __init__(self):
        self.end = None
        self.flops = []
        self.inversions = 0
        self.blocks = []


def trace(level, chain_index, scan_in, scan_out, memo, path=""):
    """Follows one chain from scan_in[chain_index] to a scan output of the module."""
    chain = Chain()
    start = f"{scan_in}[{chain_index}]"
    if start not in level.port_nets:
        raise ChainError(f"{level.module.name} has no port {start}")
    net = level.port_nets[start]
    visited = set()
    last = start
    while True:
        ends = level.ends(net, scan_in, scan_out)
        if not ends and last == start:
            raise ChainError(f"{path}{start} reaches no scan flop and no scan output")
        if not ends:
            raise ChainError(f"{path}{start}: the chain is cut after {last} ({len(chain.flops)} flops), "
                             f"whose output reaches no scan input or scan output")
        if len(ends) > 1:
            names = ", ".join(f"{kind} {obj.name if hasattr(obj, 'name') else obj}" for kind, obj, _, _ in ends[:4])
            raise ChainError(f"{path}{start}: the chain forks after {last} into {names}")
        kind, obj, pin, inverted = ends[0]
        chain.inversions ^= inverted
        if kind == "port":
            chain.end = obj
            return chain
        if kind == "flop":
            if obj.name in visited:
                raise ChainError(f"{path}{start}: the chain loops back to {obj.name}")
            visited.add(obj.name)
            chain.flops.append(path + obj.name)
            output, inverts = level.scan_output(obj.master)
            chain.inversions ^= inverts
            net = level.outputs.get((obj.name, output))
            last = obj.name
            if net is None:
                raise ChainError(f"{path}{start}: the chain is cut at {obj.name}, whose {output} is unconnected")
            continue
        block = level.blocks[obj.master]
        inner_index = bit_index(pin)
        key = (obj.master, inner_index)
        if key not in memo:
            try:
                memo[key] = trace(block, inner_index, scan_in, scan_out, memo, "")
            except ChainError as error:
                raise ChainError(f"{path}{start} enters {obj.name}/{pin} after {len(chain.flops)} flops, "
                                 f"and inside {obj.master}: {error}") from None
        inner = memo[key]
        if (obj.name, inner_index) in visited:
            raise ChainError(f"{path}{start}: the chain passes {obj.name}/{pin} twice")
        visited.add((obj.name, inner_index))
        chain.blocks.append(f"{obj.name}/{pin}")
        chain.flops.extend(f"{obj.name}/{flop}" for flop in inner.flops)
        chain.inversions ^= inner.inversions
        out_pin = inner.end
        net = level.outputs.get((obj.name, out_pin))
        last = f"{obj.name}/{out_pin}"
        if net is None:
            raise ChainError(f"{path}{start}: {obj.name}/{out_pin} is unconnected")


def all_scan_flops(level, path=""):
    """Every scan flop of the module and of the blocks inside it, by hierarchical name."""
    found = []
    for inst in level.module.instances:
        if inst.master in level.blocks:
            found.extend(all_scan_flops(level.blocks[inst.master], f"{path}{inst.name}/"))
        elif level.is_scan_flop(inst.master):
            found.append(path + inst.name)
    return found


def plain_flops(level):
    return sum(1 for inst in level.module.instances
               if inst.master not in level.blocks and FLOP.match(kit_name(inst.master))
               and not level.is_scan_flop(inst.master))


def simulation_netlist(source, target, flops):
    """A copy of the netlist with every cell in the flavour whose models are read, and flops behind wrappers."""
    text = Path(source).read_text()

    def rename(match):
        base = match.group(1)
        return f"{base}_ASAP7_75t_R_shift" if f"{base}_ASAP7_75t_R" in flops else f"{base}_ASAP7_75t_R"

    Path(target).write_text(FLAVOUR_IN_TEXT.sub(rename, text))


def flop_wrappers(path, flops, directions):
    lines = ["`timescale 1ns/1ps", ""]
    for master in sorted(flops):
        pins = directions[master]
        lines.append(f"module {master}_shift ({', '.join(pins)});")
        for pin, direction in pins.items():
            lines.append(f"  {direction} {pin};")
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        for pin in outputs:
            lines.append(f"  wire {pin}_cell;")
        connections = ", ".join(f".{pin}({pin}_cell)" if pin in outputs else f".{pin}({pin})" for pin in pins)
        lines.append(f"  {master} u_cell ({connections});")
        for pin in outputs:
            lines.append(f"  assign #{CLOCK_TO_OUTPUT_NS} {pin} = {pin}_cell;")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def bench(path, module, clocks, tie_high, scan_in, scan_out, cycles, period_ns):
    width = len(module.port_bits(scan_in))
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for port in module.port_order:
        direction = module.ports[port]
        msb_lsb = module.widths.get(port)
        declared = f"[{msb_lsb[0]}:{msb_lsb[1]}] " if msb_lsb else ""
        if direction == "input":
            value = "'1" if port in tie_high and port not in clocks else "'0"
            lines.append(f"  logic {declared}{port} = {value};")
        else:
            lines.append(f"  wire {declared}{port};")
        connections.append(f".{port}({port})")
    lines += [
        "",
        f"  {module.name} dut ({', '.join(connections)});",
        "",
        f"  logic [{width - 1}:0] pattern [0:{cycles}];",
        "",
    ]
    for clock in clocks:
        lines.append(f"  always #{period_ns / 2} {clock} = ~{clock};")
    lines += [
        "",
        "  initial begin",
        "    $readmemb(\"pattern.mem\", pattern);",
        f"    {scan_in} = pattern[0];",
        f"    for (int cycle = 1; cycle <= {cycles}; cycle++) begin",
        f"      @(negedge {clocks[0]});",
        f"      $display(\"SHIFT %0d %b\", cycle, {scan_out});",
        f"      {scan_in} = pattern[cycle];",
        "    end",
        "    $display(\"SHIFT END\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the level's stitched netlist")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block inside it")
    parser.add_argument("--cells", action="append", default=[], help="cell model file, read in place")
    parser.add_argument("--macros", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--limit", type=int, required=True, help="every chain must hold fewer flops")
    parser.add_argument("--clocks", default="clk", help="clock ports, comma separated")
    parser.add_argument("--tie-high", default="scan_en,test_mode,rst_n,ring_rst_n")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--pattern-bits", type=int, default=96)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs -f FILE")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    started = time.time()

    try:
        directions = {}
        for path in args.cells + args.macros:
            directions.update(netlist.pin_directions(path))
        block_modules = {}
        for path in args.block:
            block_modules.update(netlist.parse(path))
        blocks = {name: Level(module, directions, {}) for name, module in block_modules.items()}
        modules = netlist.parse(args.netlist)
        top_names = [name for name in modules if name not in block_modules]
        if len(top_names) != 1:
            raise ChainError(f"{args.netlist} holds {len(top_names)} modules besides the blocks, not one")
        level = Level(modules[top_names[0]], directions, blocks)
    except (ChainError, netlist.NetlistError, OSError) as error:
        print(f"scan: FAIL cannot read the netlists: {error}")
        print("SCAN FAIL")
        return 1

    module = level.module
    chain_count = len(module.port_bits(args.scan_in))
    print(f"scan: {module.name} from {args.netlist}, {chain_count} chains, "
          f"{len(module.instances)} instances, read in {time.time() - started:.0f} s")

    # chains from the netlist
    memo = {}
    chains = {}
    for index in range(chain_count):
        try:
            chain = trace(level, index, args.scan_in, args.scan_out, memo)
        except ChainError as error:
            failures.append(f"chain {index}: {error}")
            print(f"scan: chain {index}: broken, see below")
            continue
        expected_end = f"{args.scan_out}[{index}]"
        note = ""
        if chain.end != expected_end:
            failures.append(f"chain {index} ends at {chain.end}, not {expected_end}")
            note = f", FAIL: ends at {chain.end}"
        if not chain.flops:
            failures.append(f"chain {index} holds no flop")
        elif len(chain.flops) >= args.limit:
            failures.append(f"chain {index} holds {len(chain.flops)} flops, not under {args.limit}")
            note += f", FAIL: not under {args.limit}"
        through = f" through {len(chain.blocks)} block chains" if chain.blocks else ""
        parity = "inverted" if chain.inversions else "true"
        print(f"scan: chain {index}: {len(chain.flops)} flops{through}, output {parity}{note}")
        chains[index] = chain

    flops = all_scan_flops(level)
    on_chains = {}
    for index, chain in chains.items():
        for flop in chain.flops:
            on_chains.setdefault(flop, []).append(index)
    off_chain = [flop for flop in flops if flop not in on_chains]
    twice = [flop for flop, found in on_chains.items() if len(found) > 1]
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops lie on no complete chain, such as {off_chain[0]}")
    if twice:
        failures.append(f"{len(twice)} scan flops lie on two chains, such as {twice[0]}")
    longest = max((len(chain.flops) for chain in chains.values()), default=0)
    print(f"scan: {sum(len(chain.flops) for chain in chains.values())} of {len(flops)} scan flops on "
          f"{len(chains)} traced chains, the longest {longest} (limit: under {args.limit}), "
          f"{plain_flops(level)} flops without scan at this level")

    # shift simulation of every chain that traced, so that a broken chain does not hide faults in the others
    if chains:
        try:
            failures += simulate(args, level, chains, directions, work)
        except (ChainError, OSError) as error:
            failures.append(f"shift simulation: {error}")
    else:
        failures.append("shift simulation not run, since no chain traced")

    print(f"scan: {time.time() - started:.0f} s in all")
    for failure in failures:
        print(f"scan: FAIL {failure}")
    print("SCAN PASS" if not failures else "SCAN FAIL")
    return 0 if not failures else 1


def simulate(args, level, chains, directions, work):
    module = level.module
    flops = set()
    sources = [(args.netlist, work / "netlist_shift.v")]
    sources += [(path, work / f"block{number}_shift.v") for number, path in enumerate(args.block)]
    for path, _ in sources:
        for match in FLAVOUR_IN_TEXT.finditer(Path(path).read_text()):
            name = f"{match.group(1)}_ASAP7_75t_R"
            if FLOP.match(name):
                flops.add(name)
    missing = [name for name in flops if name not in directions]
    if missing:
        raise ChainError(f"no model for {', '.join(sorted(missing)[:3])}")
    for path, target in sources:
        simulation_netlist(path, target, flops)
    flop_wrappers(work / "flops_shift.v", flops, directions)

    longest = max(len(chain.flops) for chain in chains.values())
    cycles = longest + args.pattern_bits
    generator = random.Random(args.seed)
    width = len(module.port_bits(args.scan_in))
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles + 1)]
    with open(work / "pattern.mem", "w") as stream:
        for row in pattern:
            stream.write("".join(str(bit) for bit in reversed(row)) + "\n")
    clocks = [name for name in args.clocks.split(",") if name in module.ports]
    if not clocks:
        raise ChainError(f"none of the clocks {args.clocks} is a port of {module.name}")
    bench(work / "scan_shift_tb.sv", module, clocks, set(args.tie_high.split(",")), args.scan_in, args.scan_out,
          cycles, args.period_ns)

    files = [str(work / "scan_shift_tb.sv"), str(work / "flops_shift.v")]
    files += [str(target) for _, target in sources]
    files += [str(Path(path).resolve()) for path in args.macros]
    files += [f"-v {Path(path).resolve()}" for path in args.cells]
    (work / "files.f").write_text("\n".join(files) + "\n")

    command = shlex.split(args.simulator) + ["-f", str(work / "files.f")]
    print(f"scan: shifting {cycles} cycles: {' '.join(command)}")
    started = time.time()
    with open(work / "shift.log", "w") as log:
        result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT)
    print(f"scan: simulation took {time.time() - started:.0f} s, exit {result.returncode}")
    lines = (work / "shift.log").read_text().splitlines()
    samples = {}
    for line in lines:
        parts = line.split()
        if len(parts) == 3 and parts[0] == "SHIFT":
            samples[int(parts[1])] = parts[2]
    failures = []
    if result.returncode != 0 or "SHIFT END" not in lines:
        tail = " | ".join(lines[-3:])
        return [f"the simulation ended with exit {result.returncode} before its last cycle: {tail}"]
    if len(samples) != cycles:
        return [f"the simulation printed {len(samples)} of {cycles} cycles"]

    for index, chain in sorted(chains.items()):
        length = len(chain.flops)
        compared = 0
        wrong = []
        for cycle in range(length, cycles + 1):
            text = samples[cycle]
            seen = text[len(text) - 1 - index]
            expected = str(pattern[cycle - length][index] ^ chain.inversions)
            compared += 1
            if seen != expected:
                wrong.append(cycle)
        if wrong:
            failures.append(f"chain {index}: {len(wrong)} of {compared} bits arrived wrong at {args.scan_out}[{index}] "
                            f"after {length} shifts, the first in cycle {wrong[0]}")
        print(f"scan: chain {index}: {compared} bits shifted through {length} flops, {len(wrong)} wrong")
    return failures


if __name__ == "__main__":
    sys.exit(main())
