#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py - placed layout against floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import glob
import os
import re
import sys

KIT_LEF = "platforms/asap7/lef"

# Floorplan and scan targets
PARTITION_MACROS = {"fakeram_256x128": 4, "fakeram_256x64": 2, "fakeregfile_64x64": 4}
# Partition copies by column and row, north row first, with their mirroring
PARTITION_PLACES = {
    "u_part0": ("west", 0, "S"),
    "u_part1": ("east", 0, "FS"),
    "u_part2": ("west", 1, "FN"),
    "u_part3": ("east", 1, "N"),
    "u_part4": ("west", 2, "FN"),
    "u_part5": ("east", 2, "N"),
}
TARGETS = {
    "ntt_part": {
        "top_layer": "M6",
        "utilisation": (55.0, 65.0),
        "pin_sides": [("*", "W")],
        "clock_pin": "clk",
        "chains": 4,
        "lockup_end": True,
        "unscanned": [],
    },
    "ntt_top": {
        "top_layer": "M7",
        "utilisation": None,
        "pin_sides": [("in_*", "W"), ("out_*", "W"), ("*", "N")],
        "clock_pin": None,
        "chains": 8,
        "lockup_end": False,
        "unscanned": ["DFFASR*"],
        "unscanned_names": ["*_reset_sync.u_first", "*_reset_sync.u_second"],
    },
}
CHANNEL_UM = 12.0
SNAP_TOLERANCE_UM = 2.0
EDGE_TOLERANCE_UM = 0.5
UPRIGHT = {"N", "S", "FN", "FS"}
FLOPS = ["SDF*", "DFF*"]
LATCHES = ["DLL*", "DHL*"]
FEEDTHROUGH = {"BUF*": ("A", "Y"), "HB*": ("A", "Y"), "INV*": ("A", "Y"), "CKINV*": ("A", "Y")}
SKIPPED_CELLS = ["TAPCELL*", "FILLER*", "DECAP*"]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# ============================================================================
# Readers
# ============================================================================

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_settings(paths):
    words = {}
    make = re.compile(r"^\s*(?:export\s+)?([A-Za-z][A-Za-z0-9_]*)\s*[:?+]?=\s*(.*?)\s*$")
    tcl = re.compile(r"^\s*set\s+(?:::env\()?([A-Za-z][A-Za-z0-9_]*)\)?\s+(.*?)\s*$")
    for path in paths:
        with open(path) as stream:
            for line in stream:
                line = line.split("#", 1)[0]
                found = make.match(line) or tcl.match(line)
                if found:
                    words[found.group(1)] = found.group(2).strip("\"{}")

    # Outline, routing layers, keep-outs and chains under the flow's own names
    settings = {}
    if "CORE_WIDTH" in words and "CORE_HEIGHT" in words:
        settings["die"] = (float(words["CORE_WIDTH"]), float(words["CORE_HEIGHT"]))
    layers = words.get("SIGNAL_LAYERS", words.get("MAX_ROUTING_LAYER"))
    if layers:
        settings["top_layer"] = layers.split("-")[-1]
    if "macro_halo_x" in words and "macro_halo_y" in words:
        settings["halo"] = (float(words["macro_halo_x"]), float(words["macro_halo_y"]))
    elif "MACRO_PLACE_HALO" in words:
        values = [float(value) for value in words["MACRO_PLACE_HALO"].split()]
        settings["halo"] = (values[0], values[-1])
    if "SCAN_CHAINS" in words:
        settings["chains"] = int(words["SCAN_CHAINS"])
    return settings


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wire_layers": set()}
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    box = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = [value / units for value in box]

    for found in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = found.groups()
        design["rows"].append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units, site))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
        entry = {"master": master, "placed": bool(place)}
        if place:
            entry.update(x=int(place.group(2)) / units, y=int(place.group(3)) / units, orient=place.group(4), status=place.group(1))
        if halo:
            entry["halo"] = [int(value) / units for value in halo.groups()]
        design["components"][name.replace("\\", "")] = entry

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
        if not found:
            continue
        name, net, rest = found.groups()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        design["pins"][name.replace("\\", "")] = {
            "net": net.replace("\\", ""),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        found = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not found:
            continue
        name, rest = found.groups()
        head = rest.split("+", 1)[0]
        ends = [(owner.replace("\\", ""), pin.replace("\\", "")) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design["nets"][name.replace("\\", "")] = ends
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest):
            design["wire_layers"].add(layer)
    return design


# ============================================================================
# Checks
# ============================================================================

def layer_number(layer):
    found = re.match(r"M(\d+)$", layer or "")
    return int(found.group(1)) if found else None


def check_outline(design, settings):
    width = design["die"][2] - design["die"][0]
    height = design["die"][3] - design["die"][1]
    if "die" not in settings:
        return False, "no outline in the settings"
    want_width, want_height = settings["die"]
    ok = abs(width - want_width) <= SNAP_TOLERANCE_UM and abs(height - want_height) <= SNAP_TOLERANCE_UM
    return ok, f"die {width:.2f} x {height:.2f} um, settings {want_width:g} x {want_height:g} um"


def core_box(design):
    if not design["rows"]:
        return design["die"]
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[0] + row[2] for row in design["rows"])
    heights = sorted({row[1] for row in design["rows"]})
    pitch = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0.0
    y1 = max(row[1] for row in design["rows"]) + pitch
    return [x0, y0, x1, y1]


