#!/usr/bin/env python3
# ============================================================================
# synth_figures.py - synthesis report figures as stage JSON
# ============================================================================

import json
import pathlib
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: synth_figures.py BUILD")
    build = pathlib.Path(sys.argv[1])
    reports = build / "reports" / "synth"

    # Totals
    results = (reports / "results.rpt").read_text()
    figures = {}
    for key, pattern in [("cells", r"^cells (\d+)"),
                         ("registers", r"^registers (\d+)"),
                         ("cell_area_um2", r"^area ([\d.]+)"),
                         ("setup_wns_ps", r"^worst slack (-?[\d.]+)"),
                         ("setup_tns_ps", r"^total negative slack (-?[\d.]+)")]:
        match = re.search(pattern, results, re.MULTILINE)
        if not match:
            sys.exit(f"synth_figures.py: no '{key}' in {reports / 'results.rpt'}")
        figures[key] = float(match.group(1))

    # Threshold-voltage share
    slvt = 0
    counted = 0
    for line in (reports / "cells.rpt").read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[2].endswith(("_R", "_L", "_SL")):
            counted += int(fields[0])
            if fields[2].endswith("_SL"):
                slvt += int(fields[0])
    if counted == 0:
        sys.exit(f"synth_figures.py: no cell lines in {reports / 'cells.rpt'}")
    figures["slvt_share"] = round(slvt / counted, 4)

    (build / "reports" / "synth.json").write_text(json.dumps(figures, indent=2) + "\n")
    print(f"synth_figures.py: {figures}")


if __name__ == "__main__":
    main()
