#!/usr/bin/env python3
"""Pin groups of a routed DEF"""

import argparse
import os
import re
import sys
from collections import defaultdict

PIN_RE = re.compile(
    r"^- (?P<name>\S+) \+ NET \S+.*?\+ LAYER (?P<layer>\S+) "
    r"\( (?P<x0>-?\d+) (?P<y0>-?\d+) \) \( (?P<x1>-?\d+) (?P<y1>-?\d+) \)"
    r".*?\+ (?:PLACED|FIXED) \( (?P<x>-?\d+) (?P<y>-?\d+) \) (?P<orient>\S+)",
    re.S,
)


def fail(message):
    print(f"pin_table: FAIL {message}")
    sys.exit(1)


def read_pins(path):
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"no units, die area or pin section in {path}")
    units = int(units.group(1))
    die = [int(value) / units for value in die.groups()]

    # Take every signal pin's centre
    pins = {}
    blocks = re.split(r"\n\s*(?=- )", section.group(2).strip())
    if len(blocks) != int(section.group(1)):
        fail(f"{len(blocks)} pin entries, but the section gives {section.group(1)}")
    for block in blocks:
        block = " ".join(block.split())
        if "+ USE POWER" in block or "+ USE GROUND" in block:
            continue
        match = PIN_RE.match(block)
        if not match:
            fail(f"can't read the pin entry '{block[:80]}'")
        if match["orient"] != "N":
            fail(f"pin {match['name']} is placed in {match['orient']}")
        box = [(int(match[corner]) + int(match[axis])) / units
               for corner, axis in (("x0", "x"), ("y0", "y"), ("x1", "x"), ("y1", "y"))]
        pins[match["name"]] = (match["layer"], box)
    if not pins:
        fail(f"no signal pins in {path}")
    return die, pins


def edge_of(die, box):
    if box[0] <= die[0]:
        return "west"
    if box[2] >= die[2]:
        return "east"
    if box[1] <= die[1]:
        return "south"
    if box[3] >= die[3]:
        return "north"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"pin_table: reading {args.def_file}")
    die, pins = read_pins(args.def_file)

    # Gather the bits of each bus
    buses = defaultdict(list)
    for name, (layer, box) in pins.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        bus, bit = (match[1], int(match[2])) if match else (name, None)
        buses[bus].append((bit, layer, box))

    # Describe each bus by edge, layer, span, order and pitch
    # Positions are pin centres, along y on the west and east edges and along x
    # on the others.
    rows = []
    for bus, bits in buses.items():
        bits.sort(key=lambda entry: -1 if entry[0] is None else entry[0])
        edges = {edge_of(die, box) for _, _, box in bits}
        layers = {layer for _, layer, _ in bits}
        edge = edges.pop() if len(edges) == 1 else "mixed"
        layer = layers.pop() if len(layers) == 1 else "mixed"
        axis = 1 if edge in ("west", "east") else 0
        along = [(box[axis] + box[axis + 2]) / 2 for _, _, box in bits]
        if len(along) == 1:
            order, pitch = "single", "-"
        else:
            steps = [b - a for a, b in zip(along, along[1:])]
            order = "up" if min(steps) > 0 else "down" if max(steps) < 0 else "mixed"
            pitch = f"{abs(along[-1] - along[0]) / (len(along) - 1):.3f}"
        rows.append((edge, min(along), bus, len(bits), layer, along[0], along[-1], order, pitch))

    with open(args.out + ".partial", "w") as out:
        print(f"die\t{die[2] - die[0]:.3f}\t{die[3] - die[1]:.3f}\t{len(pins)}", file=out)
        for edge, _, bus, count, layer, first, last, order, pitch in sorted(rows):
            print(f"pins\t{edge}\t{bus}\t{count}\t{layer}\t{first:.3f}\t{last:.3f}\t{order}\t{pitch}", file=out)
    os.replace(args.out + ".partial", args.out)

    misplaced = [row[2] for row in rows if row[0] in ("mixed", "inside") or row[4] == "mixed" or row[7] == "mixed"]
    print(f"pin_table: {len(pins)} signal pins in {len(rows)} groups, written to {args.out}")
    if misplaced:
        fail(f"groups off one edge, layer or bit order: {' '.join(sorted(misplaced))}")


if __name__ == "__main__":
    main()