def check_utilisation(design, target, sizes):
    low, high = target["utilisation"]
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    missing = set()
    for entry in design["components"].values():
        master = entry["master"]
        if matches(master, ["FILLER*", "DECAP*"]):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        used += sizes[master][0] * sizes[master][1]
    if missing:
        return False, "no LEF size for " + ", ".join(sorted(missing)[:5])
    percent = 100.0 * used / core_area
    return low <= percent <= high, f"{percent:.1f}% of a {core_area:.0f} um2 core, target {low:g} to {high:g}%"


def box_of(entry, sizes):
    width, height = sizes[entry["master"]]
    if entry["orient"] in {"E", "W", "FE", "FW"}:
        width, height = height, width
    return [entry["x"], entry["y"], entry["x"] + width, entry["y"] + height]


def check_macros(design, sizes):
    core = core_box(design)
    counts = {}
    faults = []
    for name, entry in sorted(design["components"].items()):
        if entry["master"] not in PARTITION_MACROS:
            continue
        counts[entry["master"]] = counts.get(entry["master"], 0) + 1
        if not entry["placed"] or entry["status"] != "FIXED":
            faults.append(f"{name} not fixed")
            continue
        if entry["orient"] not in UPRIGHT:
            faults.append(f"{name} rotated ({entry['orient']})")
        box = box_of(entry, sizes)
        gaps = [box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]]
        if min(gaps) < -EDGE_TOLERANCE_UM:
            faults.append(f"{name} outside the core")
        elif min(gaps) > EDGE_TOLERANCE_UM:
            faults.append(f"{name} {min(gaps):.2f} um from the nearest core edge")
    for master, count in PARTITION_MACROS.items():
        if counts.get(master, 0) != count:
            faults.append(f"{counts.get(master, 0)} of {count} {master}")
    return not faults, "; ".join(faults) or f"{sum(counts.values())} macros upright and flush with the core edges"


def check_keepouts(design, sizes, settings):
    macros = {name: entry for name, entry in design["components"].items()
              if entry["master"] in PARTITION_MACROS or entry["master"] == "ntt_part"}
    if "halo" not in settings and not any("halo" in entry for entry in macros.values()):
        return False, "no macro halo in the settings or on the macros"
    faults = []
    cells = {name: cell for name, cell in design["components"].items()
             if name not in macros and not matches(cell["master"], SKIPPED_CELLS)}
    unsized = sorted({cell["master"] for cell in list(cells.values()) + list(macros.values())
                      if cell["master"] not in sizes})
    if unsized:
        faults.append("no LEF size for " + ", ".join(unsized[:5]))
    faults += [f"{name} not placed" for name, entry in list(macros.items()) + list(cells.items())
               if not entry["placed"]]
    for name, entry in macros.items():
        if not entry["placed"] or entry["master"] not in sizes:
            continue
        if "halo" in entry:
            left, bottom, right, top = entry["halo"]
        else:
            left = right = settings["halo"][0]
            bottom = top = settings["halo"][1]
        box = box_of(entry, sizes)
        zone = [box[0] - left, box[1] - bottom, box[2] + right, box[3] + top]
        for other, cell in cells.items():
            if not cell["placed"] or cell["master"] not in sizes:
                continue
            cell_box = box_of(cell, sizes)
            if cell_box[0] < zone[2] and cell_box[2] > zone[0] and cell_box[1] < zone[3] and cell_box[3] > zone[1]:
                faults.append(f"{other} inside the keep-out of {name}")
    return not faults, "; ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else "") or f"{len(macros)} keep-outs clear"


