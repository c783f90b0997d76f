#!/usr/bin/env python3
# Clock arrival table of both corners

import argparse
import math
import re
import sys
import textwrap
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}
KINDS = ("registers", "free", "gated", "port", "macro", "gate", "pin")
REQUIRED = [("registers", "clk"), ("free", "clk"), ("gated", "all"), ("port", "record"), ("port", "point")]
LABELS = {
    ("registers", "clk"): "All registers",
    ("free", "clk"): "Free registers",
    ("gated", "all"): "Gated registers",
    ("port", "record"): "Record port registers",
    ("port", "point"): "Point port registers",
}
NUMBER = re.compile(r"^-?[0-9]+(\.[0-9]+)?$")


class TableError(Exception):
    pass


def number(text, path, line):
    if not NUMBER.match(text):
        raise TableError(f"{path} line {line}: {text!r} is not a number")
    value = float(text)
    if not math.isfinite(value):
        raise TableError(f"{path} line {line}: {text!r} is not a number")
    return value


# Read one corner's table
# The file must close with an end row that counts the rows, so that a file
# cut short at a line boundary is found too.
def read_corner(path, corner):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}, the {corner} corner is missing")
    if not text:
        raise TableError(f"{path} is empty")
    if not text.endswith("\n"):
        raise TableError(f"{path} does not end with a newline, so it was cut short")
    lines = text[:-1].split("\n")

    header = lines[0].split("\t")
    if len(header) != 3 or header[0] != "mean":
        raise TableError(f"{path} line 1: unknown form of the header: {lines[0]!r}")
    if header[1] != corner:
        raise TableError(f"{path} line 1: the table is of corner {header[1]!r}, expected {corner}")
    mean = number(header[2], path, 1)

    rows = {}
    ended = False
    for line, content in enumerate(lines[1:], start=2):
        fields = content.split("\t")
        if ended:
            raise TableError(f"{path} line {line}: a row after the end row")
        if fields[0] == "end" and len(fields) == 2:
            if not fields[1].isdigit() or int(fields[1]) != len(rows):
                raise TableError(f"{path} line {line}: the end row counts {fields[1]} rows, the table has {len(rows)}")
            ended = True
            continue
        if len(fields) != 6 or fields[0] not in KINDS or not fields[1]:
            raise TableError(f"{path} line {line}: unknown form: {content!r}")
        kind, name, count = fields[:3]
        if not count.isdigit() or int(count) < 1:
            raise TableError(f"{path} line {line}: the pin count {count!r} is not a positive number")
        low, middle, high = (number(field, path, line) for field in fields[3:])
        if not low <= middle <= high:
            raise TableError(f"{path} line {line}: min, mean and max are out of order")
        if kind == "pin" and (int(count) != 1 or low != high):
            raise TableError(f"{path} line {line}: a pin row must hold one pin")
        if (kind, name) in rows:
            raise TableError(f"{path} line {line}: {kind} {name} appears twice")
        rows[(kind, name)] = (int(count), low, middle, high)
    if not ended:
        raise TableError(f"{path} has no end row, so it was cut short")
    check_corner(path, rows)
    return mean, rows


# Check the groups of one corner against each other
def check_corner(path, rows):
    for key in REQUIRED:
        if key not in rows:
            raise TableError(f"{path} has no {' '.join(key)} row")
    for kind in ("macro", "gate", "pin"):
        if not any(row_kind == kind for row_kind, _ in rows):
            raise TableError(f"{path} has no {kind} row")
    if abs(rows[("registers", "clk")][2]) > 0.01:
        raise TableError(f"{path}: the registers' mean offset is not zero")
    registers = rows[("registers", "clk")][0]
    split = rows[("free", "clk")][0] + rows[("gated", "all")][0]
    if split != registers:
        raise TableError(f"{path}: {split} free and gated registers, but {registers} registers")
    pins = {}
    for kind, name in rows:
        if kind == "pin":
            group = re.sub(r"\[[0-9]+\]", "[*]", name)
            pins[group] = pins.get(group, 0) + 1
    macros = {name: row[0] for (kind, name), row in rows.items() if kind == "macro"}
    if pins != macros:
        raise TableError(f"{path}: the macro pin rows do not add up to the macro groups")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"([0-9]+)", text)]


def offset(value):
    text = f"{value:.1f}"
    return "0.0" if text == "-0.0" else text


