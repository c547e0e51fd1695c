#!/usr/bin/env python3
# Scan chain trace of a gate netlist and check of its shift response

import argparse
import json
import random
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]")
LOCKUP_LATCH = re.compile(r"^D[HL]L")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

# The specification's limits on chain length and on the spread within a port group
MAX_LENGTH = 400
MAX_SPREAD = 0.10

# Flush cycles beyond the longest traced chain, and the response tail used to find the source
MARGIN = 256
WINDOW = 64

CONSTANTS = {"0": 0, "1": 1, "x": 2, "z": 3}


class Netlist:
    """Leaf cells and nets of a hierarchical Yosys JSON design, flattened."""

    def __init__(self, design, top):
        self.modules = design["modules"]
        if top not in self.modules:
            raise SystemExit(f"scan_shift: no module {top} in the netlist")
        self.top = top
        self.parent = list(range(len(CONSTANTS)))
        self.cells = []
        self.unknown = {}
        self.hierarchical = {}
        self.ports = {}
        port_map = {}
        for name, port in self.modules[top]["ports"].items():
            nets = []
            for bit in port["bits"]:
                net = self.new_net() if isinstance(bit, int) else CONSTANTS[bit]
                if isinstance(bit, int):
                    if bit in port_map:
                        self.union(port_map[bit], net)
                    port_map[bit] = net
                nets.append(net)
            self.ports[name] = (port["direction"], nets)
        self.expand(top, (), port_map)
        self.resolve()

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first < len(CONSTANTS):
                first, second = second, first
            self.parent[first] = second

    def is_hierarchical(self, name):
        if name not in self.hierarchical:
            module = self.modules.get(name)
            self.hierarchical[name] = bool(
                module
                and "blackbox" not in module.get("attributes", {})
                and any(not cell["type"].startswith("$") for cell in module["cells"].values())
            )
        return self.hierarchical[name]

    def expand(self, name, path, port_map):
        local = dict(port_map)

        def net_of(bit):
            if not isinstance(bit, int):
                return CONSTANTS[bit]
            if bit not in local:
                local[bit] = self.new_net()
            return local[bit]

        for cell_name, cell in self.modules[name]["cells"].items():
            kind = cell["type"]
            connections = cell["connections"]
            if self.is_hierarchical(kind):
                sub_map = {}
                for pin, bits in connections.items():
                    for sub_bit, bit in zip(self.modules[kind]["ports"][pin]["bits"], bits):
                        if isinstance(sub_bit, int):
                            if sub_bit in sub_map:
                                self.union(sub_map[sub_bit], net_of(bit))
                            else:
                                sub_map[sub_bit] = net_of(bit)
                        else:
                            self.union(net_of(bit), CONSTANTS[sub_bit])
                self.expand(kind, path + (cell_name,), sub_map)
                continue

            if kind not in self.modules:
                self.unknown.setdefault(kind, 0)
                self.unknown[kind] += 1 if connections else 0
                continue
            ports = self.modules[kind]["ports"]
            pins = {}
            for pin, bits in connections.items():
                direction = ports[pin]["direction"]
                for index, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{index}]"
                    pins[label] = (direction, net_of(bit))
            self.cells.append((path, cell_name, kind, pins))

    def resolve(self):
        self.drivers = {}
        self.loads = {}
        for index, (_, _, _, pins) in enumerate(self.cells):
            for pin, (direction, net) in pins.items():
                net = self.find(net)
                pins[pin] = (direction, net)
                table = self.drivers if direction == "output" else self.loads
                table.setdefault(net, []).append((index, pin))
        self.port_of = {}
        for name, (direction, nets) in self.ports.items():
            nets[:] = [self.find(net) for net in nets]
            for index, net in enumerate(nets):
                self.port_of.setdefault(net, []).append((name, index, direction))

    def name(self, index):
        path, cell_name, _, _ = self.cells[index]
        return "/".join(path + (cell_name,))

    def pin_net(self, index, pin):
        entry = self.cells[index][3].get(pin)
        return entry[1] if entry else None