def pin_side(pin, die):
    gaps = {"W": pin["x"] - die[0], "S": pin["y"] - die[1], "E": die[2] - pin["x"], "N": die[3] - pin["y"]}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] <= EDGE_TOLERANCE_UM else None


def check_pins(design, target):
    faults = []
    top = layer_number(target["top_layer"])
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in {"POWER", "GROUND"}}
    for name, pin in sorted(signal.items()):
        if pin["x"] is None:
            faults.append(f"{name} not placed")
            continue
        want = next(side for pattern, side in target["pin_sides"] if fnmatch.fnmatchcase(name, pattern))
        side = pin_side(pin, design["die"])
        if side != want:
            faults.append(f"{name} on side {side or 'none'}, wants {want}")
        number = layer_number(pin["layer"])
        if number is None or number > top:
            faults.append(f"{name} on {pin['layer']}")
    clock = target["clock_pin"]
    if clock and clock not in signal:
        faults.append(f"no {clock} pin")
    elif clock and signal[clock]["y"] is not None:
        highest = max(pin["y"] for pin in signal.values() if pin["y"] is not None)
        if signal[clock]["y"] < highest:
            faults.append(f"{clock} is not the northernmost pin of its edge")
    if not signal:
        faults.append("no pins")
    shown = "; ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else "")
    return not faults, shown or f"{len(signal)} pins on their sides"


def check_layers(design, target, settings):
    if "top_layer" not in settings:
        return False, "no signal layers in the settings"
    faults = []
    if settings["top_layer"] != target["top_layer"]:
        faults.append(f"settings route up to {settings['top_layer']}, target {target['top_layer']}")
    top = layer_number(target["top_layer"])
    above = sorted(layer for layer in design["wire_layers"] if (layer_number(layer) or 0) > top)
    if above:
        faults.append("signal wires on " + ", ".join(above))
    # A placed DEF has no wires, so only the settings can be held to the target
    if design["wire_layers"]:
        scope = f"settings and wires on {len(design['wire_layers'])} layers checked"
    else:
        scope = "settings checked, wires not checked on a placed DEF"
    return not faults, "; ".join(faults + [scope]) if faults else \
        f"signal routing up to {target['top_layer']} ({scope})"


def check_partitions(design, sizes):
    die = design["die"]
    faults = []
    boxes = {}
    for name, (column, row, orient) in PARTITION_PLACES.items():
        entry = design["components"].get(name)
        if not entry or entry["master"] != "ntt_part" or not entry["placed"]:
            faults.append(f"{name} missing or not placed")
            continue
        if entry["orient"] != orient:
            faults.append(f"{name} {entry['orient']}, target {orient}")
        box = box_of(entry, sizes)
        boxes[name] = box
        edge_gap = box[0] - die[0] if column == "west" else die[2] - box[2]
        if abs(edge_gap) > EDGE_TOLERANCE_UM:
            faults.append(f"{name} {edge_gap:.2f} um from the {column} edge")
    if len(boxes) == len(PARTITION_PLACES):
        for column in ("west", "east"):
            names = [name for name, place in PARTITION_PLACES.items() if place[0] == column]
            rows = sorted((boxes[name] for name in names), key=lambda box: -box[1])
            if [boxes[name] for name in names] != rows:
                faults.append(f"the {column} column is not in row order")
            gaps = [die[3] - rows[0][3], rows[-1][1] - die[1]]
            gaps += [upper[1] - lower[3] for upper, lower in zip(rows, rows[1:])]
            wide = [gap for gap in gaps if gap > CHANNEL_UM + EDGE_TOLERANCE_UM or gap < 0]
            if wide:
                faults.append(f"{column} channels of " + ", ".join(f"{gap:.2f}" for gap in wide) + " um")
    return not faults, "; ".join(faults) or f"{len(boxes)} partitions in place, channels at most {CHANNEL_UM:g} um"


def chain_sinks(design, owners, net, finish):
    """Chain stages that a net reaches through buffers and inverters alone."""
    components = design["components"]
    found, queue, seen = [], [net], set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for owner, pin in design["nets"][net]:
            if owner == "PIN":
                if pin == finish:
                    found.append(("PIN", None))
                continue
            master = components[owner]["master"]
            if matches(master, FLOPS) and pin == "SI":
                found.append((owner, ["QN", "Q"]))
            elif matches(master, LATCHES) and pin == "D":
                found.append((owner, ["Q"]))
            elif master == "ntt_part" and pin.startswith("scan_in"):
                found.append((owner, [pin.replace("scan_in", "scan_out")]))
            for pattern, (input_pin, output_pin) in FEEDTHROUGH.items():
                if fnmatch.fnmatchcase(master, pattern) and pin == input_pin and (owner, output_pin) in owners:
                    queue.append(owners[(owner, output_pin)])
    return found


