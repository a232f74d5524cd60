#!/usr/bin/env python3
# ============================================================================
# scan_chains.py - scan chains traced from scan_in to scan_out
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import netlist

SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF)")
LATCH = re.compile(r"^(DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")
SYNCHRONIZER = "reset_sync"
RTL = Path(__file__).resolve().parent.parent / "rtl"


class ChainError(Exception):
    pass


def sinks_from(graph, net, block_chains):
    """Scan sinks reached from a net through buffers and inverters.

    Each sink is (kind, instance index or port bit, pin, inverted).
    """
    sinks = []
    output_ports = {net: bit for net, bit in graph.output_port_nets().items() if bit.startswith("scan_out")}
    seen = set()
    pending = [(net, False)]
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in output_ports:
            sinks.append(("port", output_ports[net], None, inverted))
        for index, pin in graph.loads.get(net, []):
            master = graph.master(index)
            if master in block_chains:
                if pin in block_chains[master]:
                    sinks.append(("block", index, pin, inverted))
            elif SCAN_FLOP.match(master):
                if pin == "SI":
                    sinks.append(("flop", index, pin, inverted))
            elif LATCH.match(master):
                if pin == "D":
                    sinks.append(("latch", index, pin, inverted))
            elif BUFFER.match(master):
                pending.append((graph.pins[index]["Y"], inverted))
            elif INVERTER.match(master):
                pending.append((graph.pins[index]["Y"], not inverted))
    return sinks


def trace(graph, block_chains, start):
    """Follow one chain from an input port bit to an output port bit."""
    net = graph.find(start)
    length = 0
    inverted = False
    latches = []
    members = []
    visited = set()
    while True:
        sinks = sinks_from(graph, net, block_chains)
        if not sinks:
            raise ChainError(f"chain from {start} ends after {length} flops at net {net}")
        if len(sinks) > 1:
            names = [graph.name(sink[1]) if sink[0] != "port" else sink[1] for sink in sinks[:4]]
            raise ChainError(f"chain from {start} forks after {length} flops into {names}")
        kind, where, pin, flipped = sinks[0]
        inverted ^= flipped
        if kind == "port":
            return where, length, inverted, latches, members
        if where in visited:
            raise ChainError(f"chain from {start} loops at {graph.name(where)}")
        visited.add(where)
        if kind == "flop":
            length += 1
            inverted = not inverted
            members.append(graph.name(where))
            net = graph.pins[where]["QN"]
        elif kind == "latch":
            latches.append(graph.name(where))
            net = graph.pins[where]["Q"]
        else:
            end, block_length, block_inverted, block_latches = block_chains[graph.master(where)][pin]
            length += block_length
            inverted ^= block_inverted
            latches += [f"{graph.name(where)}/{latch}" for latch in block_latches]
            members.append(f"{graph.name(where)}/{pin}")
            net = graph.pins[where].get(end)
            if net is None:
                raise ChainError(f"{graph.name(where)} leaves {end} open")


def chains_of(graph, block_chains):
    """Every chain of a module, keyed by its scan_in bit."""
    ports = graph.module.port_bits()
    starts = sorted((bit for bit, direction in ports.items()
                     if direction == "input" and bit.startswith("scan_in")),
                    key=lambda bit: int(PORT_BIT.match(bit).group(2)) if PORT_BIT.match(bit) else 0)
    if not starts:
        raise ChainError(f"{graph.module.name} has no scan_in port")
    chains = {}
    for start in starts:
        end, length, inverted, latches, members = trace(graph, block_chains, start)
        expected = start.replace("scan_in", "scan_out")
        if end != expected:
            raise ChainError(f"chain from {start} ends at {end}, not at {expected}")
        chains[start] = (end, length, inverted, latches, members)
    return chains