def scan_successors(netlist, net, scan_out):
    """Scan inputs and scan outputs reached from a net through buffers and inverters."""
    found = []
    seen = set()
    stack = [(net, 0)]
    while stack:
        net, inverted = stack.pop()
        if net in seen or net < len(CONSTANTS):
            continue
        seen.add(net)
        if net in scan_out:
            found.append(("port", scan_out[net], inverted))
        for index, pin in netlist.loads.get(net, []):
            kind = netlist.cells[index][2]
            if SCAN_FLOP.match(kind) and pin == "SI":
                found.append(("flop", index, inverted))
            elif LOCKUP_LATCH.match(kind) and pin == "D":
                found.append(("latch", index, inverted))
            elif BUFFER.match(kind) or INVERTER.match(kind):
                output = netlist.pin_net(index, "Y")
                if output is not None:
                    stack.append((output, inverted ^ bool(INVERTER.match(kind))))
    return found


def trace_chain(netlist, start, scan_out):
    elements = []
    flops = latches = 0
    inverted = 0
    net = start
    on_chain = set()
    while True:
        found = scan_successors(netlist, net, scan_out)
        last = netlist.name(elements[-1]) if elements else "the scan input"
        if not found:
            return elements, flops, latches, inverted, None, f"open after {last}"
        if len(found) > 1:
            return elements, flops, latches, inverted, None, f"fans out to {len(found)} scan pins after {last}"
        kind, target, step = found[0]
        inverted ^= step
        if kind == "port":
            return elements, flops, latches, inverted, target, None
        if target in on_chain:
            return elements, flops, latches, inverted, None, f"loops back to {netlist.name(target)}"
        on_chain.add(target)
        elements.append(target)
        if kind == "flop":
            flops += 1
            inverted ^= 1
            net = netlist.pin_net(target, "QN")
        else:
            latches += 1
            net = netlist.pin_net(target, "Q")
        if net is None:
            return elements, flops, latches, inverted, None, f"{netlist.name(target)} has an open output"


def clock_sources(netlist, indices):
    sources = set()
    faults = []
    memo = {}

    def source(net):
        if net in memo:
            return memo[net]
        memo[net] = None
        ports = [entry for entry in netlist.port_of.get(net, []) if entry[2] == "input"]
        drivers = netlist.drivers.get(net, [])
        if ports and not drivers:
            result = ports[0][0] if len(netlist.ports[ports[0][0]][1]) == 1 else None
        elif len(drivers) == 1:
            index, _ = drivers[0]
            kind = netlist.cells[index][2]
            if BUFFER.match(kind) or INVERTER.match(kind):
                upstream = netlist.pin_net(index, "A")
            elif CLOCK_GATE.match(kind):
                upstream = netlist.pin_net(index, "CLK")
            else:
                upstream = None
            result = source(upstream) if upstream is not None else None
        else:
            result = None
        memo[net] = result
        return result

    for index in indices:
        net = netlist.pin_net(index, "CLK")
        port = source(net) if net is not None else None
        if port is None:
            faults.append(f"clock of {netlist.name(index)} does not come from a clock port")
        else:
            sources.add(port)
    return sorted(sources), faults


