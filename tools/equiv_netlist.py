#!/usr/bin/env python3
# ============================================================================
# equiv_netlist.py - netlist copy for the eqcheck run
# ============================================================================
"""Copy a flat netlist without the given output ports and pinless cells."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--drop-cells", default=r"(FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(R|L|SL)")
args = parser.parse_args()

removed = set(args.remove_port)
pinless = re.compile(r"^\s*(" + args.drop_cells + r")\s+\S+\s*\(\s*\)\s*;\s*$")
output_decl = re.compile(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)(\w+)\s*;\s*$")

with open(args.netlist) as source:
    text = source.read()

# Port list of the one module
header_end = text.index(");")
head = re.match(r"(\s*module\s+\w+\s*\()", text)
if head is None or text.count("\nmodule ") + text.startswith("module") != 1:
    sys.exit("Error: expected one flat module in " + args.netlist)
ports = [name.strip() for name in text[head.end():header_end].split(",")]
missing = removed - set(ports)
if missing:
    sys.exit("Error: no port " + " ".join(sorted(missing)) + " in " + args.netlist)
kept = [name for name in ports if name not in removed]

dropped = 0
turned = 0
with open(args.out, "w") as out:
    out.write(head.group(1) + ",\n    ".join(kept) + ");")
    for line in text[header_end + 2:].splitlines(keepends=True):
        if pinless.match(line):
            dropped += 1
            continue
        match = output_decl.match(line)
        if match and match.group(4) in removed:
            line = f"{match.group(1)}wire{match.group(2)}{match.group(4)};\n"
            turned += 1
        out.write(line)

if turned != len(removed):
    sys.exit(f"Error: found {turned} of {len(removed)} output declarations")
print(f"{args.out}: {len(kept)} ports, {turned} outputs made wires, {dropped} pinless cells dropped")
