#!/usr/bin/env python3
# ============================================================================
# gate_share.py - share of flops behind clock gates
# ============================================================================

import argparse
import re
import sys

import netlist

MIN_SHARE_PCT = 92.0

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
LATCH = re.compile(r"^(DHL|DLL)")
SYNCHRONIZER = re.compile(r"^DFFASR")
GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fake(ram|regfile)")


def trace(graph, roots):
    """Walk the clock network from the root nets.

    Returns the states (gated or not) in which each register's clock pin and
    each hardened block's pin is reached, and the data pins that a clock
    reaches. Macro clock pins end the walk.
    """
    registers = {}
    blocks = {}
    data_pins = []
    seen = set()
    pending = [(net, gated) for net, gated in roots]
    while pending:
        net, gated = pending.pop()
        if (net, gated) in seen:
            continue
        seen.add((net, gated))
        for index, pin in graph.loads.get(net, []):
            master = graph.master(index)
            if master in graph.submodules:
                blocks.setdefault((index, pin), set()).add(gated)
            elif GATE.match(master):
                if pin == "CLK":
                    pending.append((graph.pins[index]["GCLK"], True))
                else:
                    data_pins.append((index, pin))
            elif REGISTER.match(master):
                if pin == "CLK":
                    registers.setdefault(index, set()).add(gated)
                else:
                    data_pins.append((index, pin))
            elif MACRO.match(master):
                if "clk" not in pin:
                    data_pins.append((index, pin))
            else:
                for driver_net in outputs_of(graph, index):
                    pending.append((driver_net, gated))
    return registers, blocks, data_pins


def outputs_of(graph, index):
    return [net for pin, net in graph.pins[index].items()
            if (index, pin) in graph.drivers.get(net, [])]


def register_indices(graph):
    return [index for index in range(len(graph.module.instances))
            if REGISTER.match(graph.master(index))]


def kind_of(master):
    if LATCH.match(master):
        return "lockup latch"
    if SYNCHRONIZER.match(master):
        return "reset synchronizer"
    return "flop"


class Tally:
    def __init__(self):
        self.counts = {}

    def add(self, kind, gated):
        total, behind = self.counts.get(kind, (0, 0))
        self.counts[kind] = (total + 1, behind + gated)

    def total(self):
        return sum(total for total, _ in self.counts.values())

    def gated(self):
        return sum(behind for _, behind in self.counts.values())