def rtl_instances(rtl_dir):
    """Instances of each RTL module: {module: [(master, instance)]}."""
    modules = {}
    for path in sorted(Path(rtl_dir).glob("*.sv")):
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            modules[name] = re.findall(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(\s*\.", body, re.M | re.S)
    return modules


def synchronizer_flops(rtl_dir, top):
    """Flops of every reset synchronizer below the top: {path: master}."""
    modules = rtl_instances(rtl_dir)
    if SYNCHRONIZER not in modules or top not in modules:
        raise ChainError(f"{rtl_dir} holds no module {SYNCHRONIZER} or {top}")
    flops = {}
    pending = [(top, "")]
    while pending:
        module, path = pending.pop()
        for master, instance in modules[module]:
            if master == SYNCHRONIZER:
                for cell, flop in modules[master]:
                    if FLOP.match(cell):
                        flops[f"{path}{instance}.{flop}"] = cell
            elif master in modules:
                pending.append((master, f"{path}{instance}."))
    return flops


def cell_kind(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a level")
    parser.add_argument("netlist", help="structural Verilog of the level")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MODULE", "NETLIST"),
                        help="hardened block instantiated by the level, with its own netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--plusargs", help="file for the bench: chain count, lengths and inversions")
    parser.add_argument("--report", help="flops of each chain in shift order")
    parser.add_argument("--rtl", default=str(RTL), help="RTL folder, for the reset synchronizers")
    args = parser.parse_args()

    try:
        lef_pins = netlist.read_lef_pins(args.lef)
        submodules = {}
        block_chains = {}
        for module_name, path in args.block:
            modules = netlist.read_verilog(path)
            if module_name not in modules:
                netlist.fail(f"{path} holds no module {module_name}")
            submodules[module_name] = modules[module_name]
            graph = netlist.Graph(modules[module_name], lef_pins)
            chains = chains_of(graph, {})
            block_chains[module_name] = {start: (end, length, inverted, latches)
                                         for start, (end, length, inverted, latches, _) in chains.items()}
            for start, (end, length, inverted, latches) in block_chains[module_name].items():
                print(f"{module_name:<10} {start:<12} {end:<12} {length:>6} flops  "
                      f"{'inverted' if inverted else 'true':<8}  {len(latches)} lockup latch")
        modules = netlist.read_verilog(args.netlist)
        top = next(iter(modules.values()))
        graph = netlist.Graph(top, lef_pins, submodules)
        chains = chains_of(graph, block_chains)
        synchronizers = synchronizer_flops(args.rtl, top.name)
    except (netlist.NetlistError, ChainError, OSError) as error:
        netlist.fail(str(error))

    print(f"\n{'Chain':<12} {'End':<12} {'Flops':>6}  {'Polarity':<8}  Lockup latches")
    on_chains = 0
    for start, (end, length, inverted, latches, members) in chains.items():
        on_chains += sum(1 for member in members if "/" not in member)
        print(f"{start:<12} {end:<12} {length:>6}  {'inverted' if inverted else 'true':<8}  {len(latches)}")

    # Every scan flop of the level must be on a chain, and every other flop in
    # a reset synchronizer
    scan_flops = sum(1 for _, master, _ in top.instances if SCAN_FLOP.match(master))
    other_flops = [(name.lstrip("\\"), master) for name, master, _ in top.instances
                   if FLOP.match(master) and not SCAN_FLOP.match(master)]
    stray = [name for name, master in other_flops
             if name not in synchronizers or cell_kind(master) != cell_kind(synchronizers[name])]
    print(f"\n{on_chains} of {scan_flops} scan flops of {top.name} on the chains; "
          f"{len(other_flops) - len(stray)} flops without scan in reset synchronizers "
          f"({len(synchronizers)} in the RTL)")
    failed = 0
    if on_chains != scan_flops:
        print(f"Error: {scan_flops - on_chains} scan flops of {top.name} are on no chain")
        failed = 1
    if stray:
        print(f"Error: {len(stray)} flops of {top.name} have no scan and are not in a reset synchronizer, "
              f"for example {stray[0]}")
        failed = 1
    if failed:
        return 1

    if args.plusargs:
        words = [f"+chains={len(chains)}"]
        for number, (start, (end, length, inverted, _, _)) in enumerate(chains.items()):
            words += [f"+length{number}={length}", f"+invert{number}={int(inverted)}"]
        with open(args.plusargs, "w") as output:
            output.write("\n".join(words) + "\n")
    if args.report:
        with open(args.report, "w") as output:
            for start, (end, length, inverted, latches, members) in chains.items():
                output.write(f"{start} -> {end}: {length} flops, {'inverted' if inverted else 'true'}\n")
                output.write("".join(f"  {member}\n" for member in members))
                output.write("".join(f"  {latch} (lockup)\n" for latch in latches))
    return 0


if __name__ == "__main__":
    sys.exit(main())
