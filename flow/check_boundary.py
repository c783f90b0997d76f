#!/usr/bin/env python3
# Boundary timing of the hand-off models

import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from fnmatch import fnmatchcase
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
GROUPS = {
    "record": ["s_axis_*"],
    "point": ["m_axis_*"],
    "control": ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*", "apb_prdata*", "apb_pready",
                "apb_pslverr"],
    "scan": ["scan_*", "test_mode"],
    "reset": ["rst_n", "apb_presetn"],
}
# Judge a clock pin that a mode leaves unclocked, such as apb_pclk in shift, in a group of its own
IDLE_CLOCKS = ["clk", "apb_pclk"]
KINDS = {"input": ["input_setup", "input_hold"], "output": ["output_setup", "output_hold"]}
ALL_KINDS = KINDS["input"] + KINDS["output"]
STATES = {"data", "clock", "constant_0", "constant_1", "unloaded", "unconnected"}
SHOWN = 3
LISTED_FAILURES = 10
INSTANCE = "u_block"
TOP = "boundary_top"
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;")


def say(message):
    print(f"check_boundary: {message}", flush=True)


# Write a top that takes every block port straight to a top port
def write_top(netlist, design, path):
    module = re.compile(rf"^\s*module\s+{re.escape(design)}\b")
    ports = []
    inside = False
    with open(netlist) as stream:
        for line in stream:
            if module.match(line):
                inside = True
            elif inside and (line.lstrip().startswith("wire") or line.startswith("endmodule")):
                break
            elif inside:
                match = DECLARATION.match(line)
                if match:
                    ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not ports:
        raise SystemExit(f"check_boundary: FAIL no port declarations of {design} in {netlist}")
    lines = [f"module {TOP} ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {f'{width} ' if width else ''}{name};" for direction, width, name in ports]
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines += [f"  {design} {INSTANCE} (\n    {connections}\n  );", "endmodule", ""]
    path.write_text("\n".join(lines))
    return len(ports)


# Run one timing session in a process of its own
def run_session(arguments, role, mode, corner, model, latency):
    work = arguments.work
    name = f"{role}_{mode}_{corner}"
    out = work / f"{name}.tsv"
    log = work / f"{name}.log"
    out.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update({
        "BOUNDARY_ROLE": role,
        "BOUNDARY_MODE": mode,
        "BOUNDARY_CORNER": corner,
        "BOUNDARY_LIBS": arguments.libraries[corner],
        "BOUNDARY_SDC": str(arguments.constraints / f"{arguments.design}_{mode}.sdc"),
        "BOUNDARY_OUT": str(out),
        "SCAN_EN_FREE": "0",
    })
    if role == "flat":
        environment.update({"BOUNDARY_ODB": str(arguments.odb), "BOUNDARY_SPEF": str(arguments.spef)})
    else:
        environment.update({
            "BOUNDARY_TECH_LEF": str(arguments.tech_lef),
            "BOUNDARY_LEF": str(arguments.lef),
            "BOUNDARY_MODEL": str(model),
            "BOUNDARY_TOP": str(work / f"{TOP}.v"),
            "BOUNDARY_TOP_NAME": TOP,
            "BOUNDARY_INSTANCE": INSTANCE,
            "BOUNDARY_LATENCY": " ".join(f"{clock} {' '.join(str(value) for value in values)}"
                                         for clock, values in latency.items()),
        })
    command = shlex.split(arguments.layout_shell) + [str(arguments.script)]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        return name, None, f"timed out after {arguments.timeout} s (see {log})"
    if status != 0 or not out.exists():
        tail = log.read_text().splitlines()[-5:]
        return name, None, f"exited with {status} (see {log}): {' | '.join(tail)}"
    return name, out, None


