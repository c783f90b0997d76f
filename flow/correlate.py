#!/usr/bin/env python3
"""Routed timing of the layout flow against sign-off's, path by path."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CHECKS = {"setup": ("max", {"setup", "output setup"}), "hold": ("min", {"hold", "output hold"})}


def fail(message):
    print(f"correlate: FAIL {message}")
    sys.exit(1)


# Read the sign-off run's endpoint slacks
def signoff_slacks(path):
    if not path.is_file():
        fail(f"no sign-off timing facts at {path}")
    rows = {"setup": [], "hold": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            fail(f"{path}:{number}: slack row of unknown form")
        side, check, _, slack, endpoint, startpoint = fields[1:]
        for name, (wanted_side, kinds) in CHECKS.items():
            if side == wanted_side and check in kinds:
                try:
                    value = float(slack) * 1000.0
                except ValueError:
                    fail(f"{path}:{number}: slack {slack!r} is not a number")
                if not math.isfinite(value):
                    fail(f"{path}:{number}: slack {slack!r} is not a number")
                rows[name].append((value, endpoint, startpoint))
                break
        else:
            fail(f"{path}:{number}: slack row of unknown check {side} {check}")
    for name in rows:
        if not rows[name]:
            fail(f"{path} has no {name} slacks")
    return rows


# List the worst paths of each mode, corner and check
def write_paths(arguments):
    lines = ["mode\tcorner\tcheck\tendpoint\tstartpoint\tsignoff_ps"]
    for mode in MODES:
        for corner in CORNERS:
            rows = signoff_slacks(arguments.signoff / "timing" / mode / corner / "sta.tsv")
            for check in CHECKS:
                for slack, endpoint, startpoint in sorted(rows[check])[: arguments.count]:
                    lines.append(f"{mode}\t{corner}\t{check}\t{endpoint}\t{startpoint}\t{slack:.3f}")
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"correlate: listed {len(lines) - 1} paths in {arguments.out}")


# Read one path of the flow's session
def flow_path(path):
    text = path.read_text() if path.is_file() else ""
    start = text.find('{"checks"')
    if start < 0:
        fail(f"no path in {path}")
    checks = json.JSONDecoder().raw_decode(text[start:])[0]["checks"]
    if len(checks) != 1:
        fail(f"{path} holds {len(checks)} paths")
    check = checks[0]
    launch = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else 0.0
    capture = check["target_clock_path"][-1]["arrival"] if check.get("target_clock_path") else 0.0
    return {
        "slack": check["slack"] * 1e12,
        "launch": launch * 1e12,
        "arrival": check["data_arrival_time"] * 1e12,
        "capture": capture * 1e12,
        "crpr": check["crpr"] * 1e12,
        "margin": check["margin"] * 1e12,
    }


# Read the terms of the paths that sign-off's report prints
def signoff_terms(path):
    terms = {}
    if not path.is_file():
        fail(f"no sign-off path report at {path}")
    for block in path.read_text().split("Startpoint: ")[1:]:
        lines = block.splitlines()
        startpoint = lines[0].split(" (")[0].strip()
        endpoint = next((line for line in lines if line.startswith("Endpoint: ")), "")[10:].split(" (")[0].strip()
        arrival = re.search(r"(-?\d+\.\d+)\s+data arrival time", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack", block)
        if not (endpoint and arrival and slack):
            fail(f"{path}: a path from {startpoint} can not be read")
        split = next(index for index, line in enumerate(lines) if "data arrival time" in line)
        point = re.compile(r"(-?\d+\.\d+)\s+[v^]\s+(\S+)")
        launch = None
        for line in lines[:split]:
            if "input external delay" in line:
                break
            match = point.search(line)
            if match and "/CLK" in line:
                launch = float(match.group(1))
        edge = 0.0
        for line in lines[split + 1:]:
            match = re.search(r"(-?\d+\.\d+)\s+clock \S+ \((?:rise|fall) edge\)", line)
            if match:
                edge = float(match.group(1))
                break
        captures = [float(match.group(1)) - edge for line in lines[split + 1:] if (match := point.search(line))]
        crpr = re.search(r"(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock reconvergence pessimism", block)
        terms[(startpoint, endpoint)] = {
            "slack": float(slack.group(1)) * 1000.0,
            "arrival": float(arrival.group(1)) * 1000.0,
            "launch": None if launch is None else launch * 1000.0,
            "capture": captures[-1] * 1000.0 if captures else None,
            "crpr": float(crpr.group(1)) * 1000.0 if crpr else None,
        }
    return terms


def start_name(name):
    return name.rsplit("/", 1)[0] if "/" in name else name


# Compare the flow's paths with sign-off's
def compare(arguments):
    lines = arguments.paths.read_text().splitlines()[1:]
    if not lines:
        fail(f"no paths in {arguments.paths}")
    reports = {}
    rows = []
    for index, line in enumerate(lines):
        mode, corner, check, endpoint, startpoint, signoff_slack = line.split("\t")
        flow = flow_path(arguments.work / f"path_{index:03d}.json")
        key = (mode, corner, check)
        if key not in reports:
            reports[key] = signoff_terms(arguments.signoff / "timing" / mode / corner / f"{check}.rpt")
        terms = None
        for (start, end), values in reports[key].items():
            if end == start_name(endpoint) or end == endpoint:
                if start == start_name(startpoint) or start == startpoint:
                    terms = values
        rows.append((mode, corner, check, endpoint, startpoint, float(signoff_slack), flow, terms))

    # Summarize by mode, corner and check
    out = ["Flow against sign-off",
           "=====================",
           "",
           f"Paths from ``{arguments.paths}``, flow session in ``{arguments.work}``. Slack in ps;",
           "the difference is the flow's slack minus sign-off's.",
           "",
           "====== ====== ===== ===== ========== ========== ========== ==========",
           "mode   corner check paths worst diff mean diff  max |diff| optimistic",
           "====== ====== ===== ===== ========== ========== ========== =========="]
    largest = 0.0
    largest_optimistic = {"setup": 0.0, "hold": 0.0}
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                group = [row for row in rows if row[:3] == (mode, corner, check)]
                if not group:
                    fail(f"no {mode} {corner} {check} paths")
                differences = [row[6]["slack"] - row[5] for row in group]
                worst = min(row[6]["slack"] for row in group) - min(row[5] for row in group)
                spread = max(abs(value) for value in differences)
                largest = max(largest, spread)
                optimistic = max(0.0, max(differences))
                largest_optimistic[check] = max(largest_optimistic[check], optimistic)
                out.append(f"{mode:<6} {corner:<6} {check:<5} {len(group):>5} {worst:>+10.1f} "
                           f"{sum(differences) / len(differences):>+10.1f} {spread:>10.1f} {optimistic:>10.1f}")
    out += ["====== ====== ===== ===== ========== ========== ========== ==========", "",
            f"Largest difference on a path: {largest:.1f} ps. Largest by which the flow reads a path better "
            f"than sign-off: setup {largest_optimistic['setup']:.1f} ps, hold {largest_optimistic['hold']:.1f} ps.", ""]

    # List the terms where sign-off prints the path
    out += ["Terms of the paths that sign-off's reports print, flow minus sign-off, in ps:", "",
            "====== ====== ===== ======================================== ======= ======= ======= ======= =======",
            "mode   corner check endpoint                                 slack   launch  data    capture crpr",
            "====== ====== ===== ======================================== ======= ======= ======= ======= ======="]
    for mode, corner, check, endpoint, startpoint, signoff_slack, flow, terms in rows:
        if terms is None:
            continue
        def delta(name):
            # An output port's capture is its reference register, which the two reports print differently
            if terms[name] is None or (name in ("capture", "crpr") and "/" not in endpoint):
                return "n/a"
            return f"{flow[name] - terms[name]:+.1f}"
        label = endpoint if len(endpoint) <= 40 else "..." + endpoint[-37:]
        out.append(f"{mode:<6} {corner:<6} {check:<5} {label:<40} {flow['slack'] - terms['slack']:>+7.1f} "
                   f"{delta('launch'):>7} {delta('arrival'):>7} {delta('capture'):>7} {delta('crpr'):>7}")
    out += ["====== ====== ===== ======================================== ======= ======= ======= ======= =======", ""]

    # List every path
    detail = ["mode\tcorner\tcheck\tendpoint\tstartpoint\tsignoff_ps\tflow_ps\tdifference_ps"]
    for mode, corner, check, endpoint, startpoint, signoff_slack, flow, terms in rows:
        detail.append(f"{mode}\t{corner}\t{check}\t{endpoint}\t{startpoint}\t{signoff_slack:.1f}\t"
                      f"{flow['slack']:.1f}\t{flow['slack'] - signoff_slack:+.1f}")
    arguments.out.write_text("\n".join(out))
    arguments.out.with_suffix(".tsv").write_text("\n".join(detail) + "\n")
    print("\n".join(out))
    print(f"correlate: largest difference {largest:.1f} ps over {len(rows)} paths, flow better by at most "
          f"{largest_optimistic['setup']:.1f} ps in setup and {largest_optimistic['hold']:.1f} ps in hold")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("paths")
    listing.add_argument("--signoff", type=Path, required=True)
    listing.add_argument("--count", type=int, default=20)
    listing.add_argument("--out", type=Path, required=True)
    comparing = commands.add_parser("compare")
    comparing.add_argument("--signoff", type=Path, required=True)
    comparing.add_argument("--paths", type=Path, required=True)
    comparing.add_argument("--work", type=Path, required=True)
    comparing.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    if arguments.command == "paths":
        write_paths(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
