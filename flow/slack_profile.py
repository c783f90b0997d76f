#!/usr/bin/env python3
# Setup slack profile by unit

import argparse
import math
import os
import re
import sys
from collections import defaultdict

THRESHOLDS_PS = [25, 50, 85, 125]
WORST_PATHS = 10
PORTS_UNIT = "ports"
TOP_UNIT = "top"

# Map every known slack row form to its check
# The output checks write "output setup" as one field with a space, not as two
# tab-separated fields.
SLACK_FORMS = {
    ("max", "setup", "0"): ("setup", False),
    ("max", "output setup", "1"): ("setup", True),
    ("min", "hold", "0"): ("hold", False),
    ("min", "output hold", "1"): ("hold", True),
}
SLACK_FIELDS = 7
NUMBER_RE = re.compile(r"^-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?$")
BIT_RE = re.compile(r"\[[0-9]+\]")
CELL_SUFFIX_RE = re.compile(r"\$_[A-Z]*DFF[A-Z]*_[A-Z0-9]+_")


def say(message):
    print(f"slack_profile: {message}", flush=True)


def fail(message):
    print(f"slack_profile: FAIL {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def unit_of(endpoint, is_port):
    if is_port:
        return PORTS_UNIT
    instance = endpoint.rsplit("/", 1)[0]
    if "." not in instance:
        return TOP_UNIT
    return instance.split(".", 1)[0]


def collapse(name):
    return BIT_RE.sub("[*]", CELL_SUFFIX_RE.sub("", name))


def picoseconds(nanoseconds):
    return round(nanoseconds * 1000.0, 3)


def read_setup_paths(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    paths = []
    worst_rows = []
    ended = False
    slack_rows = 0
    number = 0
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"

            if ended and line.strip():
                fail(f"{where}: rows after the end row")
            if fields[0] == "end":
                ended = True
                continue
            if fields[0] == "worst" and len(fields) == 3 and fields[1] == "max":
                worst_rows.append((where, fields[2]))
                continue
            if fields[0] != "slack":
                continue

            # Check the form before taking any value
            slack_rows += 1
            form = SLACK_FORMS.get(tuple(fields[1:4])) if len(fields) == SLACK_FIELDS else None
            if form is None:
                fail(f"{where}: slack row of unknown form: {line.rstrip()[:160]!r}")
            check, is_port = form
            text, endpoint, startpoint = fields[4:7]
            if not NUMBER_RE.match(text):
                fail(f"{where}: slack '{text}' is not a number")
            if not endpoint or not startpoint:
                fail(f"{where}: empty endpoint or startpoint")
            if is_port == ("/" in endpoint):
                kind = "an output port" if is_port else "a pin"
                fail(f"{where}: endpoint '{endpoint}' is not {kind}")
            if check == "setup":
                paths.append((picoseconds(float(text)), endpoint, startpoint, is_port))

    # Refuse a file that was cut short or holds nothing to profile
    if number == 0:
        fail(f"{path} is empty")
    if not ended:
        fail(f"{path}: no end row, the file looks cut short")
    if not paths:
        fail(f"{path}: no setup slack rows among {slack_rows} slack rows")

    # Compare with the worst setup slack the sign-off run wrote
    worst = min(slack for slack, *_ in paths)
    for where, text in worst_rows:
        if not NUMBER_RE.match(text):
            fail(f"{where}: worst slack '{text}' is not a number")
        if not math.isclose(picoseconds(float(text)), worst, abs_tol=0.001):
            fail(f"{where}: worst setup slack {text} ns disagrees with the slack rows ({worst:.3f} ps)")
    say(f"read {slack_rows} slack rows, {len(paths)} of them setup")
    return paths


# Keep the worst slack of every endpoint
def endpoint_slacks(paths):
    worst = {}
    for slack, endpoint, _, is_port in paths:
        if endpoint not in worst or slack < worst[endpoint][0]:
            worst[endpoint] = (slack, unit_of(endpoint, is_port))
    return worst


def unit_order(units):
    return sorted(units, key=lambda unit: (unit == PORTS_UNIT, unit))


def endpoint_table(endpoints):
    slacks = defaultdict(list)
    for slack, unit in endpoints.values():
        slacks[unit].append(slack)
    rows = []
    for unit in unit_order(slacks) + [None]:
        values = [slack for unit_slacks in slacks.values() for slack in unit_slacks] if unit is None else slacks[unit]
        below = [sum(1 for slack in values if slack < limit) for limit in THRESHOLDS_PS]
        label = "Total" if unit is None else f"``{unit}``"
        rows.append([label, str(len(values))] + [str(count) for count in below] + [f"{min(values):.1f}"])
    return rows


# Collapse bit indices and keep the worst slack of every start and end pair
def worst_pairs(paths):
    pairs = {}
    for slack, endpoint, startpoint, is_port in paths:
        key = (unit_of(endpoint, is_port), collapse(startpoint), collapse(endpoint))
        worst, covered = pairs.setdefault(key, [slack, set()])
        pairs[key][0] = min(worst, slack)
        covered.add(endpoint)
    by_unit = defaultdict(list)
    for (unit, startpoint, endpoint), (slack, covered) in pairs.items():
        by_unit[unit].append((slack, startpoint, endpoint, len(covered)))
    return {unit: sorted(rows)[:WORST_PATHS] for unit, rows in by_unit.items()}


def simple_table(header, rows, numeric_from):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        padded = [cell.rjust(width) if index >= numeric_from else cell.ljust(width)
                  for index, (cell, width) in enumerate(zip(cells, widths))]
        return "  ".join(padded).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def heading(text, mark):
    return [text, mark * len(text), ""]


def write_report(out, source, endpoint_rows, pairs):
    lines = heading("Setup slack profile", "=")
    lines += [f"The figures are the setup slack of the functional mode at SS, read from ``{source}``.", ""]

    lines += heading("Endpoints by unit", "-")
    lines += ["Each endpoint is counted once at its worst slack, and the limits are cumulative.", ""]
    header = ["Unit", "Endpoints"] + [f"< {limit} ps" for limit in THRESHOLDS_PS] + ["Worst (ps)"]
    lines += simple_table(header, endpoint_rows, 1) + [""]

    lines += heading("Worst paths by unit", "-")
    lines += [f"Bit indices are shown as ``[*]`` and register cell suffixes are dropped. "
              f"Each unit lists its {WORST_PATHS} worst start and end pairs with the number of endpoints that each covers.", ""]
    for unit in unit_order(pairs):
        lines += heading(unit, "~")
        rows = [[f"``{startpoint}``", f"``{endpoint}``", f"{slack:.1f}", str(count)]
                for slack, startpoint, endpoint, count in pairs[unit]]
        lines += simple_table(["Startpoint", "Endpoint", "Slack (ps)", "Endpoints"], rows, 2) + [""]

    # Write through a temporary file so that a failed run leaves no report
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    temporary = f"{out}.tmp"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    os.replace(temporary, out)


def main():
    parser = argparse.ArgumentParser(description="Setup slack profile by unit from a sign-off timing facts file")
    parser.add_argument("tsv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Remove an old report first, so that make does not take it for the new one
    if os.path.exists(args.out):
        os.remove(args.out)

    say(f"reading {args.tsv}")
    paths = read_setup_paths(args.tsv)
    endpoints = endpoint_slacks(paths)
    endpoint_rows = endpoint_table(endpoints)
    pairs = worst_pairs(paths)
    say(f"{len(endpoints)} setup endpoints in {len(pairs)} units")

    # Show the endpoint table as plain text
    header = ["unit", "endpoints"] + [f"<{limit}ps" for limit in THRESHOLDS_PS] + ["worst_ps"]
    for row in [header] + endpoint_rows:
        say("  ".join(cell.strip("`").rjust(9) if index else cell.strip("`").ljust(18) for index, cell in enumerate(row)))

    write_report(args.out, args.tsv, endpoint_rows, pairs)
    say(f"wrote {args.out}")


if __name__ == "__main__":
    main()