# Read a session's report
def read_report(path):
    latency = {}
    ports = {}
    arcs = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "latency" and len(fields) == 7:
            latency[fields[1]] = tuple(float(value) for value in fields[2:6])
        elif fields[0] == "port" and len(fields) == 4 and fields[3] in STATES:
            ports[fields[1]] = (fields[2], fields[3])
        elif fields[0] == "arc" and len(fields) == 7 and fields[2] in ALL_KINDS:
            slacks = []
            for value in fields[3:5]:
                try:
                    slacks.append(None if value == "none" else float(value))
                except ValueError:
                    raise ValueError(f"{path.name}:{number}: slack '{value}' is not a number") from None
            arcs[(fields[1], fields[2])] = (*slacks, fields[5])
        else:
            raise ValueError(f"{path.name}:{number}: cannot read '{line}'")

    # Insist on both checks of every port that is not a clock
    missing = [f"{name} {kind}" for name, (direction, state) in ports.items()
               if state not in ("clock", "unconnected") for kind in KINDS.get(direction, [])
               if (name, kind) not in arcs]
    if missing:
        raise ValueError(f"{path.name} lacks {len(missing)} arcs, such as {', '.join(missing[:4])}")
    strays = [name for name, _ in arcs if name not in ports]
    if strays:
        raise ValueError(f"{path.name} times ports it does not list, such as {', '.join(strays[:4])}")
    if not ports:
        raise ValueError(f"{path.name} lists no port")
    return latency, ports, arcs


# Time the flat block, then the model at the top, for one mode and corner
def run_pair(arguments, mode, corner):
    name, flat_path, error = run_session(arguments, "flat", mode, corner, None, None)
    if error:
        return mode, corner, None, None, f"flat {mode} {corner} {error}"
    try:
        latency, *flat = read_report(flat_path)
    except ValueError as problem:
        return mode, corner, None, None, f"flat {mode} {corner}: {problem}"
    if not latency:
        return mode, corner, None, None, f"flat {mode} {corner} gives no clock reference"
    say(f"flat {mode} {corner} timed, " + ", ".join(f"{clock} reference at {values[0]:.1f} to {values[1]:.1f} ps"
                                                   for clock, values in latency.items()))
    model = arguments.models.get(f"{mode}_{corner}", arguments.views / f"{arguments.design}_{mode}_{corner}.lib")
    if not model.is_file():
        return mode, corner, flat, None, f"no model {model}"
    name, top_path, error = run_session(arguments, "top", mode, corner, model, latency)
    if error:
        return mode, corner, flat, None, f"top {mode} {corner} {error}"
    try:
        _, *top = read_report(top_path)
    except ValueError as problem:
        return mode, corner, flat, None, f"top {mode} {corner}: {problem}"
    say(f"top {mode} {corner} timed with {model.name}")
    return mode, corner, flat, top, None


def group_of(name):
    if name in IDLE_CLOCKS:
        return "clock"
    return next((group for group, patterns in GROUPS.items()
                 if any(fnmatchcase(name, pattern) for pattern in patterns)), None)


def text(value):
    return "-" if value is None else f"{value:.1f}"


# Write bus bits as ranges, such as s_axis_tdata[255:240]
def ranges(names):
    buses = defaultdict(list)
    singles = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            singles.append(name)
    parts = []
    for bus, bits in sorted(buses.items()):
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit != previous + 1:
                parts.append(f"{bus}[{previous}:{start}]" if previous != start else f"{bus}[{start}]")
                start = bit
            previous = bit
    return sorted(singles) + parts


# Split a listed miss into its scope, its group or port and its check
# The scope is a mode, a corner or both (func_slow), or every pair.
SCOPES = MODES + CORNERS + [f"{mode}_{corner}" for mode in MODES for corner in CORNERS]


def listed_fields(entry):
    fields = entry.split(":")
    if len(fields) == 2:
        fields.insert(0, None)
    if len(fields) != 3 or fields[0] not in SCOPES + [None] or fields[2] not in ALL_KINDS:
        return None
    return tuple(fields)


def in_scope(scope, mode, corner):
    return scope in (None, mode, corner, f"{mode}_{corner}")


def covers(entry, mode, corner, name, group, kind):
    scope, target, check = listed_fields(entry)
    return in_scope(scope, mode, corner) and check == kind and target in (group, name)


def describe(state):
    return "no path" if state == "data" else state


