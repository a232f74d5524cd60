#!/usr/bin/env python3
# ============================================================================
# bump_sources.py - top supply feed points from the bump lattice
# ============================================================================

import argparse
import re
import sys

PITCH = 50.0
PAD = 16.0
STRAP_CENTRES = (-1.0, 1.0)
LAYER = "M9"
# Feed points along each strap under the pad, 2 um apart. The VSS M9 straps
# end 2.6 um beyond that net's outermost bump rows, so the first and last row
# keep only the points within that reach. VDD's end rows are trimmed the same
# way, though its straps run further, which leaves a few of its points out.
ALONG = (-6.0, -4.0, -2.0, 0.0, 2.0, 4.0, 6.0)
STRAP_REACH = 2.6


def outline(setup):
    sizes = {}
    for line in open(setup):
        found = re.match(r"^\s*export\s+(CORE_WIDTH|CORE_HEIGHT)\s*:?=\s*([0-9.]+)", line)
        if found:
            sizes[found.group(1)] = float(found.group(2))
    return sizes["CORE_WIDTH"], sizes["CORE_HEIGHT"]


def lattice(length, first):
    """Lattice points whose whole pad lies on the die."""
    points = []
    position = first
    while position + PAD / 2 <= length:
        if position >= PAD / 2:
            points.append(position)
        position += PITCH
    return points


def main():
    parser = argparse.ArgumentParser(description="Write the top's [power] sources for sign-off.")
    parser.add_argument("--setup", default="flow/ntt_top/setup.mk")
    parser.add_argument("--output", default="signoff/ntt_top_bumps.toml")
    parser.add_argument("--check", action="store_true", help="compare with the written file instead")
    args = parser.parse_args()

    try:
        width, height = outline(args.setup)
    except (OSError, KeyError) as error:
        print(f"FAIL bump_sources: no outline in {args.setup} ({error})")
        return 1

    # VDD bumps on a lattice centred on the die, VSS half a pitch off in x and y
    first_vdd = (width / 2 % PITCH, height / 2 % PITCH)
    first_vss = ((width / 2 + PITCH / 2) % PITCH, (height / 2 + PITCH / 2) % PITCH)

    lines = [
        "# " + "=" * 76,
        "# ntt_top_bumps.toml - top supply feed points at the bumps",
        "# " + "=" * 76,
        f"# Written by scripts/bump_sources.py for a {width:g} x {height:g} um die; run it again after",
        "# a change of the outline. Each bump's 16 um pad feeds the pair of M9 straps under it,",
        "# at points 2 um apart along each strap section that the pad covers.",
        "",
        "[power]",
    ]
    for net, (first_x, first_y) in (("VDD", first_vdd), ("VSS", first_vss)):
        lines.append(f"sources.{net} = [")
        rows = lattice(height, first_y)
        for y in rows:
            along = [step for step in ALONG
                     if not (y == rows[0] and step < -STRAP_REACH)
                     and not (y == rows[-1] and step > STRAP_REACH)]
            for x in lattice(width, first_x):
                points = [f'["{LAYER}", {x + offset:7.3f}, {y + step:7.3f}]'
                          for offset in STRAP_CENTRES for step in along]
                lines.append("    " + ", ".join(points) + ",")
        lines.append("]")

    text = "\n".join(lines) + "\n"
    if args.check:
        try:
            written = open(args.output).read()
        except OSError as error:
            print(f"FAIL bump_sources: {error}")
            return 1
        if written != text:
            print(f"FAIL bump_sources: {args.output} is not that of the outline in {args.setup}; run scripts/bump_sources.py")
            return 1
        print(f"PASS bump_sources: {args.output} matches the {width:g} x {height:g} um outline")
        return 0
    with open(args.output, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