def label(key):
    return LABELS.get(key, f"``{key[1]}``")


def table_lines(keys, tables, single=False):
    values = ("mean",) if single else ("min", "mean", "max")
    header = ["Pin"] if single else ["Group", "Pins"]
    header += [CORNERS[corner] if single else f"{CORNERS[corner]} {value}" for corner in CORNERS for value in values]
    body = []
    for key in keys:
        line = [label(key)] if single else [label(key), str(tables["slow"][1][key][0])]
        for corner in CORNERS:
            row = tables[corner][1][key]
            line += [offset(row[1 + ("min", "mean", "max").index(value)]) for value in values]
        body.append(line)
    widths = [max(len(text) for text in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.fill(text, width=78, break_long_words=False, break_on_hyphens=False).split("\n") + [""]


def section(title, text, keys, tables, single=False):
    return [title, "-" * len(title), "", *paragraph(text), *table_lines(keys, tables, single), ""]


def write_report(path, tables, layout, spef):
    keys = list(tables["slow"][1])
    groups = [key for key in keys if key[0] not in ("gate", "pin")]
    gates = sorted((key for key in keys if key[0] == "gate"), key=lambda key: natural(key[1]))
    pins = sorted((key for key in keys if key[0] == "pin"), key=lambda key: natural(key[1]))
    title = "Clock arrival by sink group"
    lines = ["=" * len(title), title, "=" * len(title), ""]
    lines += paragraph(
        "The arrival of clk at a sink is the midpoint of the early and late arrival of its rising edge "
        "on the routed layout. Every offset is the arrival less the register mean, which is the mean "
        "arrival over the register clock pins of clk outside the macros and the clock gates. "
        f"The register mean is {tables['slow'][0]:.2f} ps at SS and {tables['fast'][0]:.2f} ps at FF. "
        "All times are in ps.")
    lines += paragraph(f"The layout was read from ``{layout}`` with the parasitics ``{spef}``.")
    lines += paragraph(
        "Free registers are reached from the clock port through buffers alone, and gated registers "
        "have a clock gate above them. Port registers capture from an input of the port or launch to "
        "an output through logic alone. The control clock apb_pclk and its registers are not measured.")
    lines += section("Sink groups", "Each macro group holds one clock pin of every macro of its kind.",
                     groups, tables)
    lines += section("Clock gates",
                     "Each row holds the registers below one clock gate, down to the next gate. The gates "
                     "that feed macro clock pins are left out, because their macros stand in the sink groups.",
                     gates, tables)
    lines += section("Macro clock pins",
                     "Each macro clock pin is listed alone, so that a single late or early pin can be found.",
                     pins, tables, single=True)
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Merge the clock tables of both corners into one report.")
    parser.add_argument("--slow", required=True, help="table of the slow corner (SS)")
    parser.add_argument("--fast", required=True, help="table of the fast corner (FF)")
    parser.add_argument("--layout", required=True, help="database the tables were measured on")
    parser.add_argument("--spef", required=True, help="parasitics the tables were measured with")
    parser.add_argument("--out", required=True, help="reStructuredText report")
    arguments = parser.parse_args()

    # Read both corners and check they hold the same groups
    try:
        tables = {
            "slow": read_corner(arguments.slow, "slow"),
            "fast": read_corner(arguments.fast, "fast"),
        }
        for key in tables["slow"][1].keys() ^ tables["fast"][1].keys():
            corner = "FF" if key in tables["slow"][1] else "SS"
            raise TableError(f"{' '.join(key)} is missing at {corner}")
        for key, row in tables["slow"][1].items():
            if row[0] != tables["fast"][1][key][0]:
                raise TableError(f"{' '.join(key)} has {row[0]} pins at SS and {tables['fast'][1][key][0]} at FF")
    except TableError as error:
        Path(arguments.out).unlink(missing_ok=True)
        print(f"clock_table: FAIL {error}", file=sys.stderr)
        return 1
    print(f"clock_table: read {len(tables['slow'][1])} rows at SS and FF, register mean "
          f"{tables['slow'][0]:.2f} ps at SS and {tables['fast'][0]:.2f} ps at FF")

    # Write the report and show its sink groups
    write_report(arguments.out, tables, arguments.layout, arguments.spef)
    keys = [key for key in tables["slow"][1] if key[0] not in ("gate", "pin")]
    print("\n".join(table_lines(keys, tables)))
    print(f"clock_table: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