def prepare(arguments):
    out = Path(arguments.out)
    with open(arguments.json) as handle:
        netlist = Netlist(json.load(handle), arguments.top)

    faults = []
    missing = sorted(kind for kind, connected in netlist.unknown.items() if connected)
    if missing:
        raise SystemExit(f"scan_shift: no model for {', '.join(missing)}")
    stubs = sorted(netlist.unknown)

    # Scan ports
    for port, direction in (("scan_in", "input"), ("scan_out", "output"), ("scan_en", "input")):
        if port not in netlist.ports or netlist.ports[port][0] != direction:
            raise SystemExit(f"scan_shift: {arguments.top} has no {direction} {port}")
    scan_in = netlist.ports["scan_in"][1]
    chains = len(scan_in)
    if len(netlist.ports["scan_out"][1]) != chains:
        raise SystemExit("scan_shift: scan_in and scan_out differ in width")
    scan_out = {}
    for index, net in enumerate(netlist.ports["scan_out"][1]):
        if net >= len(CONSTANTS):
            scan_out.setdefault(net, index)

    # Chains
    traces = []
    chained = set()
    for chain in range(chains):
        elements, flops, latches, inverted, end, stop = trace_chain(netlist, scan_in[chain], scan_out)
        chained.update(elements)
        first = elements[0] if elements else None
        group = "/".join(netlist.cells[first][0]) if first is not None else ""
        traces.append({
            "chain": chain,
            "group": group or (arguments.top if first is not None else "-"),
            "flops": flops,
            "latches": latches,
            "inverting": bool(inverted),
            "end": end,
            "stop": stop,
            "members": [netlist.name(index) for index in elements],
        })

    # Scan flops off every chain
    scan_flops = [index for index, cell in enumerate(netlist.cells) if SCAN_FLOP.match(cell[2])]
    latches = [index for index, cell in enumerate(netlist.cells) if LOCKUP_LATCH.match(cell[2])]
    off_chain = {}
    for index in scan_flops:
        if index not in chained:
            group = "/".join(netlist.cells[index][0]) or arguments.top
            off_chain[group] = off_chain.get(group, 0) + 1
    for group, count in sorted(off_chain.items()):
        faults.append(f"{count} scan flip-flops of {group} are on no chain")

    # Clocks
    clocks, clock_faults = clock_sources(netlist, scan_flops + latches)
    faults.extend(clock_faults)
    if not clocks:
        raise SystemExit("scan_shift: no clock port reaches the scan flip-flops")

    longest = max([trace["flops"] for trace in traces] + [MAX_LENGTH])
    cycles = longest + MARGIN

    # Stimulus, one independent sequence per chain
    generator = random.Random(arguments.seed)
    sequences = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chains)]
    with open(out / "stimulus.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(sequences[chain][cycle]) for chain in reversed(range(chains))) + "\n")

    # Instance for the testbench
    lines = [f"{arguments.top} dut ("]
    connections = []
    for name, (direction, nets) in netlist.ports.items():
        port = f"\\{name} " if not re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else name
        if name in clocks:
            value = "clock"
        elif name == "scan_en":
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"  .{port}({value})")
    lines.append(",\n".join(connections))
    lines.append(");")
    (out / "scan_shift_dut.svh").write_text("\n".join(lines) + "\n")
    (out / "stubs.v").write_text("".join(f"module {kind};\nendmodule\n" for kind in stubs))

    with open(out / "chains.tsv", "w") as handle:
        for trace in traces:
            for position, member in enumerate(trace["members"]):
                handle.write(f"{trace['chain']}\t{position}\t{member}\n")
    summary = {
        "top": arguments.top,
        "chains": chains,
        "cycles": cycles,
        "seed": arguments.seed,
        "clocks": clocks,
        "scan_flops": len(scan_flops),
        "latches": len(latches),
        "faults": faults,
        "traces": [{key: value for key, value in trace.items() if key != "members"} for trace in traces],
    }
    (out / "trace.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"scan_shift: {arguments.top}, {len(netlist.cells)} cells, {len(scan_flops)} scan flip-flops,"
          f" {len(latches)} latches, {chains} scan ports, clocks {' '.join(clocks)}, {cycles} cycles")


def read_response(path, chains, cycles):
    lines = Path(path).read_text().split()
    if len(lines) != cycles or any(len(line) != chains for line in lines):
        raise SystemExit(f"scan_shift: {path} holds {len(lines)} lines, {cycles} of {chains} bits expected")
    return [[line[chains - 1 - chain] for line in lines] for chain in range(chains)]


def input_windows(sequences):
    """Every WINDOW-bit stretch of every input sequence, plain and inverted."""
    mask = (1 << WINDOW) - 1
    windows = {}
    for chain, bits in enumerate(sequences):
        value = 0
        for position, bit in enumerate(bits):
            value = ((value << 1) | bit) & mask
            start = position - WINDOW + 1
            if start >= 0:
                windows.setdefault(value, []).append((chain, start, 0))
                windows.setdefault(value ^ mask, []).append((chain, start, 1))
    return windows