def check_chains(design, target, settings):
    if settings.get("chains") != target["chains"]:
        return False, f"settings give {settings.get('chains')} chains, target {target['chains']}"
    owners = {}
    for net, ends in design["nets"].items():
        for end in ends:
            owners[end] = net
    components = design["components"]
    faults = []
    scanned = set()
    lengths = []
    for chain in range(target["chains"]):
        start, finish = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net = owners.get(("PIN", start))
        length, last, fault = 0, None, None
        while fault is None:
            if net is None:
                fault = "is cut"
                break
            sinks = chain_sinks(design, owners, net, finish)
            if len(sinks) != 1:
                fault = f"has {len(sinks)} next stages after net {net}"
                break
            owner, outputs = sinks[0]
            if owner == "PIN":
                break
            if owner in scanned or length > len(components):
                fault = f"loops at {owner}"
                break
            if matches(components[owner]["master"], FLOPS):
                scanned.add(owner)
                length += 1
            last = components[owner]["master"]
            net = next((owners[(owner, pin)] for pin in outputs if (owner, pin) in owners), None)
        if fault:
            faults.append(f"chain {chain} {fault}")
            continue
        if target["lockup_end"] and not (last and matches(last, LATCHES)):
            faults.append(f"chain {chain} does not end on a lockup latch")
        lengths.append(length)
    flops = {name for name, entry in components.items() if matches(entry["master"], FLOPS)}
    # Only the reset synchronizers' own flops may stay off the chains
    loose = sorted(name for name in flops - scanned
                   if not (matches(components[name]["master"], target["unscanned"])
                           and matches(name, target.get("unscanned_names", []))))
    if loose:
        faults.append(f"{len(loose)} flops off the chains, such as {loose[0]}")
    if len(lengths) == target["chains"] and target["lockup_end"] and max(lengths) > 1.1 * min(lengths) + 1:
        faults.append("chain lengths " + ", ".join(str(length) for length in lengths))
    if faults:
        return False, "; ".join(faults)
    return True, f"{target['chains']} chains of {min(lengths)} to {max(lengths)} flops"


# ============================================================================
# Main
# ============================================================================

def read_pending(path):
    rows = set()
    if path and os.path.exists(path):
        for line in open(path):
            words = line.split()
            if words and not words[0].startswith("#"):
                rows.add(words[0])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--settings", action="append", default=[], help="flow settings (make or Tcl)")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the kit's")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    target = TARGETS[args.level]
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), KIT_LEF)
    try:
        kit_lefs = sorted(glob.glob(os.path.join(kit, "*.lef")))
        if not kit_lefs:
            raise FileNotFoundError(f"no kit LEF under {kit}")
        sizes = read_lef_sizes(kit_lefs + args.lef)
        settings = read_settings(args.settings)
        design = read_def(args.def_file)
    except (OSError, AttributeError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        print("floorplan: 0 passed, 1 failed, 0 skipped")
        return 1

    checks = [("outline", lambda: check_outline(design, settings))]
    if target["utilisation"]:
        checks.append(("utilisation", lambda: check_utilisation(design, target, sizes)))
    if args.level == "ntt_part":
        checks.append(("macros", lambda: check_macros(design, sizes)))
    else:
        checks.append(("partitions", lambda: check_partitions(design, sizes)))
    checks += [
        ("keepouts", lambda: check_keepouts(design, sizes, settings)),
        ("pins", lambda: check_pins(design, target)),
        ("layers", lambda: check_layers(design, target, settings)),
        ("chains", lambda: check_chains(design, target, settings)),
    ]

    pending = read_pending(args.pending)
    passed = failed = opened = 0
    for name, check in checks:
        key = f"floorplan/{args.level}/{name}"
        try:
            ok, detail = check()
        except Exception as error:
            ok, detail = False, f"could not run: {error!r}"
        if ok and key in pending:
            print(f"FAIL {name}: passes, so its pending row {key} must go ({detail})")
            failed += 1
        elif ok:
            print(f"PASS {name}: {detail}")
            passed += 1
        elif key in pending:
            print(f"OPEN {name}: {detail}")
            opened += 1
        else:
            print(f"FAIL {name}: {detail}")
            failed += 1
    print(f"floorplan: {passed} passed, {failed} failed, {opened} skipped")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
