#!/usr/bin/env python3
# Dense block rate cases

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import trisoup_model as model  # noqa: E402

EDGE_CODE = 1
COPIES = 16
MAX_LANES = 16
HEADER = "// written by tests/rate/rate_cases.py"

# Name, new vertices by slot, residual
SHAPES = [
    ("shape_a", {1: 12, 3: 255, 4: 126, 9: 34, 10: 193, 11: 111}, -97),
    ("shape_b", {0: 246, 1: 0, 2: 77, 4: 250, 6: 135, 11: 110}, -119),
    ("four_triangles", {1: 65, 2: 240, 8: 27, 11: 1}, -125),
]


def positions():
    # Spread the copies over x, y and two layers
    return [((5 * k + 3) % 64, (7 * k + 1) % 64, 2 + k % 2) for k in range(COPIES)]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def build_case(name, vertices, residual, out_dir):
    slots = [(0, 0)] * model.SLOTS
    for slot, value in vertices.items():
        slots[slot] = (1, value)
    records = [model.make_record(*position, slots, residual) for position in positions()]

    settings = model.Settings(edge_code=EDGE_CODE)
    result = model.run_stream(records, settings)
    triangles = {len(block.triangles) for block, _ in result.blocks}
    points = {len(voxels) for _, voxels in result.blocks}
    if len(triangles) != 1 or len(points) != 1:
        raise RuntimeError(f"{name}: copies differ in triangles {triangles} or points {points}")
    triangle_count = triangles.pop()
    point_count = points.pop()

    # Check that the ray array sets the rate at its widest
    edge = model.edge_of(EDGE_CODE)
    array_cycles = 3 * edge * edge * triangle_count // MAX_LANES
    scan_cycles = model.words_per_half(edge) + (point_count + 3) // 4
    if scan_cycles >= array_cycles:
        raise RuntimeError(f"{name}: the point scan ({scan_cycles} cycles) may set the rate")

    base = os.path.join(out_dir, name)
    write_hex(base + ".rec.hex", records, 64)
    write_hex(base + ".pts.hex", [model.pack_beat(beat) for beat in result.beats], 55)
    write_hex(base + ".cfg.hex", [EDGE_CODE, triangle_count, point_count, len(records), len(result.beats)], 8)
    print(f"rate_cases: {name}: {len(records)} records, {triangle_count} triangles and "
          f"{point_count} points a block, {len(result.beats)} beats")


def main():
    parser = argparse.ArgumentParser(description="Write the dense block rate cases")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for name, vertices, residual in SHAPES:
        build_case(name, vertices, residual, arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
