#!/usr/bin/env python3
# ============================================================================
# slvt_share.py - SLVT cells as a share of standard cells
# ============================================================================

import argparse
import re
import sys

import netlist

MAX_SHARE_PCT = 28.0

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(module):
    """Standard cells and SLVT cells of one module, and its block instances."""
    cells = 0
    slvt = 0
    others = {}
    for _, master, _ in module.instances:
        if STANDARD_CELL.search(master):
            if PHYSICAL_ONLY.match(master):
                continue
            cells += 1
            slvt += master.endswith("_SL")
        else:
            others[master] = others.get(master, 0) + 1
    return cells, slvt, others


def main():
    parser = argparse.ArgumentParser(description="SLVT share of standard cells, flat over the levels")
    parser.add_argument("netlist", help="structural Verilog of the level")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MODULE", "NETLIST"),
                        help="hardened block instantiated by the level, with its own netlist")
    parser.add_argument("--macros", nargs="*", default=[], help="macro masters, which are not counted")
    args = parser.parse_args()

    try:
        modules = netlist.read_verilog(args.netlist)
        blocks = {}
        for module_name, path in args.block:
            block_modules = netlist.read_verilog(path)
            if module_name not in block_modules:
                netlist.fail(f"{path} holds no module {module_name}")
            blocks[module_name] = count(block_modules[module_name])
    except netlist.NetlistError as error:
        netlist.fail(str(error))

    top = next(iter(modules.values()))
    cells, slvt, others = count(top)
    rows = [(top.name, 1, cells, slvt)]
    for master, copies in sorted(others.items()):
        if master in blocks:
            block_cells, block_slvt, block_others = blocks[master]
            unknown = [name for name in block_others if name not in args.macros]
            if unknown:
                netlist.fail(f"{master} holds cells of no known kind: {unknown[:5]}")
            rows.append((master, copies, block_cells, block_slvt))
        elif master not in args.macros:
            netlist.fail(f"{top.name} instantiates {master}, which is neither a block nor a macro")

    # Taps, fill and decap carry no logic and are left out of both counts.
    print(f"{'Level':<12} {'Copies':>7} {'Cells':>10} {'SLVT':>10} {'Share':>8}")
    total_cells = 0
    total_slvt = 0
    for name, copies, level_cells, level_slvt in rows:
        share = 100.0 * level_slvt / level_cells if level_cells else 0.0
        print(f"{name:<12} {copies:>7} {level_cells:>10} {level_slvt:>10} {share:>7.2f}%")
        total_cells += copies * level_cells
        total_slvt += copies * level_slvt
    print(f"{'flat':<12} {'':>7} {total_cells:>10} {total_slvt:>10}")

    if total_cells == 0:
        print("FAIL slvt_share: no standard cell found")
        return 1
    share = 100.0 * total_slvt / total_cells
    print(f"\nFIGURE slvt_share_pct {share:.2f}")
    if share <= MAX_SHARE_PCT:
        print(f"PASS slvt_share: {share:.2f} % of {total_cells} cells are SLVT (at most {MAX_SHARE_PCT:.0f} %)")
        return 0
    print(f"FAIL slvt_share: {share:.2f} % of {total_cells} cells are SLVT, at most {MAX_SHARE_PCT:.0f} % allowed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