def find_sources(response, sequences, windows, cycles):
    """Every (input, delay, inversion) that explains the whole defined response of an output."""
    tail = response[cycles - WINDOW:]
    if any(bit not in "01" for bit in tail):
        return [], "unknown" if any(bit in "xz" for bit in tail) else "no match"
    key = int("".join(tail), 2)
    matches = []
    for chain, start, inverted in windows.get(key, []):
        delay = cycles - WINDOW - start
        if delay < 1:
            continue
        bits = sequences[chain]
        if all(response[cycle] == str(bits[cycle - delay] ^ inverted) for cycle in range(delay, cycles)):
            matches.append((chain, delay, inverted))
    if matches:
        return matches, None
    if len(set(tail)) == 1:
        return [], f"stuck at {tail[0]}"
    return [], "no match"


def check(arguments):
    out = Path(arguments.out)
    summary = json.loads((out / "trace.json").read_text())
    chains, cycles = summary["chains"], summary["cycles"]
    stimulus = (out / "stimulus.txt").read_text().split()
    sequences = [[int(line[chains - 1 - chain]) for line in stimulus] for chain in range(chains)]
    responses = read_response(arguments.response, chains, cycles)
    windows = input_windows(sequences)
    faults = list(summary["faults"])

    rows = []
    lengths = {}
    for trace in summary["traces"]:
        chain = trace["chain"]
        matches, reason = find_sources(responses[chain], sequences, windows, cycles)
        own = [match for match in matches if match[0] == chain]
        match = own[0] if own else (matches[0] if matches else None)
        problems = []

        if trace["end"] is None:
            problems.append(f"trace from scan_in[{chain}] {trace['stop']}")
        elif trace["end"] != chain:
            problems.append(f"trace from scan_in[{chain}] ends at scan_out[{trace['end']}]")
        if match is None:
            problems.append(f"scan_out[{chain}] carries no scan input sequence ({reason})")
        else:
            source, delay, inverted = match
            if source != chain:
                problems.append(f"scan_out[{chain}] carries scan_in[{source}]")
            else:
                lengths.setdefault(trace["group"], []).append((chain, delay))
            if delay > MAX_LENGTH:
                problems.append(f"scan_out[{chain}] is {delay} flops from its source, over {MAX_LENGTH}")
            if trace["end"] == chain and delay != trace["flops"]:
                problems.append(f"chain {chain} shifts in {delay} cycles, the trace has {trace['flops']} flops")
            if trace["end"] == chain and bool(inverted) != trace["inverting"]:
                problems.append(f"chain {chain} polarity differs from the trace")
        faults.extend(problems)

        rows.append((
            chain,
            trace["group"],
            str(trace["flops"]) if trace["end"] is not None else f"({trace['flops']})",
            str(trace["latches"]),
            f"scan_out[{trace['end']}]" if trace["end"] is not None else "open",
            f"scan_in[{match[0]}]" if match else reason,
            str(match[1]) if match else "-",
            ("inverting" if match[2] else "true") if match else "-",
            "FAIL" if problems else "ok",
        ))

    # Length spread within each port group
    for group, members in sorted(lengths.items()):
        shortest = min(delay for _, delay in members)
        longest = max(delay for _, delay in members)
        if longest > shortest * (1 + MAX_SPREAD):
            faults.append(f"chains of {group} range from {shortest} to {longest} flops, more than"
                          f" {MAX_SPREAD:.0%} apart")

    header = ("chain", "group", "traced", "latches", "trace end", "scan_out carries", "length", "polarity", "result")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) if column in (0, 2, 3, 6) else str(cell).ljust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))).rstrip())

    passed = sum(1 for row in rows if row[-1] == "ok")
    print(f"scan_shift: {summary['top']}, {passed} of {chains} chains pass, {len(faults)} faults")
    for fault in faults:
        print(f"FAULT: {fault}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("prepare")
    trace.add_argument("json")
    trace.add_argument("top")
    trace.add_argument("out")
    trace.add_argument("--seed", type=int, default=1)
    verdict = commands.add_parser("check")
    verdict.add_argument("out")
    verdict.add_argument("response")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
