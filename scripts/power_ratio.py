#!/usr/bin/env python3
# ============================================================================
# power_ratio.py - idle and partial-load power against full load
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import netlist

MAX_IDLE_PCT = 15.0
MAX_THREE_PCT = 60.0

ROOT = Path(__file__).resolve().parent.parent
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v")


class PowerError(Exception):
    pass


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulation_copy(source, target):
    """Netlist copy for the simulator: RVT masters only, no tap or fill cells.

    The kit has models for its RVT cells only; the LVT and SLVT cells have the
    same function.
    """
    lines = []
    for line in open(source):
        if re.match(r"^\s*(TAPCELL|FILLER|DECAP)\w* \S+ \(\);$", line):
            continue
        lines.append(re.sub(r"(_ASAP7_75t_)(L|SL)\b", r"\1R", line))
    target.write_text("".join(lines))


def bench_runs(design):
    """Plusargs of each bench run, by test name."""
    runs = {}
    for words in design["bench"]["plusargs"]:
        match = re.search(r"\+test=(\w+)", words)
        if match:
            runs[match.group(1)] = words.split()
    return runs


def simulate(sources, tops, work, plusargs, activity=None):
    environment = dict(os.environ)
    if activity:
        saif, scope, start_ps = activity
        environment.update(NETLIST_ACTIVITY=str(saif), NETLIST_ACTIVITY_SCOPE=scope,
                           NETLIST_ACTIVITY_FROM_PS=str(start_ps))
    log = work.with_suffix(".log")
    with open(log, "w") as output:
        status = subprocess.run([str(ROOT / "tools/netlist_sim.sh"), " ".join(tops), str(work),
                                 *map(str, sources), *plusargs],
                                stdout=output, stderr=subprocess.STDOUT, env=environment).returncode
    return status, log.read_text(), log


# ----------------------------------------------------------------------------
# Activity per pin
# ----------------------------------------------------------------------------

SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name.lstrip("\\"))


def read_saif(path):
    """Header fields and {scope path: {net: (T0, T1, TX, TC)}} of a SAIF file."""
    stack = [[]]
    for token in SAIF_TOKEN.findall(Path(path).read_text()):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise PowerError(f"{path}: unbalanced parentheses")
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or not stack[0] or stack[0][0][0] != "SAIFILE":
        raise PowerError(f"{path} is not a SAIF file")
    header = {}
    scopes = {}

    def walk(item, path_names):
        for child in item:
            if not isinstance(child, list) or not child:
                continue
            if child[0] == "INSTANCE":
                walk(child[2:], path_names + (unescape(child[1]),))
            elif child[0] == "NET":
                nets = scopes.setdefault(path_names, {})
                for entry in child[1:]:
                    try:
                        values = {field[0]: int(field[1]) for field in entry[1:] if isinstance(field, list)}
                        nets[unescape(entry[0])] = tuple(values[key] for key in ("T0", "T1", "TX", "TC"))
                    except (KeyError, IndexError, ValueError, TypeError):
                        raise PowerError(f"{path}: a net of {'/'.join(path_names)} lacks a T0, T1, TX or TC "
                                         f"count: {entry}")

    for field in stack[0][0][1:]:
        if isinstance(field, list) and field and field[0] in ("TIMESCALE", "DURATION"):
            header[field[0]] = " ".join(field[1:])
    walk(stack[0][0][1:], ())
    return header, scopes


def net_activity(graph, nets, duration):
    """Activity of each net of a graph, keyed by its root name."""
    known = set(graph.loads) | set(graph.drivers) | set(graph.alias)
    activity = {"1'b0": (duration, 0, 0, 0), "1'b1": (0, duration, 0, 0)}
    for name, values in nets.items():
        for candidate in (name, "\\" + name):
            if candidate in known:
                activity[graph.find(candidate)] = values
                break
    return activity


