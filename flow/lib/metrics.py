#!/usr/bin/env python3
# ============================================================================
# metrics.py - stage figures and the table of runs
# ============================================================================

import argparse
import csv
import json
import pathlib
import sys

STAGES = ["synth", "2_floorplan", "3_place", "4_cts", "5_route"]

COLUMNS = ["run", "block", "stage", "wns_ps", "tns_ps", "hold_ps", "overflow",
           "drc", "cell_area_um2", "cells", "utilization", "slvt_share", "note"]


def record(build, run, note, block):
    """Append the furthest stage's figures to runs/runs.csv."""
    reached = None
    for stage in STAGES:
        path = build / "reports" / f"{stage}.json"
        if path.is_file():
            reached = stage
            figures = json.loads(path.read_text())
    if reached is None:
        sys.exit(f"metrics.py: no stage figures under {build}")

    row = {
        "run": run,
        "block": block or build.name,
        "stage": reached,
        "wns_ps": figures.get("setup_wns_ps", ""),
        "tns_ps": figures.get("setup_tns_ps", ""),
        "hold_ps": figures.get("hold_wns_ps", ""),
        "overflow": figures.get("overflow", ""),
        "drc": figures.get("drc", ""),
        "cell_area_um2": figures.get("cell_area_um2", ""),
        "cells": int(figures["cells"]) if "cells" in figures else "",
        "utilization": figures.get("utilization", ""),
        "slvt_share": figures.get("slvt_share", ""),
        "note": note,
    }
    table = pathlib.Path("runs/runs.csv")
    new = not table.is_file()
    with table.open("a", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS)
        if new:
            writer.writeheader()
        writer.writerow(row)
    print(f"metrics.py: {table} gained {row}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    row = commands.add_parser("record")
    row.add_argument("build", type=pathlib.Path)
    row.add_argument("run")
    row.add_argument("--note", default="")
    row.add_argument("--block", default="")
    args = parser.parse_args()

    record(args.build, args.run, args.note, args.block)


if __name__ == "__main__":
    main()
