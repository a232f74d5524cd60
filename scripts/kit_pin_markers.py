#!/usr/bin/env python3
# ============================================================================
# kit_pin_markers.py - rule markers that lie on kit macro pins
# ============================================================================
"""Check that every marker of one rule lies on the M4 supply pins of the kit's
SRAM abstracts inside the partition copies of the top.

Sign-off takes a macro without layout as its LEF pins, and the kit's fakeram
and fakeregfile supply pins are 96 nm tall on M4. Markers of a rule that lie
only on those shapes come from the kit's abstracts, not from the layout.
"""

import argparse
import glob
import os
import re
import sys

MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64")
TOLERANCE = 0.002


def macro_pins(lef_dir, name):
    text = open(os.path.join(lef_dir, name + ".lef")).read()
    rects = []
    for net in ("VDD", "VSS"):
        pin = re.search(r"PIN %s\b(.*?)END %s" % (net, net), text, re.S)
        if not pin:
            sys.exit(f"kit_pin_markers.py: {name} has no pin {net}")
        for layer in re.findall(r"LAYER M4 ;(.*?)(?:LAYER|END)", pin.group(1), re.S):
            for rect in re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", layer):
                rects.append(tuple(map(float, rect)))
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    return rects, (float(size.group(1)), float(size.group(2)))


def place(x, y, width, height, orient):
    return {"N": (x, y), "FN": (width - x, y), "S": (width - x, height - y),
            "FS": (x, height - y)}[orient]


def placed_rects(rects, size, origin, orient):
    placed = []
    for x1, y1, x2, y2 in rects:
        a = place(x1, y1, *size, orient)
        b = place(x2, y2, *size, orient)
        placed.append((origin[0] + min(a[0], b[0]), origin[1] + min(a[1], b[1]),
                       origin[0] + max(a[0], b[0]), origin[1] + max(a[1], b[1])))
    return placed


def components(def_path, master_pattern):
    found = []
    for line in open(def_path):
        match = re.match(r"\s*- (\S+) (%s) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)" % master_pattern, line)
        if match:
            found.append((match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000, match.group(5)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rule", help="rule name as the deck reports it, e.g. M4.W.3")
    parser.add_argument("reports", help="folder of the check's window reports (*.lyrdb)")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()

    pins = {name: macro_pins(args.lef_dir, name) for name in MACROS}
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", open(args.part_def).read())
    part_size = (int(die.group(1)) / 1000, int(die.group(2)) / 1000)

    inside = []
    for master, x, y, orient in components(args.part_def, "|".join(MACROS)):
        inside += placed_rects(*pins[master], (x, y), orient)
    shapes = []
    copies = components(args.top_def, "ntt_part")
    for _, x, y, orient in copies:
        shapes += placed_rects(inside, part_size, (x, y), orient)
    if not copies or not shapes:
        sys.exit("kit_pin_markers.py: no partition copy or macro pin found")

    rule = re.escape(args.rule)
    markers, off = 0, []
    reports = sorted(glob.glob(os.path.join(args.reports, "*.lyrdb")))
    if not reports:
        sys.exit(f"kit_pin_markers.py: no reports in {args.reports}")
    for report in reports:
        text = open(report).read()
        for match in re.finditer(r"<category>'%s'</category>.*?<value>edge: \(([\d.]+),([\d.]+);([\d.]+),([\d.]+)\)</value>" % rule,
                                 text, re.S):
            x = (float(match.group(1)) + float(match.group(3))) / 2
            y = (float(match.group(2)) + float(match.group(4))) / 2
            markers += 1
            if not any(x1 - TOLERANCE <= x <= x2 + TOLERANCE and y1 - TOLERANCE <= y <= y2 + TOLERANCE
                       for x1, y1, x2, y2 in shapes):
                off.append((x, y))
    if markers == 0:
        sys.exit(f"FAIL {args.rule}: no marker read from {len(reports)} reports")
    if off:
        print(f"FAIL {args.rule}: {len(off)} of {markers} marker edges lie off the kit's macro pins, "
              f"first at ({off[0][0]:.3f}, {off[0][1]:.3f})")
        return 1
    print(f"PASS {args.rule}: all {markers} marker edges lie on the kit's macro supply pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