# Compare every arc of one mode and corner
# Each arc is a port and a check. The result is ok within the tolerance,
# FAIL outside it, MISS when a listed miss covers it, and untimed when
# neither side has a path, which the summary counts apart from the passes.
def compare(mode, corner, flat, top, tolerance, listed):
    flat_ports, flat_arcs = flat
    top_ports, top_arcs = top
    rows = []
    problems = []

    # Match the ports of both sides
    for name in sorted(set(flat_ports) ^ set(top_ports)):
        side = "flat block" if name in flat_ports else "model"
        problems.append(f"{mode} {corner}: port {name} is on the {side} only")
    for name in sorted(set(flat_ports) & set(top_ports)):
        (flat_direction, flat_state), (top_direction, top_state) = flat_ports[name], top_ports[name]
        if flat_direction != top_direction:
            problems.append(f"{mode} {corner}: port {name} is an {flat_direction} of the flat block"
                            f" and an {top_direction} of the model")
            continue
        if flat_direction not in KINDS:
            problems.append(f"{mode} {corner}: port {name} is {flat_direction}, which the check cannot time")
            continue
        if "unconnected" in (flat_state, top_state):
            problems.append(f"{mode} {corner}: port {name} of the model is not in the netlist")
            continue
        if (flat_state == "clock") != (top_state == "clock"):
            problems.append(f"{mode} {corner}: port {name} is a clock on one side only")
            continue
        if flat_state == "clock":
            continue
        group = group_of(name)
        if group is None:
            problems.append(f"{mode} {corner}: port {name} is in no group")
            continue

        # Judge each check of the port
        for kind in KINDS[flat_direction]:
            flat_slack, flat_bare, clock = flat_arcs[(name, kind)]
            top_slack = top_arcs[(name, kind)][1]
            row = {"mode": mode, "corner": corner, "group": group, "kind": kind, "port": name, "clock": clock,
                   "flat": flat_slack, "bare": flat_bare, "model": top_slack, "credit": None, "difference": None,
                   "listed": any(covers(entry, mode, corner, name, group, kind) for entry in listed)}
            if flat_bare is None and top_slack is None:
                row["result"] = "untimed"
                row["note"] = f"flat {describe(flat_state)}, model {describe(top_state)}"
            elif flat_bare is None or top_slack is None:
                row["result"] = "FAIL"
                row["note"] = "only the " + ("model" if flat_bare is None else "flat block") + " times it"
            else:
                row["credit"] = flat_slack - flat_bare
                row["difference"] = top_slack - flat_bare
                inside = abs(row["difference"]) <= tolerance
                row["result"] = "ok" if inside else "MISS" if row["listed"] else "FAIL"
                row["note"] = "listed" if row["listed"] else ""
            rows.append(row)

    # Keep every listed miss honest
    for entry in listed:
        if not in_scope(listed_fields(entry)[0], mode, corner):
            continue
        covered = [row for row in rows if covers(entry, mode, corner, row["port"], row["group"], row["kind"])]
        if not covered:
            problems.append(f"{mode} {corner}: listed miss {entry} covers no arc")
        elif not any(row["result"] == "MISS" for row in covered):
            problems.append(f"{mode} {corner}: listed miss {entry} is within the tolerance on all"
                            f" {len(covered)} arcs, so drop it from the list")

    # Ask for something compared in every group
    for group in GROUPS:
        if not any(row["group"] == group and row["difference"] is not None for row in rows):
            problems.append(f"{mode} {corner}: no arc of group {group} is timed on both sides")

    # Collect the failing arcs
    for row in rows:
        if row["result"] == "FAIL":
            problems.append(f"{mode} {corner} {row['group']} {row['kind']} {row['port']}: flat {text(row['bare'])} ps"
                            f" without credit, model {text(row['model'])} ps"
                            + (f", {row['note']}" if row["note"] else ""))
    return rows, problems


def arc_line(row):
    return (f"{row['mode']:6} {row['corner']:6} {row['group']:8} {row['kind']:13} {row['port']:18}"
            f" {text(row['flat']):>9} {text(row['credit']):>7} {text(row['model']):>9} {text(row['difference']):>8}"
            f"  {row['result']}" + (f", {row['note']}" if row["note"] else ""))


def worst_first(rows):
    return sorted((row for row in rows if row["difference"] is not None), key=lambda row: -abs(row["difference"]))


