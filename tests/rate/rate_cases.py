#!/usr/bin/env python3
# Dense block rate cases

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import trisoup_model as model  # noqa: E402

COPIES = 16
MAX_LANES = 16
HEADER = "// written by tests/rate/rate_cases.py"

# Edge code, name, new vertices by slot, residual
SHAPES = [
    (1, "shape_a", {1: 12, 3: 255, 4: 126, 9: 34, 10: 193, 11: 111}, -97),
    (1, "shape_b", {0: 246, 1: 0, 2: 77, 4: 250, 6: 135, 11: 110}, -119),
    (1, "four_triangles", {1: 65, 2: 240, 8: 27, 11: 1}, -125),
    (2, "shape_e16", {3: 255, 4: 255, 5: 8, 6: 0, 7: 255, 10: 240}, 120),
]

# Cycles from a block's last tile to its half's full report, and from the
# scan's last read to the free half
REPORT_CYCLES = 12
FREE_CYCLES = 2


def positions():
    # Spread the copies over x, y and two layers
    return [((5 * k + 3) % 64, (7 * k + 1) % 64, 2 + k % 2) for k in range(COPIES)]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def scan_cycles(voxels, edge):
    # Bound the scan from above: three cycles a word and one for every four points of a bank
    words = model.bitmap_words(voxels, edge)
    cycles = 0
    for word in range(model.words_per_half(edge)):
        cycles += 3
        for bank in range(8):
            cycles += (bin(words.get((word, bank), 0)).count("1") + 3) // 4
    return cycles


def build_case(edge_code, name, vertices, residual, out_dir):
    slots = [(0, 0)] * model.SLOTS
    for slot, value in vertices.items():
        slots[slot] = (1, value)
    records = [model.make_record(*position, slots, residual) for position in positions()]

    settings = model.Settings(edge_code=edge_code)
    result = model.run_stream(records, settings)
    triangles = {len(block.triangles) for block, _ in result.blocks}
    points = {len(voxels) for _, voxels in result.blocks}
    if len(triangles) != 1 or len(points) != 1:
        raise RuntimeError(f"{name}: copies differ in triangles {triangles} or points {points}")
    triangle_count = triangles.pop()
    point_count = points.pop()

    # Check that the ray array sets the rate at its widest
    # The half must come free before the array starts the block after next in it.
    edge = model.edge_of(edge_code)
    array_cycles = 3 * edge * edge * triangle_count // MAX_LANES
    half_cycles = REPORT_CYCLES + scan_cycles(result.blocks[0][1], edge) + FREE_CYCLES
    if half_cycles >= array_cycles:
        raise RuntimeError(f"{name}: the point scan frees the half {half_cycles} cycles after the last tile "
                           f"and may set the rate against {array_cycles}")

    base = os.path.join(out_dir, name)
    write_hex(base + ".rec.hex", records, 64)
    write_hex(base + ".pts.hex", [model.pack_beat(beat) for beat in result.beats], 55)
    write_hex(base + ".cfg.hex", [edge_code, triangle_count, point_count, len(records), len(result.beats)], 8)
    print(f"rate_cases: {name}: {len(records)} records at edge {edge}, {triangle_count} triangles and "
          f"{point_count} points a block, {len(result.beats)} beats, half free {half_cycles} cycles "
          f"after the last tile at most, {array_cycles} ray cycles at {MAX_LANES} lanes")


def main():
    parser = argparse.ArgumentParser(description="Write the dense block rate cases")
    parser.add_argument("--out", required=True)
    parser.add_argument("--edge", type=int, choices=(8, 16), default=8)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for edge_code, name, vertices, residual in SHAPES:
        if model.edge_of(edge_code) == arguments.edge:
            build_case(edge_code, name, vertices, residual, arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