def write_pins(output, graph, activity, indent):
    """One SAIF instance a cell, with the activity of each connected pin."""
    written = 0
    missing = 0
    for index, (name, master, _) in enumerate(graph.module.instances):
        if PHYSICAL_ONLY.match(master) or master in graph.submodules:
            continue
        entries = []
        for pin, net in sorted(graph.pins[index].items()):
            values = activity.get(net)
            if values is None:
                missing += 1
                continue
            entries.append(f"{indent}   ({escape(pin)} (T0 {values[0]}) (T1 {values[1]}) "
                           f"(TX {values[2]}) (TC {values[3]}))\n")
        if entries:
            output.write(f"{indent}(INSTANCE {escape(name)}\n{indent}  (NET\n")
            output.writelines(entries)
            output.write(f"{indent}  )\n{indent})\n")
            written += len(entries)
    return written, missing


def pin_saif(source, target, top_graph, block_graphs, bench_top, instance):
    """SAIF with the activity of every cell pin, from one of nets."""
    header, scopes = read_saif(source)
    if header.get("TIMESCALE", "").replace(" ", "") != "1ps":
        raise PowerError(f"{source} counts time in {header.get('TIMESCALE')}, not in 1 ps")
    duration = int(header.get("DURATION", "0"))
    if duration <= 0:
        raise PowerError(f"{source} covers no time")
    top_scope = (bench_top, instance)
    if top_scope not in scopes:
        raise PowerError(f"{source} has no scope {'/'.join(top_scope)}")

    written = 0
    missing = 0
    with open(target, "w") as output:
        output.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n'
                     f"(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        output.write(f"(INSTANCE {escape(bench_top)}\n (INSTANCE {escape(instance)}\n")
        counts = write_pins(output, top_graph, net_activity(top_graph, scopes[top_scope], duration), "  ")
        written += counts[0]
        missing += counts[1]
        for index, (name, master, _) in enumerate(top_graph.module.instances):
            if master not in block_graphs:
                continue
            scope = top_scope + (name.lstrip("\\"),)
            if scope not in scopes:
                raise PowerError(f"{source} has no scope {'/'.join(scope)}")
            graph = block_graphs[master]
            output.write(f"  (INSTANCE {escape(name)}\n")
            counts = write_pins(output, graph, net_activity(graph, scopes[scope], duration), "   ")
            output.write("  )\n")
            written += counts[0]
            missing += counts[1]
        output.write(" )\n)\n)\n")
    return duration, written, missing


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

def power_of(session, saif, scope, log):
    environment = dict(os.environ, MEASURE_SAIF=str(saif), MEASURE_SAIF_SCOPE=scope,
                       MEASURE_MODE="func", MEASURE_CORNER="typ")
    command = shlex.split(session) + ["-log", str(log), str(ROOT / "scripts/power.tcl")]
    status = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                            env=environment, cwd=ROOT).returncode
    text = Path(log).read_text() if Path(log).exists() else ""
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if status != 0 or errors:
        raise PowerError(f"power session failed: {errors[:1] or status} (see {log})")
    groups = {}
    for line in text.splitlines():
        match = re.match(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            groups[match.group(1)] = float(match.group(5))
    annotated = re.search(r"Annotated (\d+) pin activities", text)
    if any(group not in groups for group in ("Total", "Macro", "Pad")) or not annotated:
        raise PowerError(f"no power report in {log}")
    return groups, int(annotated.group(1))


def main():
    parser = argparse.ArgumentParser(description="Idle and three-partition power as shares of full load")
    parser.add_argument("--netlist", required=True, help="structural Verilog of the top")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MODULE", "NETLIST"),
                        help="hardened block instantiated by the top, with its own netlist")
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design description with the bench")
    parser.add_argument("--instance", default="dut", help="instance of the top in the bench")
    parser.add_argument("--models", nargs="*", default=[], help="behavioural models of the macros")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--session", required=True, help="command of a layout session")
    parser.add_argument("--work", required=True, help="folder for runs and activity")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    kit = Path(os.environ.get("KIT_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
    try:
        design = json.loads(Path(args.design).read_text())
        runs = bench_runs(design)
        for test in ("workload", "three", "idle"):
            if test not in runs:
                raise PowerError(f"the bench has no run +test={test}")

        lef_pins = netlist.read_lef_pins(args.lef)
        submodules = {}
        copies = []
        for module_name, path in args.block:
            modules = netlist.read_verilog(path)
            if module_name not in modules:
                raise PowerError(f"{path} holds no module {module_name}")
            submodules[module_name] = modules[module_name]
            copy = work / f"{module_name}.v"
            simulation_copy(path, copy)
            copies.append(copy)
        top = next(iter(netlist.read_verilog(args.netlist).values()))
        top_graph = netlist.Graph(top, lef_pins, submodules)
        block_graphs = {name: netlist.Graph(module, lef_pins) for name, module in submodules.items()}
        simulation_copy(args.netlist, work / "top.v")
        copies.append(work / "top.v")
    except (netlist.NetlistError, PowerError, OSError, KeyError, ValueError) as error:
        netlist.fail(str(error))

    # Packages and bench first, kit models last: the models set a 10 ps
    # precision, which would otherwise carry over to the bench and netlists.
    files = design["files"]
    sources = [ROOT / name for name in files if name.endswith("_pkg.sv")]
    sources += [ROOT / name for name in design["bench"]["files"]]
    sources += [ROOT / "tests/power/power_window.sv"] + copies
    sources += [ROOT / name for name in args.models] + [kit / "verilog/stdcell" / name for name in KIT_MODELS]
    bench_top = design["bench"]["top"]

    results = {}
    try:
        for test in ("workload", "three", "idle"):
            # Full run for the pass and the window, then a run that counts
            # toggles over that window alone.
            status, text, log = simulate(sources, [bench_top, "power_window"], work / f"{test}_full", runs[test])
            window = {key: int(value) for key, value in re.findall(r"^FIGURE window_(start|end)_ns (\d+)", text, re.M)}
            if status != 0 or not re.search(r"^BENCH PASS", text, re.M):
                raise PowerError(f"+test={test} does not pass on the netlist (see {log})")
            if set(window) != {"start", "end"} or window["end"] <= window["start"]:
                raise PowerError(f"+test={test} gives no measurement window (see {log})")
            saif = work / f"{test}.saif"
            status, text, log = simulate(sources, [bench_top, "power_window"], work / f"{test}_window",
                                         runs[test] + [f"+stop_ps={window['end'] * 1000}"],
                                         (saif, f"{bench_top}.{args.instance}", window["start"] * 1000))
            if status != 0 or not saif.exists():
                raise PowerError(f"no activity from +test={test} (see {log})")

            pins = work / f"{test}.pins.saif"
            duration, written, missing = pin_saif(saif, pins, top_graph, block_graphs, bench_top, args.instance)
            groups, annotated = power_of(args.session, pins, f"{bench_top}/{args.instance}", work / f"{test}.power.log")
            # No pin without activity
            if missing or annotated != written:
                raise PowerError(f"+test={test}: {missing} cell pins without activity, and {annotated} "
                                 f"of {written} pin activities read")
            cells = groups["Total"] - groups["Macro"] - groups["Pad"]
            results[test] = (window, duration, cells, groups["Macro"], annotated, written + missing)
    except (netlist.NetlistError, PowerError, OSError) as error:
        netlist.fail(str(error))

    # Report
    full = results["workload"][2]
    if full <= 0:
        netlist.fail("full load shows no cell power")
    print(f"{'Run':<10} {'Window (ns)':>14} {'Pins':>16} {'Cells (mW)':>11} {'Macros (mW)':>12} {'Share':>8}")
    for test, (window, duration, cells, macros, annotated, pins) in results.items():
        print(f"{test:<10} {window['start']:>6}-{window['end']:<7} {annotated:>7} of {pins:<7} "
              f"{cells * 1e3:>11.3f} {macros * 1e3:>12.3f} {100 * cells / full:>7.1f}%")
    print("\nStandard-cell power only, typical corner, parasitics of the layouts.")

    idle = 100 * results["idle"][2] / full
    three = 100 * results["three"][2] / full
    print(f"\nFIGURE power_idle_pct {idle:.1f}")
    print(f"FIGURE power_three_pct {three:.1f}")
    failed = 0
    for name, share, limit in (("power_idle", idle, MAX_IDLE_PCT), ("power_three", three, MAX_THREE_PCT)):
        if share <= limit:
            print(f"PASS {name}: {share:.1f} % of full load (at most {limit:.0f} %)")
        else:
            print(f"FAIL {name}: {share:.1f} % of full load, at most {limit:.0f} % allowed")
            failed = 1
    return failed


if __name__ == "__main__":
    sys.exit(main())