# Print one mode and corner
def print_pair(mode, corner, rows, tolerance):
    header = (f"{'mode':6} {'corner':6} {'group':8} {'check':13} {'ports':>5} {'compared':>8} {'untimed':>7}"
              f" {'outside':>7} {'worst flat':>10} {'worst model':>11} {'diff ps':>8}  {'largest at':18} result")
    print(header)
    print("-" * len(header))
    for group in list(GROUPS) + ["clock"]:
        for kind in ALL_KINDS:
            chosen = [row for row in rows if row["group"] == group and row["kind"] == kind]
            if not chosen:
                continue
            timed = [row for row in chosen if row["difference"] is not None]
            untimed = [row for row in chosen if row["result"] == "untimed"]
            outside = [row for row in timed if abs(row["difference"]) > tolerance]
            failed = [row for row in chosen if row["result"] == "FAIL"]
            missed = [row for row in chosen if row["result"] == "MISS"]
            worst_flat = min((row["bare"] for row in timed), default=None)
            worst_model = min((row["model"] for row in timed), default=None)
            largest = worst_first(timed)[:1]
            result = ", ".join(([f"FAIL {len(failed)}"] if failed else [])
                               + ([f"MISS {len(missed)} listed"] if missed else [])) or ("ok" if timed else "untimed")
            print(f"{mode:6} {corner:6} {group:8} {kind:13} {len(chosen):5} {len(timed):8} {len(untimed):7}"
                  f" {len(outside):7} {text(worst_flat):>10} {text(worst_model):>11}"
                  f" {text(largest[0]['difference']) if largest else '-':>8}"
                  f"  {largest[0]['port'] if largest else '-':18} {result}")
    print()

    # Show the largest differences of each group and every arc that fails
    header = (f"{'mode':6} {'corner':6} {'group':8} {'check':13} {'port':18} {'flat ps':>9} {'credit':>7}"
              f" {'model ps':>9} {'diff ps':>8}  result")
    print(header)
    print("-" * len(header))
    for group in list(GROUPS) + ["clock"]:
        shown = worst_first(row for row in rows if row["group"] == group)[:SHOWN]
        for row in shown:
            print(arc_line(row))
        for kind in ALL_KINDS:
            bad = [row for row in rows if row["group"] == group and row["kind"] == kind
                   and row["result"] in ("FAIL", "MISS") and row not in shown]
            for row in bad[:LISTED_FAILURES]:
                print(arc_line(row))
            if len(bad) > LISTED_FAILURES:
                print(f"{mode:6} {corner:6} {group:8} {kind:13} and {len(bad) - LISTED_FAILURES} more outside the"
                      f" tolerance")
    print()

    # Count the untimed arcs by cause
    causes = defaultdict(list)
    for row in rows:
        if row["result"] == "untimed":
            causes[(row["kind"], row["note"])].append(row["port"])
    for (kind, note), names in sorted(causes.items()):
        print(f"{mode:6} {corner:6} untimed {kind:13} {len(names):4} {'arc' if len(names) == 1 else 'arcs'}, {note}:"
              f" {' '.join(ranges(names))}")
    print()


