#!/usr/bin/env python3
# Trisoup reconstructor reference model

import argparse
import sys
from collections import namedtuple

EDGES = {0: 4, 1: 8, 2: 16}
SLOTS = 12
SUB_UNITS = 256

Settings = namedtuple(
    "Settings",
    "edge_code origin_x origin_y origin_z layer_width layer_height",
    defaults=(1, 0, 0, 0, 64, 64),
)

Record = namedtuple("Record", "bx by bz slots residual")


class EdgeStoreError(Exception):
    pass


def edge_of(code):
    if code not in EDGES:
        raise ValueError(f"edge code {code} is not 0, 1 or 2")
    return EDGES[code]


# Record fields

def parse_record(word):
    slots = []
    for s in range(SLOTS):
        field = (word >> (24 + 10 * s)) & 0x3FF
        slots.append((field & 3, field >> 2))
    residual = (word >> 144) & 0xFF
    if residual >= 128:
        residual -= 256
    return Record(word & 0x3F, (word >> 6) & 0x3F, (word >> 12) & 0x3FF,
                  tuple(slots), residual)


def make_record(bx, by, bz, slots, residual=0):
    if not (0 <= bx < 64 and 0 <= by < 64 and 0 <= bz < 1024):
        raise ValueError(f"block position ({bx}, {by}, {bz}) out of range")
    if not -128 <= residual <= 127:
        raise ValueError(f"residual {residual} out of range")
    word = bx | (by << 6) | (bz << 12)
    for s, (kind, value) in enumerate(slots):
        if not (0 <= kind <= 3 and 0 <= value <= 255):
            raise ValueError(f"slot {s} holds kind {kind} value {value}")
        word |= ((value << 2) | kind) << (24 + 10 * s)
    word |= (residual & 0xFF) << 144
    return word


def as_record(record):
    return parse_record(record) if isinstance(record, int) else record


# Slot geometry

def slot_axes(s):
    axis = s >> 2
    du = s & 1
    dv = (s >> 1) & 1
    return axis, du, dv


def slot_corner(s):
    axis, du, dv = slot_axes(s)
    corner = [0, 0, 0]
    corner[(axis + 1) % 3] = du
    corner[(axis + 2) % 3] = dv
    return axis, tuple(corner)


def slot_edge(s, bx, by, bz):
    axis, corner = slot_corner(s)
    return (axis, bx + corner[0], by + corner[1], bz + corner[2])


def slot_vertex(s, value):
    axis, corner = slot_corner(s)
    vertex = [SUB_UNITS * c for c in corner]
    vertex[axis] = value
    return tuple(vertex)


# Edge store

class EdgeStore(dict):
    def write(self, key, value):
        self[key] = value

    def read(self, key):
        if key not in self:
            raise EdgeStoreError(f"edge {key} gathered before it was written")
        return self[key]


def gather(record, store):
    record = as_record(record)
    present = []
    for s, (kind, value) in enumerate(record.slots):
        key = slot_edge(s, record.bx, record.by, record.bz)
        if kind == 1:
            store.write(key, value)
            present.append((s, value))
        elif kind == 2:
            present.append((s, store.read(key)))
    return present


# Centroid and dominant axis

