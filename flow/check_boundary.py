#!/usr/bin/env python3
# Boundary timing of the hand-off models

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
GROUPS = ["record", "point", "control", "scan", "reset"]
KINDS = ["input_setup", "input_hold", "output_setup", "output_hold"]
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
    slack = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "latency" and len(fields) == 7:
            latency[fields[1]] = tuple(float(value) for value in fields[2:6])
        elif fields[0] == "slack" and len(fields) == 5 and fields[1] in GROUPS and fields[2] in KINDS:
            values = []
            for value in fields[3:]:
                try:
                    values.append(None if value == "none" else float(value))
                except ValueError:
                    raise ValueError(f"{path.name}:{number}: slack '{value}' is not a number") from None
            slack[(fields[1], fields[2])] = tuple(values)
        else:
            raise ValueError(f"{path.name}:{number}: cannot read '{line}'")
    missing = [f"{group} {kind}" for group in GROUPS for kind in KINDS if (group, kind) not in slack]
    if missing:
        raise ValueError(f"{path.name} lacks {', '.join(missing[:4])}")
    return latency, slack


# Time the flat block, then the model at the top, for one mode and corner
def run_pair(arguments, mode, corner):
    name, flat_path, error = run_session(arguments, "flat", mode, corner, None, None)
    if error:
        return mode, corner, None, None, f"flat {mode} {corner} {error}"
    try:
        latency, flat = read_report(flat_path)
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
        _, top = read_report(top_path)
    except ValueError as problem:
        return mode, corner, flat, None, f"top {mode} {corner}: {problem}"
    say(f"top {mode} {corner} timed with {model.name}")
    return mode, corner, flat, top, None


def text(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Compare the boundary timing of the Liberty models with the flat block.")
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
    parser.add_argument("--listed-miss", action="append", default=[], dest="listed_misses", metavar="GROUP:CHECK",
                        help="a known miss, shown as such, that fails the check once it passes")
    parser.add_argument("--only", help="time only these pairs, such as func_slow,func_fast")
    parser.add_argument("--model", action="append", default=[], metavar="MODE_CORNER=LIB",
                        help="time this Liberty in place of the view, such as func_fast=bad.lib")
    arguments = parser.parse_args()

    arguments.script = Path(__file__).with_suffix(".tcl")
    arguments.spef = arguments.views / f"{arguments.design}.spef"
    arguments.lef = arguments.views / f"{arguments.design}.lef"
    arguments.libraries = {"slow": arguments.slow_libraries, "fast": arguments.fast_libraries}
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

    # Compare and print the table
    problems = []
    misses = []
    header = (f"{'mode':6} {'corner':6} {'group':8} {'check':13} {'flat ps':>9} {'credit':>7} {'model ps':>9}"
              f" {'diff ps':>8}  result")
    print(header)
    print("-" * len(header))
    for mode, corner, flat, top, error in results:
        if error:
            problems.append(error)
            print(f"{mode:6} {corner:6} {'all':8} {'':13} {'':>9} {'':>7} {'':>9} {'':>8}  FAIL {error}")
            continue
        measured = 0
        for group in GROUPS:
            for kind in KINDS:
                flat_slack, flat_bare = flat[(group, kind)]
                top_slack = top[(group, kind)][1]
                if flat_bare is None and top_slack is None:
                    continue
                credit = difference = None
                if flat_bare is None or top_slack is None:
                    passed = False
                    result = "FAIL only the " + ("model" if flat_bare is None else "flat block") + " times it"
                else:
                    measured += 1
                    credit = flat_slack - flat_bare
                    difference = top_slack - flat_bare
                    passed = abs(difference) <= arguments.tolerance
                    result = "ok" if passed else "FAIL"
                listed = f"{group}:{kind}" in arguments.listed_misses
                if listed and not passed:
                    result = "MISS, listed"
                    misses.append(f"{mode} {corner} {group} {kind}")
                elif listed:
                    result = "FAIL, listed as a miss but within the tolerance"
                    problems.append(f"{mode} {corner} {group} {kind} is listed as a miss and passes: drop it from the list")
                elif not passed:
                    problems.append(f"{mode} {corner} {group} {kind}: flat {text(flat_bare)} ps without credit,"
                                    f" model {text(top_slack)} ps")
                print(f"{mode:6} {corner:6} {group:8} {kind:13} {text(flat_slack):>9} {text(credit):>7}"
                      f" {text(top_slack):>9} {text(difference):>8}  {result}")
        untimed = [group for group in GROUPS if all(flat[(group, kind)][1] is None for kind in KINDS)]
        if untimed:
            problems.append(f"{mode} {corner}: the flat block times no port of {', '.join(untimed)}")
            print(f"{mode:6} {corner:6} {','.join(untimed):8} {'':13} {'-':>9} {'':>7} {'-':>9} {'':>8}  FAIL not timed")
        if not measured:
            problems.append(f"{mode} {corner}: nothing to compare")

    for miss in misses:
        say(f"MISS {miss}, listed")
    if problems:
        for problem in problems:
            say(f"FAIL {problem}")
        say(f"FAIL {len(problems)} problems")
        return 1
    say(f"PASS every group within {arguments.tolerance:g} ps in {len(pairs)} modes and corners"
        + (f", {len(misses)} listed misses" if misses else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