def write_rows(path, rows):
    columns = ["mode", "corner", "group", "kind", "port", "clock", "flat", "credit", "bare", "model", "difference",
               "result", "note"]
    lines = ["\t".join(columns)]
    for row in rows:
        lines.append("\t".join(text(row[column]) if column in ("flat", "credit", "bare", "model", "difference")
                               else str(row[column]) for column in columns))
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Compare every boundary arc of the Liberty models with the flat block.")
    parser.add_argument("--design", default="trisoup_recon")
    parser.add_argument("--views", type=Path, required=True, help="folder of the views")
    parser.add_argument("--odb", type=Path, required=True, help="routed database of the block")
    parser.add_argument("--constraints", type=Path, required=True, help="folder of the signed-off SDC of each mode")
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--slow-libraries", required=True, help="Liberty files of the slow corner")
    parser.add_argument("--fast-libraries", required=True, help="Liberty files of the fast corner")
    parser.add_argument("--layout-shell", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=3, help="mode and corner pairs timed side by side")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    parser.add_argument("--tolerance", type=float, default=5.0, help="largest difference in ps")
    parser.add_argument("--listed-miss", action="append", default=[], dest="listed_misses",
                        metavar="[SCOPE:]GROUP:CHECK", help="a known miss of a group or a port, in every mode and"
                        " corner or in a mode, a corner or one pair, such as reset:input_setup or"
                        " slow:scan_in[6]:input_hold, shown as such, that fails the check once all its arcs pass")
    parser.add_argument("--only", help="time only these pairs, such as func_slow,func_fast")
    parser.add_argument("--model", action="append", default=[], metavar="MODE_CORNER=LIB",
                        help="time this Liberty in place of the view, such as func_fast=bad.lib")
    arguments = parser.parse_args()

    arguments.script = Path(__file__).with_suffix(".tcl")
    arguments.spef = arguments.views / f"{arguments.design}.spef"
    arguments.lef = arguments.views / f"{arguments.design}.lef"
    arguments.libraries = {"slow": arguments.slow_libraries, "fast": arguments.fast_libraries}
    for entry in arguments.listed_misses:
        if listed_fields(entry) is None:
            parser.error(f"--listed-miss {entry}: give [SCOPE:]GROUP:CHECK or [SCOPE:]PORT:CHECK with a scope of {SCOPES}"
                         f" and a check of {ALL_KINDS}")
    arguments.models = {}
    for item in arguments.model:
        key, _, path = item.partition("=")
        if key not in {f"{mode}_{corner}" for mode in MODES for corner in CORNERS} or not path:
            parser.error(f"--model {item}: give MODE_CORNER=LIB with a mode of {MODES} and a corner of {CORNERS}")
        arguments.models[key] = Path(path).resolve()
        say(f"{key} uses {arguments.models[key]} in place of its view")
    for path in (arguments.odb, arguments.spef, arguments.lef, arguments.tech_lef, arguments.views / f"{arguments.design}.v"):
        if not path.is_file():
            say(f"FAIL {path} is missing")
            return 1

    arguments.work.mkdir(parents=True, exist_ok=True)
    count = write_top(arguments.views / f"{arguments.design}.v", arguments.design, arguments.work / f"{TOP}.v")
    say(f"{TOP} instantiates {arguments.design} as {INSTANCE} with {count} ports, tolerance {arguments.tolerance:g} ps")

    # Time every mode and corner
    pairs = [(mode, corner) for mode in MODES for corner in CORNERS]
    if arguments.only:
        chosen = arguments.only.split(",")
        unknown = sorted(set(chosen) - {f"{mode}_{corner}" for mode, corner in pairs})
        if unknown:
            parser.error(f"--only {arguments.only}: unknown pairs {unknown}")
        pairs = [(mode, corner) for mode, corner in pairs if f"{mode}_{corner}" in chosen]
        say(f"timing only {', '.join(chosen)}")
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda pair: run_pair(arguments, *pair), pairs))

    # Compare every arc and print the tables
    problems = []
    totals = []
    for mode, corner, flat, top, error in results:
        if error:
            problems.append(error)
            print(f"{mode:6} {corner:6} FAIL {error}")
            continue
        rows, found = compare(mode, corner, flat, top, arguments.tolerance, arguments.listed_misses)
        problems += found
        write_rows(arguments.work / f"arcs_{mode}_{corner}.tsv", rows)
        print_pair(mode, corner, rows, arguments.tolerance)
        timed = [row for row in rows if row["difference"] is not None]
        totals.append((mode, corner, len(rows), len(timed),
                       sum(abs(row["difference"]) > arguments.tolerance for row in timed),
                       sum(row["result"] == "MISS" for row in rows),
                       sum(row["result"] == "untimed" for row in rows),
                       sum(row["result"] == "FAIL" for row in rows)))

    # Sum up
    for mode, corner, arcs, timed, outside, missed, untimed, failed in totals:
        say(f"{mode} {corner}: {arcs} arcs, {timed} compared, {outside} outside {arguments.tolerance:g} ps"
            f" ({missed} listed misses), {untimed} untimed on both sides, {failed} failures")
    if problems:
        for problem in problems:
            say(f"FAIL {problem}")
        say(f"FAIL {len(problems)} problems")
        return 1
    say(f"PASS every compared arc within {arguments.tolerance:g} ps or listed in {len(pairs)} modes and corners,"
        f" {sum(total[3] for total in totals)} arcs compared, {sum(total[5] for total in totals)} listed misses,"
        f" {sum(total[6] for total in totals)} untimed on both sides")
    return 0


if __name__ == "__main__":
    sys.exit(main())