def reciprocal(n):
    return (65536 + n // 2) // n


def centroid(vertices, residual):
    n = len(vertices)
    if n == 0:
        return None, None
    scale = reciprocal(n)
    center = []
    for c in range(3):
        total = sum(v[c] for v in vertices)
        center.append(min(256, (total * scale + 32768) >> 16))

    ranges = [max(v[c] for v in vertices) - min(v[c] for v in vertices)
              for c in range(3)]
    axis = ranges.index(min(ranges))
    center[axis] = min(256, max(0, center[axis] + residual))
    return tuple(center), axis


def pseudo_angle(vertex, center, axis):
    u = (axis + 1) % 3
    v = (axis + 2) % 3
    du = vertex[u] - center[u]
    dv = vertex[v] - center[v]
    s = abs(du) + abs(dv)
    if s == 0:
        return 0
    if du > 0 and dv >= 0:
        q, t = 0, dv
    elif du <= 0 and dv > 0:
        q, t = 1, -du
    elif du < 0 and dv <= 0:
        q, t = 2, -dv
    else:
        q, t = 3, du
    return 256 * q + (256 * t) // s


# Block geometry

Block = namedtuple(
    "Block",
    "record slots vertices center axis angles order triangles",
)

Triangle = namedtuple("Triangle", "p0 p1 p2 area")


def twice_area(p0, p1, p2, axis):
    u = (axis + 1) % 3
    v = (axis + 2) % 3
    return ((p1[u] - p0[u]) * (p2[v] - p0[v])
            - (p1[v] - p0[v]) * (p2[u] - p0[u]))


def block_geometry(record, store):
    record = as_record(record)
    present = gather(record, store)
    slots = [s for s, _ in present]
    vertices = [slot_vertex(s, value) for s, value in present]
    center, axis = centroid(vertices, record.residual)

    angles = []
    if vertices:
        angles = [pseudo_angle(vertex, center, axis) for vertex in vertices]

    # Sort by angle, then slot
    order = sorted(range(len(slots)), key=lambda k: (angles[k], slots[k]))

    triangles = []
    n = len(order)
    if n >= 3:
        ring = [vertices[k] for k in order]
        for k in range(n):
            p1 = ring[k]
            p2 = ring[(k + 1) % n]
            area = tuple(twice_area(center, p1, p2, a) for a in range(3))
            triangles.append(Triangle(center, p1, p2, area))
    return Block(record, slots, vertices, center, axis, angles,
                 [slots[k] for k in order], triangles)


def triangle_words(records, store=None):
    store = EdgeStore() if store is None else store
    return [block_geometry(record, store) for record in records]


def pack_coordinate(point):
    return point[0] | (point[1] << 9) | (point[2] << 18)


def signed_field(value, bits):
    return value & ((1 << bits) - 1)


def pack_triangle_words(block):
    record = block.record
    position = record.bx | (record.by << 6) | (record.bz << 12)
    if not block.triangles:
        return [(position << 81) | (1 << 103) | (1 << 104) | (1 << 105)]

    words = []
    count = len(block.triangles)
    for k, triangle in enumerate(block.triangles):
        word = pack_coordinate(triangle.p0)
        word |= pack_coordinate(triangle.p1) << 27
        word |= pack_coordinate(triangle.p2) << 54
        word |= position << 81
        word |= int(k == 0) << 103
        word |= int(k == count - 1) << 104
        for a in range(3):
            word |= signed_field(triangle.area[a], 19) << (106 + 19 * a)
        words.append(word)
    return words


# Ray test

def ray_test(triangle, edge, axis, i, j):
    size = SUB_UNITS // edge
    u = (axis + 1) % 3
    v = (axis + 2) % 3
    qu = size * i + size // 2
    qv = size * j + size // 2
    p0, p1, p2 = triangle.p0, triangle.p1, triangle.p2

    def edge_function(a, b):
        return (b[u] - a[u]) * (qv - a[v]) - (b[v] - a[v]) * (qu - a[u])

    w0 = edge_function(p1, p2)
    w1 = edge_function(p2, p0)
    w2 = edge_function(p0, p1)
    area = w0 + w1 + w2
    if area == 0:
        return None
    if area > 0 and min(w0, w1, w2) < 0:
        return None
    if area < 0 and max(w0, w1, w2) > 0:
        return None

    depth = abs(w0) * p0[axis] + abs(w1) * p1[axis] + abs(w2) * p2[axis]
    k = min(edge - 1, depth // (abs(area) * size))
    voxel = [0, 0, 0]
    voxel[axis] = k
    voxel[u] = i
    voxel[v] = j
    return tuple(voxel)


def ray_stream(triangle, edge):
    results = []
    for axis in range(3):
        for j in range(edge):
            for i in range(edge):
                results.append((axis, i, j, ray_test(triangle, edge, axis, i, j)))
    return results


def covered_voxels(block, edge):
    voxels = set()
    for triangle in block.triangles:
        for _, _, _, voxel in ray_stream(triangle, edge):
            if voxel is not None:
                voxels.add(voxel)
    return voxels


# Bitmap and scan

def bitmap_place(voxel, edge):
    x, y, z = voxel
    half = edge // 2
    bank = 4 * (x & 1) + 2 * (y & 1) + (z & 1)
    index = (x >> 1) + half * (y >> 1) + half * half * (z >> 1)
    return bank, index >> 5, index & 31


def words_per_half(edge):
    half = edge // 2
    return max(1, half ** 3 // 32)


def bitmap_words(voxels, edge):
    words = {}
    for voxel in voxels:
        bank, word, bit = bitmap_place(voxel, edge)
        words[(word, bank)] = words.get((word, bank), 0) | (1 << bit)
    return words


def scan_key(voxel, edge):
    bank, word, bit = bitmap_place(voxel, edge)
    return word, bank, bit


def scan_order(voxels, edge):
    return sorted(voxels, key=lambda voxel: scan_key(voxel, edge))


def reconstruct_block(record, store, edge_code):
    edge = edge_of(edge_code)
    block = block_geometry(record, store)
    return scan_order(covered_voxels(block, edge), edge)


# Point beats

def point_coordinates(voxel, record, settings):
    edge = edge_of(settings.edge_code)
    origin = (settings.origin_x, settings.origin_y, settings.origin_z)
    position = (record.bx, record.by, record.bz)
    return tuple((origin[c] + position[c] * edge + voxel[c]) & 0xFFFF
                 for c in range(3))


def block_beats(voxels, record, settings):
    record = as_record(record)
    if not voxels:
        return [(0, 0, 1)]

    beats = []
    for first in range(0, len(voxels), 4):
        group = voxels[first:first + 4]
        tdata = 0
        tkeep = 0
        for p, voxel in enumerate(group):
            x, y, z = point_coordinates(voxel, record, settings)
            tdata |= (x | (y << 16) | (z << 32)) << (48 * p)
            tkeep |= 0x3F << (6 * p)
        tlast = int(first + 4 >= len(voxels))
        beats.append((tdata, tkeep, tlast))
    return beats


StreamResult = namedtuple("StreamResult", "beats blocks triangles full_blocks")


def run_stream(records, settings):
    store = EdgeStore()
    edge = edge_of(settings.edge_code)
    beats = []
    blocks = []
    triangles = 0
    full_blocks = 0
    for record in records:
        block = block_geometry(record, store)
        voxels = scan_order(covered_voxels(block, edge), edge)
        beats.extend(block_beats(voxels, block.record, settings))
        blocks.append((block, voxels))
        if block.triangles:
            triangles += len(block.triangles)
            full_blocks += 1
    return StreamResult(beats, blocks, triangles, full_blocks)


def beats_for_stream(records, settings):
    return run_stream(records, settings).beats


def pack_beat(beat):
    tdata, tkeep, tlast = beat
    return (tlast << 216) | (tkeep << 192) | tdata


# Hand-checked self-test

def check(name, got, expected, failures):
    if got == expected:
        print(f"  pass  {name}")
    else:
        print(f"  FAIL  {name}: got {got!r}, expected {expected!r}")
        failures.append(name)


def slots_with(values):
    slots = [(0, 0)] * SLOTS
    for s, value in values.items():
        slots[s] = (1, value)
    return slots


def test_record_fields(failures):
    print("record fields")
    slots = [(s % 4, (37 * s + 5) & 0xFF) for s in range(SLOTS)]
    word = make_record(63, 17, 1023, slots, -128)
    record = parse_record(word)
    check("round trip", record, Record(63, 17, 1023, tuple(slots), -128), failures)
    check("bx field", word & 0x3F, 63, failures)
    check("residual byte", (word >> 144) & 0xFF, 0x80, failures)
    check("slot 11 value", (word >> 136) & 0xFF, (37 * 11 + 5) & 0xFF, failures)


def test_hexagon(failures):
    # Plane x + y + z = 384 sub-units crosses the six edges whose ends sum to
    # one and two corners, each at its midpoint.
    print("hexagon, plane x + y + z = 1.5 blocks")
    word = make_record(0, 0, 0, slots_with({1: 128, 2: 128, 5: 128,
                                            6: 128, 9: 128, 10: 128}))
    block = block_geometry(word, EdgeStore())

    # Sum 768 per axis, R[6] = 10923, (768 * 10923 + 32768) >> 16 = 128
    check("reciprocal R[6]", reciprocal(6), 10923, failures)
    check("centroid", block.center, (128, 128, 128), failures)
    check("dominant axis on a three-way tie", block.axis, 0, failures)

    expected_angles = {1: 896, 2: 384, 5: 256, 6: 768, 9: 512, 10: 0}
    check("pseudo-angles", dict(zip(block.slots, block.angles)),
          expected_angles, failures)
    check("sorted slots", block.order, [10, 5, 2, 9, 6, 1], failures)
    check("triangle count", len(block.triangles), 6, failures)
    check("first triangle", block.triangles[0][:3],
          ((128, 128, 128), (0, 256, 128), (0, 128, 256)), failures)
    check("closing triangle", block.triangles[5][1:3],
          ((128, 256, 0), (0, 256, 128)), failures)
    check("twice area per axis",
          {t.area for t in block.triangles}, {(16384, 16384, 16384)}, failures)

    # Along x the plane sits at 384 - qu - qv, so k = min(3, 5 - i - j) for
    # 1 <= i + j <= 5, and the other axes follow by symmetry.
    expected = set()
    for a in range(3):
        u = (a + 1) % 3
        v = (a + 2) % 3
        for i in range(4):
            for j in range(4):
                if 1 <= i + j <= 5:
                    voxel = [0, 0, 0]
                    voxel[a] = min(3, 5 - i - j)
                    voxel[u] = i
                    voxel[v] = j
                    expected.add(tuple(voxel))
    voxels = reconstruct_block(word, EdgeStore(), 0)
    check("voxels for edge 4", set(voxels), expected, failures)
    check("no voxel twice", len(voxels), len(expected), failures)
    check("scan order", voxels, sorted(expected, key=lambda p: (
        0, 4 * (p[0] & 1) + 2 * (p[1] & 1) + (p[2] & 1),
        (p[0] >> 1) + 2 * (p[1] >> 1) + 4 * (p[2] >> 1))), failures)

    # Scan words before banks: at edge 8, z = 4 lies in word 1
    spread = [(0, 0, 4), (1, 0, 0), (0, 0, 1), (0, 0, 0)]
    check("scan order across words", scan_order(spread, 8),
          [(0, 0, 0), (0, 0, 1), (1, 0, 0), (0, 0, 4)], failures)

    tw = pack_triangle_words(block)
    check("word first and last flags",
          [(w >> 103) & 7 for w in tw], [1, 0, 0, 0, 0, 2], failures)
    check("word D_z field", (tw[0] >> 144) & 0x7FFFF, 16384, failures)


def test_short_blocks(failures):
    print("blocks with fewer than three vertices")
    settings = Settings(edge_code=0)

    # Two vertices: R[2] = 32768, x = (100 * 32768 + 32768) >> 16 = 50
    word = make_record(1, 2, 3, slots_with({0: 100, 3: 0}), residual=5)
    block = block_geometry(word, EdgeStore())
    check("R[2]", reciprocal(2), 32768, failures)
    check("centroid n = 2 before residual", centroid(block.vertices, 0)[0][0], 50,
          failures)
    check("dominant axis", block.axis, 0, failures)
    check("residual along x", block.center, (55, 128, 128), failures)
    check("no triangle", block.triangles, [], failures)
    check("empty beat", beats_for_stream([word], settings), [(0, 0, 1)], failures)

    word = make_record(0, 0, 0, slots_with({4: 9}), residual=-128)
    block = block_geometry(word, EdgeStore())
    check("n = 1 centroid clamps at zero", block.center, (0, 9, 0), failures)
    check("n = 0 beats", beats_for_stream([make_record(0, 0, 0, [(0, 0)] * 12)],
                                          settings), [(0, 0, 1)], failures)
    check("n < 3 word flags", (pack_triangle_words(block)[0] >> 103) & 7, 7, failures)


def test_collinear_fan(failures):
    # All five vertices lie on the line y = z = 0, slot 0 at x = 128 and the
    # others in pairs at x = 0 and x = 256. Sum of x is 640, R[5] = 13107,
    # giving x = 128, so slot 0 projects onto the centroid.
    print("vertex on the centroid, equal angles, coinciding vertices")
    values = {0: 128, 4: 0, 6: 0, 8: 0, 9: 0}
    word = make_record(0, 0, 0, slots_with(values))
    block = block_geometry(word, EdgeStore())
    check("R[5]", reciprocal(5), 13107, failures)
    check("centroid", block.center, (128, 0, 0), failures)
    check("dominant axis y on a y/z tie", block.axis, 1, failures)
    check("pseudo-angles", dict(zip(block.slots, block.angles)),
          {0: 0, 4: 768, 6: 256, 8: 768, 9: 256}, failures)
    check("equal angles keep slot order", block.order, [0, 6, 9, 4, 8], failures)
    check("five flat triangles", [t.area for t in block.triangles],
          [(0, 0, 0)] * 5, failures)
    check("no point", reconstruct_block(word, EdgeStore(), 0), [], failures)

    # Residual 100 lifts the centroid to y = 100. Only rays along z see the
    # triangles, and the big one (C, x = 256, x = 0) covers the columns
    # x = 96 and x = 160 at y = 32.
    word = make_record(0, 0, 0, slots_with(values), residual=100)
    block = block_geometry(word, EdgeStore())
    check("lifted centroid", block.center, (128, 100, 0), failures)
    check("twice areas", [t.area for t in block.triangles],
          [(0, 0, 12800), (0, 0, 0), (0, 0, -25600), (0, 0, 0), (0, 0, 12800)],
          failures)
    voxels = reconstruct_block(word, EdgeStore(), 0)
    check("voxels in scan order", voxels, [(2, 0, 0), (1, 0, 0)], failures)

    settings = Settings(edge_code=0, origin_x=0xFFFE, origin_y=7, origin_z=0xFFFF)
    word = make_record(0, 0, 1, slots_with(values), residual=100)
    beat = (0xFFFE + 2 & 0xFFFF) | (7 << 16) | (((0xFFFF + 4) & 0xFFFF) << 32)
    beat |= ((0xFFFE + 1) | (7 << 16) | (3 << 32)) << 48
    check("wrapped point beat", beats_for_stream([word], settings),
          [(beat, 0xFFF, 1)], failures)


def test_edge_store(failures):
    print("edge store")
    store = EdgeStore()
    first = make_record(4, 5, 6, slots_with({6: 77, 11: 3}))
    block_geometry(first, store)
    check("y edge key", slot_edge(6, 4, 5, 6), (1, 5, 5, 6), failures)
    check("z edge key", slot_edge(11, 4, 5, 6), (2, 5, 6, 6), failures)

    # Slot 4 of block (5, 5, 6) and slot 10 of block (5, 5, 6) are the same
    # edges as slots 6 and 11 of block (4, 5, 6).
    slots = [(0, 0)] * SLOTS
    slots[4] = (2, 0)
    slots[10] = (2, 0)
    slots[0] = (1, 200)
    second = block_geometry(make_record(5, 5, 6, slots), store)
    check("gathered vertices", second.vertices,
          [(200, 0, 0), (0, 77, 0), (0, 256, 3)], failures)

    try:
        slots = [(0, 0)] * SLOTS
        slots[8] = (2, 0)
        block_geometry(make_record(9, 9, 9, slots), store)
        print("  FAIL  unwritten edge was gathered")
        failures.append("unwritten edge")
    except EdgeStoreError:
        print("  pass  unwritten edge raises")


def self_test():
    failures = []
    test_record_fields(failures)
    test_hexagon(failures)
    test_short_blocks(failures)
    test_collinear_fan(failures)
    test_edge_store(failures)
    if failures:
        print(f"self-test FAILED: {len(failures)} check(s)")
        return 1
    print("self-test passed")
    return 0


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def main():
    parser = argparse.ArgumentParser(description="Trisoup reconstructor reference model")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--records", help="record file, one hex record per line")
    parser.add_argument("--edge-code", type=int, default=1)
    parser.add_argument("--origin", type=lambda s: int(s, 0), nargs=3, default=(0, 0, 0))
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test()
    if not arguments.records:
        parser.error("give --self-test or --records")

    settings = Settings(arguments.edge_code, *arguments.origin)
    for beat in beats_for_stream(read_hex(arguments.records), settings):
        print(f"{pack_beat(beat):055x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
