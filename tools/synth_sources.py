#!/usr/bin/env python3
# ============================================================================
# synth_sources.py - sources that the last gatesyn run read
# ============================================================================
"""Print the RTL files named in a gatesyn run record, or nothing."""

import json
import pathlib
import sys

record = pathlib.Path(sys.argv[1])
if record.is_file():
    try:
        inputs = json.loads(record.read_text()).get("inputs", [])
    except json.JSONDecodeError:
        inputs = []
    print(" ".join(entry["path"] for entry in inputs if entry.get("role") == "rtl"))