def main():
    parser = argparse.ArgumentParser(description="Share of flops behind clock gates")
    parser.add_argument("netlist", help="structural Verilog of the level")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MODULE", "NETLIST"),
                        help="hardened block instantiated by the level, with its own netlist")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock root ports")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--top", help="module of the level (default: the netlist's only module)")
    parser.add_argument("--report", help="list of every register that is not behind a gate")
    args = parser.parse_args()

    try:
        lef_pins = netlist.read_lef_pins(args.lef)
        submodules = {}
        for module_name, path in args.block:
            modules = netlist.read_verilog(path)
            if module_name not in modules:
                netlist.fail(f"{path} holds no module {module_name}")
            submodules[module_name] = modules[module_name]
        modules = netlist.read_verilog(args.netlist)
        top_name = args.top or next(iter(modules))
        if top_name not in modules:
            netlist.fail(f"{args.netlist} holds no module {top_name}")
        top = netlist.Graph(modules[top_name], lef_pins, submodules)
        block_graphs = {name: netlist.Graph(module, lef_pins) for name, module in submodules.items()}
    except netlist.NetlistError as error:
        netlist.fail(str(error))

    # Top level
    ports = top.module.port_bits()
    roots = []
    for clock in args.clocks:
        if clock not in ports:
            netlist.fail(f"{top_name} has no clock port {clock}")
        roots.append((top.net_of_port(clock), False))
    registers, blocks, data_pins = trace(top, roots)

    tally = Tally()
    ungated = []
    for index in register_indices(top):
        master = top.master(index)
        gated = registers.get(index) == {True}
        tally.add(kind_of(master), gated)
        if not gated:
            state = "unclocked" if index not in registers else "ungated"
            ungated.append(f"{top.name(index)} {master} {state}")
    rows = [(top_name, tally.total(), tally.gated())]

    # Each hardened copy: a register is behind a gate if every path from the
    # root to it passes one, above or inside the block.
    alone = {}
    for index in range(len(top.module.instances)):
        master = top.master(index)
        if master not in submodules:
            continue
        graph = block_graphs[master]
        entries = {pin: states for (block_index, pin), states in blocks.items() if block_index == index}
        block_roots = []
        for pin, states in entries.items():
            for gated in states:
                block_roots.append((graph.net_of_port(pin), gated))
        inner, _, inner_data = trace(graph, block_roots)
        data_pins += [(index, f"{graph.name(i)}/{pin}") for i, pin in inner_data]
        copy = Tally()
        for inner_index in register_indices(graph):
            inner_master = graph.master(inner_index)
            gated = inner.get(inner_index) == {True}
            copy.add(kind_of(inner_master), gated)
            tally.add(kind_of(inner_master), gated)
            if not gated:
                state = "unclocked" if inner_index not in inner else "ungated"
                ungated.append(f"{top.name(index)}/{graph.name(inner_index)} {inner_master} {state}")
        rows.append((top.name(index), copy.total(), copy.gated()))

        if master not in alone:
            own, _, _ = trace(graph, [(graph.net_of_port(pin), False) for pin in entries])
            behind = sum(own.get(i) == {True} for i in register_indices(graph))
            alone[master] = (len(register_indices(graph)), behind)

    # Report
    print(f"{'Level':<12} {'Registers':>10} {'Gated':>10} {'Share':>8}")
    for name, total, gated in rows:
        share = 100.0 * gated / total if total else 0.0
        print(f"{name:<12} {total:>10} {gated:>10} {share:>7.2f}%")
    print()
    print(f"{'Kind':<20} {'Count':>10} {'Gated':>10}")
    for kind, (total, gated) in sorted(tally.counts.items()):
        print(f"{kind:<20} {total:>10} {gated:>10}")
    for master, (total, gated) in alone.items():
        print(f"\n{master} alone, from its own clock pin: {gated} of {total} registers "
              f"({100.0 * gated / total:.2f}%) behind its own gates")
    if data_pins:
        print(f"\nError: a clock reaches {len(data_pins)} data pins, for example "
              f"{top.name(data_pins[0][0])} {data_pins[0][1]}")

    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(ungated) + "\n")

    total = tally.total()
    if total == 0:
        print("FAIL gate_share: no register found")
        return 1
    share = 100.0 * tally.gated() / total
    print(f"\nFIGURE gate_share_pct {share:.2f}")
    if data_pins:
        print(f"FAIL gate_share: a clock reaches {len(data_pins)} data pins")
        return 1

    # A hardened block is handed over on its own, so it must reach the share without the top's gates
    for master, (block_total, block_gated) in alone.items():
        block_share = 100.0 * block_gated / block_total if block_total else 0.0
        if block_share < MIN_SHARE_PCT:
            print(f"FAIL gate_share: {master} alone has {block_share:.2f} % of {block_total} registers "
                  f"behind its own gates, at least {MIN_SHARE_PCT:.0f} % required")
            return 1
    if share >= MIN_SHARE_PCT:
        print(f"PASS gate_share: {share:.2f} % of {total} registers behind clock gates "
              f"(at least {MIN_SHARE_PCT:.0f} %)")
        return 0
    print(f"FAIL gate_share: {share:.2f} % of {total} registers behind clock gates, "
          f"at least {MIN_SHARE_PCT:.0f} % required")
    return 1


if __name__ == "__main__":
    sys.exit(main())
