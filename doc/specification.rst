==========================================
Trisoup reconstructor ``trisoup_recon``
==========================================

The trisoup reconstructor turns decoded trisoup blocks into voxels. For every
occupied block it gathers the vertices on edges that earlier blocks decoded,
adds the centroid vertex and its residual, orders the vertices by angle about
the dominant axis, fans triangles from the centroid, casts axis-aligned rays
through the block and writes each covered voxel once into a bitmap, which is
then scanned out as points. A decoder chip carries four copies, one behind
each geometry entropy decoder.

The block is one flat level in ASAP7, timed at 1.41 GHz (0.709 ns) at the
SS corner (0.63 V, 100 C). It holds 38 SRAM macros. The ray array has
``LANES`` lanes. Its value is set from the first synthesis; see
`Sizing`_.

Data formats
============

Block coordinates
-----------------

A frame is decoded layer by layer in raster order, x fastest. A block has
position ``(bx, by, bz)`` in block units and edge ``E`` voxels, where ``E`` is
4, 8 or 16 (register ``BLOCK_EDGE``). Inside a block, positions are given in
sub-units, so that the block edge is always 256 sub-units wide and a
coordinate lies in 0 to 256 (9 bits). One voxel is ``S = 256 / E`` sub-units
wide (64, 32 or 16), and the centre of voxel ``i`` along an axis lies at
``S * i + S / 2``.

Axes are numbered x = 0, y = 1, z = 2. For an axis ``a`` the two other axes
are ``u = (a + 1) mod 3`` and ``v = (a + 2) mod 3``.

Record
------

One record beat carries one block.

============  ========  ==================================================
Bits          Field     Meaning
============  ========  ==================================================
5:0           bx        block x, 0 to 63
11:6          by        block y, 0 to 63
21:12         bz        block z (layer), 0 to 1023
23:22         reserved  ignored
24+10s+:10    slot s    edge slot ``s`` = 0 to 11, see below
151:144       residual  centroid residual, signed, in sub-units
255:152       reserved  ignored
============  ========  ==================================================

An edge slot holds ``kind`` in its bits 1:0 and ``value`` in its bits 9:2.

====  ==============================================================
kind  Meaning
====  ==============================================================
0     no vertex on this edge
1     new vertex, position ``value`` along the edge (0 to 255)
2     vertex decoded by an earlier block, taken from the edge store
3     reserved, treated as 0
====  ==============================================================

Slot ``s = 4a + 2dv + du`` is the edge along axis ``a`` whose lower corner is
offset by ``du`` along ``u`` and ``dv`` along ``v`` from the block's lower
corner. The vertex on it lies at sub-unit position ``value`` along ``a``,
``256 * du`` along ``u`` and ``256 * dv`` along ``v``.

=====  ====  =================  =====  ====  =================
Slot   Axis  Corner offset      Slot   Axis  Corner offset
=====  ====  =================  =====  ====  =================
0      x     (0, 0, 0)          6      y     (1, 0, 0)
1      x     (0, 1, 0)          7      y     (1, 0, 1)
2      x     (0, 0, 1)          8      z     (0, 0, 0)
3      x     (0, 1, 1)          9      z     (1, 0, 0)
4      y     (0, 0, 0)          10     z     (0, 1, 0)
5      y     (0, 0, 1)          11     z     (1, 1, 0)
=====  ====  =================  =====  ====  =================

The entropy decoder marks an edge with kind 2 only when an earlier block of
the same frame wrote a vertex on it, in the current or the previous layer,
so the edge store is never read at a location that was not written.

Point beat
----------

A point is three 16-bit coordinates in voxels:
``X = ORIGIN_X + bx * E + x``, likewise for Y and Z, each modulo 2^16, where
``(x, y, z)`` is the voxel inside the block. Point ``p`` (0 to 3) of a beat
stands in ``m_axis_tdata[48p +: 48]`` as ``{Z, Y, X}`` with X in the low 16
bits, and ``m_axis_tkeep[6p +: 6]`` is all ones when the point is valid.
Points fill a beat from ``p = 0`` upwards, so only the last beat of a block
can be partly filled.

Every accepted record produces exactly one block on the point port, ended by
one beat with ``m_axis_tlast`` set. That beat carries the block's last point.
A block with no covered voxel is a single beat with ``m_axis_tkeep`` all
zero and ``m_axis_tlast`` set. Blocks leave in the order their records were
accepted.

Reconstruction
==============

Every step below is exact integer arithmetic. The reference model
(``model/trisoup_model.py``) follows it bit for bit and is the definition
where this text is too brief.

Vertices
--------

The present vertices are those of kind 1 and 2, in slot order. Their number
is ``n`` (0 to 12). For kind 2 the value is the last one written for that
edge. Each vertex ``V`` has coordinates ``V[0..2]`` in sub-units.

Centroid
--------

For each axis ``c``, with the sum ``T[c]`` of the vertices' coordinates and
``R[n] = (65536 + n div 2) div n``::

    C[c] = min(256, (T[c] * R[n] + 32768) >> 16)

The dominant axis ``d`` is the axis with the smallest range
``max V[c] - min V[c]`` over the present vertices; on a tie the lower axis
number wins. The residual is added along it::

    C[d] = min(256, max(0, C[d] + residual))

With ``n = 0`` none of this is used.

Pseudo-angle
------------

In the plane normal to the dominant axis, with ``u = (d + 1) mod 3`` and
``v = (d + 2) mod 3``, each vertex has ``du = V[u] - C[u]`` and
``dv = V[v] - C[v]`` (signed, -256 to 256) and ``s = |du| + |dv|``.

==========================  ========  ========
Case                        q         t
==========================  ========  ========
du > 0 and dv >= 0          0         dv
du <= 0 and dv > 0          1         -du
du < 0 and dv <= 0          2         -dv
du >= 0 and dv < 0          3         du
==========================  ========  ========

The pseudo-angle is ``256 * q + (256 * t) div s``, 10 bits, which increases
counter-clockwise. A vertex that coincides with the centroid in projection
(``s = 0``) gets the angle 0.

Sort
----

The present vertices are sorted by the key ``(angle, slot)`` in ascending
order, so equal pseudo-angles keep slot order. The sorted vertices are
``W[0] .. W[n-1]``.

Triangles
---------

For ``n >= 3`` the block has ``n`` triangles ``(C, W[k], W[(k+1) mod n])``,
``k = 0 .. n-1``, fanned from the centroid in sorted order. For ``n < 3`` it
has none and produces no point, but it still passes through the pipeline as
an empty block.

Ray test
--------

Each triangle ``(P0, P1, P2)`` is tested against ``3 * E * E`` rays: for
each axis ``a`` in order 0, 1, 2, the ray through the voxel column
``(i, j)`` with centre ``qu = S * i + S / 2`` along ``u`` and
``qv = S * j + S / 2`` along ``v``, in the order ``r = j * E + i``. With the
projected coordinates of the vertices on ``(u, v)``::

    edge(A, B) = (B.u - A.u) * (qv - A.v) - (B.v - A.v) * (qu - A.u)
    w0 = edge(P1, P2)
    w1 = edge(P2, P0)
    w2 = edge(P0, P1)
    D  = w0 + w1 + w2

``D`` is twice the signed area of the projected triangle and does not depend
on the ray. The ray hits the triangle when ``D != 0`` and all three ``w`` are
``>= 0`` (``D > 0``) or all ``<= 0`` (``D < 0``). A ray exactly on an edge
hits both triangles that share it; the bitmap merges the two hits.

For a hit, with ``Wk = |wk|`` and ``|D| = W0 + W1 + W2``, the voxel index
along ``a`` is::

    N = W0 * P0.a + W1 * P1.a + W2 * P2.a
    k = min(E - 1, N div (|D| * S))

The hit voxel has coordinate ``k`` along ``a``, ``i`` along ``u`` and ``j``
along ``v``. Every covered voxel is emitted once, however many rays and
triangles hit it.

Bitmap and scan order
---------------------

A voxel ``(x, y, z)`` of a block belongs to bank
``b = 4 * x[0] + 2 * y[0] + z[0]``. With ``H = E / 2`` and
``(x', y', z') = (x >> 1, y >> 1, z >> 1)`` its index in the bank is
``L = x' + H * y' + H * H * z'``, stored in word ``L >> 5`` of the block's
half and bit ``L & 31``. A half has ``max(1, H^3 / 32)`` words (1, 2 or 16).

The point scan takes the words of a half in order. For each word it takes
the banks 0 to 7, and in each bank the set bits from bit 0 upwards. That is
the order of the points on the point port.

Pipeline
========

The block is one pipeline on ``clk``. Records enter a 64-deep buffer, the
edge store gathers each block's vertices, the front end turns them into
triangle words, and the ray array, the hit merge and the point scan turn the
triangles into points.

==================  ==========================  =======================================
Unit                Memories                    Job
==================  ==========================  =======================================
record_buffer       4 x fakeregfile_64x64       record FIFO, 256 bits by 64
edge_store          24 x fakeram7_256x32        gather of 12 edges, write buffer
gather_crossbar                                 request and return registers of the hub
far_edge_store                                  edges on the far faces x = 64, y = 64
block_assembly                                  centroid, dominant axis, pseudo-angles
vertex_sort                                     rank by (angle, slot)
triangle_setup                                  triangle fan, per-axis areas
triangle_buffer     2 x fakeram7_64x256         ping-pong triangle words
ray_array                                       tiles of ``LANES`` rays, coefficients
ray_lane                                        one ray test a cycle
hit_merge                                       queue of tile results, masked writes
voxel_bitmap        8 x fakeregfile_32x46       two halves of voxel bits
point_scan                                      scan, packing, point port
apb_regs, control                               registers and crossings
==================  ==========================  =======================================

Latency
-------

Cycles count from the clock edge at which a record is accepted on the record
port, for a block with 12 vertices whose record is accepted into an idle
pipeline.

============================================  ==========
Step                                          Cycle
============================================  ==========
record written to the buffer                  0
record taken by the edge store (G1)           2
gathered vertices registered (G5)             7
assembly done (10 stages)                     17
sort done (3 stages)                          20
first of 12 triangle words written            26
last of 12 triangle words written             37
============================================  ==========

In general a block leaves G1 two cycles after its record is accepted into
an empty record buffer, ``max(4, k)`` cycles after a block that writes ``k``
new vertices into the edge banks (see `Edge store`_), and never while all
four credits are taken. A block with ``n >= 3`` triangles that leaves G1 at
cycle ``g`` writes its first triangle word at ``g + 24`` and its last at
``g + 23 + n``, and a block without triangles writes its one word at
``g + 24``, as long as triangle setup does not stall in any cycle from
``g + 19``, the cycle after the block's sort, to its last word. Triangle
setup writes one word a cycle and stalls as a whole:

* while the words of the blocks ahead are written (``n`` cycles for a block
  with ``n`` triangles, one for a block without),
* for one cycle when the triangle buffer swaps its banks under a word,
* at a block's first word, until the buffer's write bank has room for 12
  words.

The triangle buffer swaps, at the earliest in the cycle after its reader has
read the last word of the read bank, in a cycle in which the write bank holds
at least one whole block and no block is half written. The flag that ends the
read is a register, so the swap never falls in the cycle of the last read.
In an idle pipeline the swap falls in the cycle after a block's last word, so
the next block loses a cycle when its first word comes in that cycle.

The reader is the ray array's word queue, which reads ahead of the rays. It
holds two words, counting a word whose read is in flight, and reads the next
word in any cycle in which it holds fewer or a word leaves. From the second
cycle after its read, a word passes its axis sets to the coefficient unit,
one a cycle (three for a triangle, one for a block without triangles), and
leaves with its last set. The coefficient unit has three stages, which stop
while the last one holds a set and the queue of three sets behind it is
full. The tiles take a set off that queue in the cycle in which they issue
its last tile. After a swap at cycle ``s`` into an idle ray array, the reader
therefore reads the first four words of a bank of triangles at ``s + 1``,
``s + 2``, ``s + 5`` and ``s + 8``, and each later word in the cycle after
the last tile of the word four places before it or three cycles after the
read before it, whichever is later, since a word leaves the queue with its
third set. The second bound governs where a triangle's tiles take fewer than
three cycles, as at 16 lanes and edge 4, where each axis set is one tile and
the reads after a swap at ``s`` fall at ``s + 1``, ``s + 2``, ``s + 5``,
``s + 8``, ``s + 11`` and every third cycle after. The buffer can thus swap
again long before the bank's rays end. For example, at edge 16, blocks with
4, 12 and 12 new vertices whose records are accepted at cycles 0, 5 and 17
write their words at 26 to 29, 31 to 42 and 44 to 55. The buffer swaps at
30, the reader has read the first block by 38, and the second swap, at 43,
falls under the third block's first word, so that block's ``LATENCY`` is
38.

``LATENCY`` holds this figure for the last block with triangles (see the
interface document, section Status registers). The specification's bound
is 42 cycles. It holds, and the figure is ``25 + n`` (37 for 12 triangles),
when all of the following are true:

* the record is accepted into an empty record buffer,
* the block ahead left G1 at least ``max(4, k) - 2`` cycles before the
  acceptance and a credit is free,
* no other block writes triangle words after this block's sort,
* the triangle buffer has room for the block and does not swap under its
  first word.

All four hold when every earlier block has left the point port (``BLOCKS``
shows as many blocks sent as records accepted), and when the only block in
flight is one with 12 new vertices and 12 triangles whose record was
accepted 13 or more cycles earlier into an idle pipeline. Two such records
accepted on consecutive cycles give 37 and 49: the second block leaves G1
12 cycles after the first and its first word meets the swap.

In traffic the bound does not hold, and a lane scheduler cannot count on
it. Each block waits for the blocks ahead at G1 and in triangle setup, and
when the ray array is the slower unit the credits hold G1 and the record
buffer fills. The testbench (run ``frontend``) offers blocks with 12 new
vertices at edge 4 at the front end's rate, one every 12 cycles. The ray
array needs 96 cycles for each, the record buffer fills after 84
blocks, and the latency then settles at about the 64 records ahead of a
block times the array's 96 cycles, plus the pipeline. The triangle buffer
then swaps every 480 cycles and five blocks are written at each swap: the
two taken after the swap read 6,278 (the figure below, which the testbench
reads between groups of takes) and the three taken before it 6,698.
A scheduler that needs the 42-cycle bound must therefore offer a record only
once the lane has sent every earlier block, or keep to the second condition
above.

The testbench checks ``LATENCY`` against the figure it derives from the
acceptance cycles and these rules: 37 for an isolated block (run
``workload``), and in run ``frontend`` 37 and 49 for the pair above, 37 and
37 for a pair 13 cycles apart, 54 for a block that waited 16 cycles in the
record buffer behind a block with 12 new vertices and two blocks without
triangles, and no change after a block without triangles. It also holds
``m_axis_tready`` low for 70,000 cycles with the record buffer full (run
``far``), and checks that the figure wraps as the interface document says.

==========================================  ========  ==========================================
Figure                                      Measured  Taken over
==========================================  ========  ==========================================
``record_to_triangles_cycles``              37        an isolated block with 12 triangles
``record_to_triangles_stream_cycles``       6,278     blocks with 12 new vertices at edge 4
                                                      offered every 12 cycles, once the record
                                                      buffer has filled
==========================================  ========  ==========================================

Throughput
----------

The front end accepts a block every 12 cycles when each block carries 12
new vertices, because the single write port of the edge store commits one
vertex a cycle. Blocks with fewer new vertices go faster, down to one block
every 4 cycles, since one gather is in flight between G2 and G5. Triangle
setup writes one word a cycle. A block takes one of four credits at G1 and
returns it once its last triangle word has entered triangle setup, about 21
cycles later for a block without triangles, so such blocks pass at most four
in 21 cycles, and the credits hold the front end back while the triangle
buffer is full.

The ray array takes ``LANES`` consecutive rays of a triangle's stream of
``3 * E * E`` rays each cycle. A tile may span two axes, never two
triangles, because ``LANES`` divides 48. A block without triangles takes one
tile. An edge-8 block of six triangles takes ``1152 / LANES`` cycles (192 at
six lanes).

The tiles follow each other without a bubble only while the bitmap halves
and the point scan keep up. The array starts each block in the half that the
block two places earlier used, once that half is free again, ``C`` cycles
after that block's last tile (at least 16, 19 or 61 cycles at edge 4, 8 or
16, see `Point scan`_). The scan takes one half at a time, for at least
``3 * W`` cycles, with ``W`` words a half. A stream of blocks of ``R`` ray
cycles each therefore passes one block every
``max(R, (R + C - 1) / 2, 3 * W)`` cycles, or more where hits and points
delay the halves. At six lanes the array sets the rate for blocks with
triangles, and in run ``workload`` each edge-8 block starts 192 cycles after
the one before. A block without triangles (``R = 1``) can make the next
block wait for its half. A stream of such blocks offered at full rate
(``frontend_e4_sparse``) leaves the point port one block every 8.00 cycles
at edge 4, 9.50 at edge 8 and 48.00 at edge 16, as ``make throughput-probe``
measures over the last 200 of 300 blocks.

The ray array needs 96 cycles for an edge-4 block of 12 triangles at six
lanes, so in a long stream of such blocks the credits set the rate and hide
the front end's. The testbench (run ``frontend``) therefore times the front
end in four bursts, each offered at full rate into a drained pipeline. A
burst is 24 blocks without triangles (``frontend_e4_sparse``), then eight
blocks with 12 new vertices (``frontend_e4``), then 72 more blocks without
triangles. The first 24 fill the record buffer. A full record buffer accepts
a record exactly one cycle after each take at G1, and that take is of the
record 64 places earlier in the stream, so the record port shows when each
block left G1. The triangle buffer holds six blocks of 12 triangles, one in
the bank being read and five in the other, and the four credits let four
more blocks past G1. Ten blocks from the first one with 12 new vertices
therefore leave G1 before a credit can hold the front end, and the eight
timed intervals end at the ninth.

The testbench fails when an interval that starts at a block with 12 new
vertices is longer than 12 cycles. It also fails when one is shorter. The
write port cannot commit 12 vertices in less, so a shorter interval shows
either a fault in the rule at G1 or a measurement of the wrong takes.

==================================  ========  =============================================
Figure                              Measured  Taken over
==================================  ========  =============================================
``block_interval_cycles``           12        worst of the 32 intervals, every one
                                              12 cycles
``block_interval_mean_cycles``      12.00     mean of the same 32 intervals
``empty_block_interval_cycles``     5.87      mean interval between acceptances at the
                                              record port over the last 200 of 300 blocks
                                              with two new vertices and no triangle at
                                              edge 4 (``frontend_e4_sparse``), offered at
                                              full rate (run ``workload``)
==================================  ========  =============================================

The figures come from the testbench runs of the whole sign-off run 15
(release 1.1). The record buffer is full from the 81st block without
triangles on, so ``empty_block_interval_cycles`` is the rate at which these
blocks leave G1 while the triangle buffer fills. The credits pass four of
them in 21 cycles, and G1 waits once for 132 cycles when the triangle buffer
is full. The figure is not the rate of the whole pipeline, which passes such
blocks one every 8.00 cycles at edge 4 (see above).

Triangle setup keeps pace with the front end. A block with 12 triangles
writes its 12 words, one a cycle, in the 12 cycles that the next such block
takes to leave G1. A swap of the triangle buffer that falls between two such
blocks stalls triangle setup for one cycle, so the last triangle words of a
stream of them come 12 cycles apart, except for one interval of 13 at each
swap. Over the twelve testbench runs the pipeline probe counted 833
intervals of 12 cycles and 12 of 13 between blocks with 12 triangles that
followed each other without a gap (``make probe`` at release 1.1). The lost cycle limits nothing.
G1 is not held by it while a credit is free, so ``block_interval_cycles``
stays at 12, and the reader, which reads the last word of such a block
only after the tiles of its first eight triangles (64 cycles at edge 4 and
six lanes), is still on the other bank when the delayed words are written.

Edge store
----------

An edge along axis ``a`` whose lower corner is ``(cx, cy, cz)`` lives in bank
``8a + 4 cx[0] + 2 cy[0] + cz[0]``, word ``{cy[5:1], cx[5:3]}`` and byte
``cx[2:1]``. The four edges of a block along one axis differ in the parity of
the two other coordinates, so a block's 12 edges use 12 different banks. Two
corner layers, selected by ``cz[0]``, fill the 24 banks exactly.

The gather takes five cycles for every edge:

=====  ==================================================================
Stage  Work
=====  ==================================================================
G1     bank, word and byte of each edge, write-buffer check
G2     request registers of the hub drive the bank pins
G3     bank read, read data returns to the hub's return registers
G4     the one bank that the write port took in G2 is read now
G5     byte select, bypass against the write buffer, vertices registered
=====  ==================================================================

The request and the return each take one cycle with no register outside the
hub, so the placement of the banks decides whether they fit.

New vertices are merged into their words at G5 and wait in a write buffer of
one entry per bank. An entry is empty, pending or committed. The write port
commits one pending entry every cycle, the gather's G2 cycle included, and
prefers the banks that the next block reads. A committed entry stays as a
bypass copy of its word until the next merge into its bank replaces it. A
gather whose bank and word match an entry takes the entry's data.

The commit of each cycle is chosen two cycles ahead and registered, so that
the bank pins are driven from registers and no choice reads the commit in
flight. The choice takes the waiting entries and, when a block is in G4,
that block's merges, which land at G5. The first commit after a merge is
therefore chosen before the merge lands, and a cycle with a pending entry
always commits one.

A block leaves G1 at the end of a cycle only if at most four entries are
pending after that cycle's commit and merge. The port then commits in each
of the block's cycles G2 to G5, so every older entry is written before the
block merges, and a merge never meets a pending entry of another word. A
block that follows a block with ``k`` new vertices in the banks leaves G1
``max(4, k)`` cycles after it. A new vertex on the far faces ``x = 64`` or
``y = 64`` is kept in flip-flops (below) and does not count in ``k``. The
Murphi model (``make model``) checks this rule together with the bypass and
the delayed read. It shows that every gather returns the last value written,
that no merge lands on a pending entry of another word, and that the
pipeline always drains.

Corners at ``cx = 64`` or ``cy = 64`` lie outside the banks and are kept in
flip-flops: 64 y-edges at ``x = 64`` and 64 x-edges at ``y = 64`` for each
corner layer, each vertex written through its own clock gate, and one
z-edge register for each of the two far faces. A far z-edge lives only
within one block layer and is read by the next block on that face. G1
decodes the block position one-hot, so the far read and the far writes
select their register with one AND-OR level.

Ray test
--------

A shared coefficient unit computes, one axis a cycle, the edge-function
coefficients of ``w1`` and ``w2``, the divisor ``|D|`` and the depth plane of
each triangle. Each lane evaluates the two edge functions at its ray,
forms ``w0 = |D| - w1 - w2`` after folding in the sign of ``D``, and finds
the voxel index with a five-step restoring division. A tile result leaves
the lanes eight cycles after issue.

Hit merge and bitmap
--------------------

Tile results with hits wait in a queue of 14 entries, and the two oldest
tiles stand in registers, the head and the next tile. In each cycle a bank
writes its pending lanes of the head in lane order, up to the first one
whose hit lies in another word than that of the lowest pending lane, in one
masked write. A tile therefore takes one cycle in a bank for each change of
word among that bank's hits in lane order. A bank with no pending lane in
the head writes the next tile's lanes by the same rule, but a next lane
waits while the head lane of the same number is pending, because the two
share its write slot. Once the head has written its last lane, the next
tile takes its place with the lanes it has left. A tile whose hits fall
into two words of one bank thus holds that bank alone for its second cycle.
A clear by the point scan holds every bank for one cycle.

The array stops issuing while the queued tiles, with one more for each of
the last eight cycles in which it was free to issue, fill the 14 entries.
A tile reaches the queue eight cycles after its issue, so the queue never
overflows, and a stall ends at the latest in the cycle after a tile leaves
the queue. While the array issues a tile every cycle, six entries are left
for tiles that need a second cycle.

A bank's hits within a tile follow the ray order, and their words change
back only where the depth of the surface falls steeply across the tile.
The pipeline probe (``make probe``, which watches the hit merge inside the
design during the twelve testbench runs) counted no such tile among the
179,050 tiles with hits (at release 1.1), so writing a bank's lanes grouped
by word would save no cycle.

A half of the bitmap is handed to the point scan only when the tile that
ends its block has retired from the head, so every hit of the block has
been written before the scan reads a word. The array starts a block in a
half only when that half is free, which it is once the scan has issued the
clear of the half's last word.

Point scan
----------

The scan reads a word of all eight banks in one cycle and clears it in the
same cycle (a read returns the old word). It takes up to four points a cycle
and packs them four to a beat. A block whose scan finds no point ends with
one beat with ``m_axis_tkeep`` all zero, so every accepted record gives
exactly one ``m_axis_tlast``.

The scan takes the halves one at a time, in the order in which the array
started them. It starts a half in the cycle after the hit merge reports it
full, or after its last read of the other half if that comes later, and
reads one word every three cycles. It takes the points of a word from one
bank at a time, banks and words in order, and reads the next word only once
it has started on the last bank with points of the current one. The half is
free for the array two cycles after its last read. For a block without
points, with the point port ready and the scan and the hit merge's queue
otherwise empty, a half is free again after the following cycles, which
``make throughput-probe`` measures:

=====  ============  ===================  =====================
Edge   Words (W)     From the report      From the last tile
=====  ============  ===================  =====================
4      1             4                    16
8      2             7                    19
16     16            49                   61
=====  ============  ===================  =====================

The last column adds the 8 cycles in the lanes and the hit merge's 4 before
its report.

Clocks, resets and settings
===========================

``clk`` times everything but the APB slave and its registers, which run on
``apb_pclk``. The two clocks are asynchronous.

Resets
------

Each reset is taken into its own domain by a two-stage synchronizer, for
assertion as well as release. The logic behind it uses synchronous resets.
A port therefore closes on the same clock edge at which the logic behind it
enters reset, and never changes asynchronously to the clock it is timed by.
While the internal reset is asserted, ``s_axis_tready``, ``m_axis_tvalid``
and ``apb_pready`` are low.

The clock gates of the far edge store's entries also open while the
internal reset is asserted, because their registers were written in reset
before the gates were added. Every other gate opens on its own enable
alone, in reset as in operation. None of the registers behind those gates
has a reset, and each holds the same value in every cycle as it would on
the free clock, so they need no edge in reset. A macro gate opens in reset
only for an access, such as the bitmap's erase, which starts in reset.

=============  ==============  =====================================================
Reset          Minimum length  Effect of this reset alone
=============  ==============  =====================================================
rst_n          4 clk cycles    every clk register is reset, blocks in flight are
                               lost, the settings copy becomes invalid
apb_presetn    4 apb_pclk      the APB registers return to their reset values;
                               the clk side keeps its settings copy and runs on
=============  ==============  =====================================================

The minimum length covers the two synchronizer stages and one reset edge.
The handshakes between the clocks need no longer reset, because each side
waits for the other side's signal to return to idle before it starts a new
transfer (see `Crossings`_).

After ``rst_n`` is released, the bitmap clears all 32 words of its eight
banks (32 cycles) and the clk side asks the APB side for the settings.
``s_axis_tready`` stays low until both are done. A send request that the
clk side has not seen low since the reset is acknowledged without being
taken, so the reload carries the registers as they stand when it starts. An
APB reset alone sends nothing.

Settings
--------

The block edge, frame origin and layer size are written over APB and sent
to a copy in the clk domain. A send starts when ``CTRL.APPLY`` is written
with 1, or when the clk side asks for a reload after ``rst_n``. The clk side
takes a send only with its pipeline empty: from the moment it sees the
request, ``s_axis_tready`` is low until the blocks in flight have left the
point port and the new settings are taken. Settings written over APB have no
effect until the next send whose request rises after them (see the interface
document, section Registers).

A record whose ``bx`` is not below the layer width, or whose ``by`` is not
below the layer height, sets ``STATUS.RANGE_ERROR`` until the next ``rst_n``.
It is processed like any other record.

Crossings
---------

=====================  ==========  ==============================================
Signal                 Direction   Scheme
=====================  ==========  ==============================================
send request           apb to clk  level, two-stage synchronizer
send acknowledge       clk to apb  level, two-stage synchronizer
settings hold          apb to clk  held stable while the request is high
reload request         clk to apb  level, two-stage synchronizer
status request         apb to clk  level, two-stage synchronizer
status acknowledge     clk to apb  level, two-stage synchronizer
status hold            clk to apb  held stable while the acknowledge is high
=====================  ==========  ==============================================

Both handshakes use four phases. The requester raises its request only when
it sees the acknowledge low, and the acknowledging side raises the
acknowledge only when it sees the request high. A reset clears a side's
synchronizers, which then read low whatever the other side holds, so each
side waits after its reset until they carry the other side's real level:
63 ``clk`` cycles after ``rst_n`` and three ``apb_pclk`` cycles after
``apb_presetn``. A reset of either side therefore leaves the handshake
waiting for the other side to return to idle, and the APB side never takes
a stale acknowledge, even where ``clk`` is stopped. The clk side sees an
APB reset only through its synchronizer, so ``clk`` must run while
``apb_presetn`` is asserted. With ``clk`` stopped after the clk side has
seen a send request, an APB reset drops the request unseen, and at the
first edge after ``clk`` restarts the clk side can take the dropped send,
or a hold register that a new send is loading. The status handshake
runs continuously, one round trip in six ``apb_pclk`` cycles at the nominal
clocks, so a status register read over APB shows the clk side as it was
three to nine ``apb_pclk`` cycles before the end of the read's setup phase.

``clk`` may be stopped while no beat is offered on either stream port and
``apb_presetn`` is not asserted. While it is stopped, a send written over
APB stays pending (``CTRL.APPLY`` reads 1) and the status registers are not
refreshed.

Before the hold-off on the APB side was added (commit af48bb9), an APB
reset with ``clk`` stopped while the clk side held an acknowledge let a send
written in the first cycle after the reset be reported as done and never
taken, and the status registers took the snapshot held from before the
reset. The testbench run ``reset_apb`` reproduces both in 16 trials that
stop ``clk`` in every phase of the handshakes (see `Verification`_). Those
trials assert ``apb_presetn`` with ``clk`` stopped, outside the rule above,
and each stops ``clk`` after the clk side has taken the send before it.

Modes
-----

In ``shift`` mode ``test_mode`` and ``scan_en`` are 1 and ``clk`` runs at
100 MHz. A clock mux clocks the APB domain from ``clk``, so the 16 chains
shift on one clock. ``test_mode`` holds both internal resets inactive. Clock
gates take ``scan_en`` on their test enable.

Verification
============

The self-checking testbench (``tb/trisoup_recon_tb.sv``) drives the block
at its ports only. It compares every point beat with the reference model's
cases (``tests/cases``), checks both stream protocols, the APB protocol and
every register, and checks the figures of this specification against
values that it derives from what it sees at the ports. The sign-off command
runs it in twelve runs, on the RTL and on both netlists:

================  ===========================================================
Run               Checks
================  ===========================================================
workload          the edge-8 throughput, the acceptance interval of blocks
                  without triangles at edge 4 (see `Throughput`_),
                  ``LATENCY`` of an isolated block, the activity for power
backpressure      random stalls on both stream ports (seeds 1 and 2)
far               far edges over three full layers, and ``LATENCY`` after
                  70,000 cycles with ``m_axis_tready`` low
e16               edge 16, ``STATUS.IDLE`` with blocks in flight
degenerate        ``n`` of 0 to 3, equal angles, clamping, reserved bits, the
                  pseudo-angle cases of ``offset_e4``, blocks in one bank
frontend          the front-end interval, ``LATENCY`` in the cases of
                  `Latency`_, the latency of a stream
reset_main        ``rst_n`` in mid-traffic, both resets together
reset_apb         ``apb_presetn`` in mid-traffic, and with ``clk`` stopped in
                  each phase of both handshakes
reset_min         both resets at their minimum length in each cycle of a
                  settings transfer
apb               every register and field, errors, no wait states, APPLY in
                  flight, range errors
random            the divider boundary (``divide_e16``), gathers whose bank
                  read is delayed to G4 (``deferred_e4``), the fan order
                  (``angle_e8``)
================  ===========================================================

The project's own testbenches cover what the locked testbench does not
take, and ``make ci`` runs them. The control unit testbench (``make
unit-tests``) drives both handshakes against the APB registers, including
``rst_n`` over a pending send in eight trials of 4 to 23 cycles, and the
hit merge unit testbench checks its queue, bank writes and full reports
against a reference bitmap at 6 and 16 lanes. The rate testbench (``make
rate-sim`` and ``make rate-sim-e16``) offers 16 copies of a dense record at
6 and 16 lanes and fails when the ``m_axis_tlast`` spacing over the last
ten blocks exceeds ``3 * E * E * n / LANES`` cycles, and ``make
throughput-probe`` checks the figures of the Point scan table.

The sign-off command's mutant check draws 30 mutants over the whole RTL and
20 in its control logic. Four survived every run of release 1.0, and each
was answered as follows:

* Mutant 7 inverts one bit of a bank's return register in the gather hub.
  A normal read is captured twice before G5, so the inverted bit flips back,
  and only a read delayed to G4 (see `Edge store`_) shows it. The case
  ``deferred_e4`` gathers from every bank and byte after a block that makes
  the write port take that bank in the gather's G2 cycle, with vertex
  values for which every bit moves a voxel. It catches the mutant in run
  ``random``.
* Mutant 26 inverts bit 6 of the u distance to the centroid in the
  pseudo-angle. The case ``offset_e4`` holds blocks for which inverting
  bit 6 of either distance reorders the fan, for every slot, dominant axis
  and side of the centroid where that can happen. It catches the mutant in
  run ``degenerate``.
* Mutant 12 keeps the first stage of the APB side's status acknowledge
  synchronizer out of reset. The trials of run ``reset_apb`` with ``clk``
  stopped catch it on the RTL of release 1.0, and they also showed the
  fault that the hold-off after an APB reset mends (see `Crossings`_).
  With the hold-off the APB side no longer reads the synchronizer in the
  cycles where the mutant differs, and the mutant check of run 15 proved
  that it changes no output and drew another in its place.
* Mutant 106 (107 in release 1.1, whose RTL drew one more site ahead of it)
  inverts ``!set0.empty`` in the ray array's spill term, and no
  test can catch it at six lanes. An empty set always starts at ray 0 and
  its one tile ends at ray 6, below the ``E * E`` rays of an axis, so it
  never spills either way. A tile that spills is never the first tile of its set (it is
  the third at edge 4), and the coefficient unit pushes the next axis's set
  the cycle after the current one, so a spilling tile always finds at least
  two sets and the hold-off that the term feeds never acts. It acts only at
  12 lanes or more, where a set's first tile can spill.

In run 15 the check caught 30 of 30 over the whole RTL (two more proved
equivalent) and 19 of 20 in control logic, mutant 107 the one survivor. Run
20, on the gated RTL, gave the same counts with the same survivor, now
drawn as mutant 106, and run 43, on the RTL with the hit merge's next tile,
gave them again with the survivor drawn as mutant 109.
Two weaknesses remain. Only the pacing of ``deferred_e4`` makes its reads
land in G4, and nothing at the ports shows that they did. The spill
hold-off of the ray array is dead logic at six lanes.

Implementation
==============

Sizing
------

``LANES`` is set from the first full-size synthesis to the allowed value
that comes nearest the estimate of 80,000 cells. Each lane adds about 3,100
cells with its share of the hit queue and the tile logic, and the rest of
the block is about 64,000 cells, so six lanes give about 82,600 cells
(runs 01 and 02 in ``runs/``). The ``LANES`` register reads the value.

Port budgets
------------

The specification's limits give the record port's input, the point port's
output and the APB budgets. The other port budgets are set here.

==================  =====  =====================================================
Port                Mode   Budget
==================  =====  =====================================================
s_axis_tready       func   output, 280 ps of the cycle taken outside (as the
                           record's input, because the decoder abuts)
m_axis_tready       func   input, arrives 355 ps into the cycle (as the point
                           port's output, because the writer is across a channel)
scan_in, scan_en    func   input, 280 ps
scan_out            func   output, 280 ps
every port          shift  input and output, 2.0 ns of the 10 ns cycle
==================  =====  =====================================================

Every budget counts from the mean clock arrival at the registers, so the
clock tree's insertion delay does not reduce it.

Crossings are bounded to one ``clk`` period (625 ps) of wire and logic
between the launching register and the first synchronizer stage or the held
word's capture register. The asynchronous reset pins are bounded to their
synchronizers in the same way.

Timing at 0.625 ns
------------------

Release 1.3 closes the same block at 0.625 ns (1.6 GHz) at SS, 0.63 V,
100 C. The port budgets are absolute, so the record port keeps 280 ps of
input delay and the point port 355 ps of output delay at the shorter
period, and uncertainty, derates and scan shift stay as they were. A layout
closed at 0.625 ns meets every check at 0.709 ns, so the 1.41 GHz part is
the same layout, timed and powered with the functional mode's
``CLK_PERIOD`` set to 709 ps.

The ports stay exact to the cycle. No register is added between the record
port and the triangle buffer's write port, so every figure of the Latency
section holds, blocks leave G1 ``max(4, k)`` cycles apart, and exactly 64
records wait between the port and G1 when the buffer is full. A stage may
be added only in the ray lanes or the coefficient unit, where no port sees
it, as long as a ray still enters every cycle.

At 0.625 ns every path of run 23 loses 84 ps of setup slack. The groups
that fail and their fixes are:

=================  ==============================================  ============  ==============================================
Group              Worst path in run 23 (SS, functional)           Slack (ps)    Fix
=================  ==============================================  ============  ==============================================
Record input       ``s_axis_tdata`` into the register files'       6.7, 39.7     An input register at the west edge takes the
                   write data, ``s_axis_tvalid`` into their                      record and its valid. A record that finds the
                   write gates                                                   buffer empty passes from it straight into a
                                                                                 head register, so G1 still takes it two cycles
                                                                                 after acceptance. The fill counts both
                                                                                 registers.
G1                 record-buffer read data into the hub's bank     25.3          G1 reads the head register. A record behind
                   address                                                       the head is read into it after each take,
                                                                                 which the four cycles between takes hide.
G4 and G5          ``block_bx`` into ``far_read``, the write       58.8, 73.9,   The far read starts at G3 from inputs stable
                   buffer into ``gath_value``, ``block_merge``     77.5, 73.5    since G2. The counts and enables are
                   into ``new_count``, ``bank_we`` into                          restructured inside their cycles.
                   ``bank_ce``
Write port         ``bank_we`` into ``pending_low`` and the next   58.9, 61.5    The commit choice is computed a cycle ahead
                   commit's address                                              from ``block_merge``, so the first commit
                                                                                 after a 12-vertex merge is not lost.
Assembly           the divider's remainder stages, the             33.7 to 61.3  Threshold voltage and sizing in the layout.
                   magnitude, reciprocal and centroid products                   A restructured divider met the trial's stage
                                                                                 depth but cost about 90 um2, which the core
                                                                                 does not have, and was not taken.
Sort and setup     the rank compare, the edge products             72.5, 50.6    Threshold voltage and sizing in the layout.
Ray lanes          the depth sum, the coefficient products         26.5, 38.4    Threshold voltage and sizing in the layout.
                                                                                 No lane stage is added.
Hit merge, bitmap  the queue head's retire loop, the write mask    78.1, 85.6    No stage, because a register in the head's
                                                                                 loop would retire a tile every two cycles.
                                                                                 Threshold voltage and sizing close them.
Point output       ``m_axis_tready`` into ``m_axis_tvalid`` and    29.1          A port register and one skid entry.
                   the entry count                                               ``m_axis_tready`` reaches only their load
                                                                                 enables, never a clock gate's enable, and
                                                                                 every point-port output leaves from a flop
                                                                                 through one inverter (SDFH has only QN).
                                                                                 Each register has two kept next states, one
                                                                                 for ready high and one for ready low, so the
                                                                                 ready is one select deep at its data input.
=================  ==============================================  ============  ==============================================

Run 25 timed release 1.2.1's RTL at 0.625 ns through placement and the
clock tree, with scan flops, clock gates, derates and uncertainty in. The
flow's own sizing and threshold choice left 889 failing endpoints, worst
-29.9 ps, and the hit merge and bitmap met with 14 ps to spare. With the
front-end changes the global route of run 30 met setup at SS (+0.6 ps),
and the arithmetic units no longer held its worst paths.

The RTL of release 1.3 was frozen at commit 8cb09e8, the RTL that run 30
laid out and signed off at 625 ps. Four changes followed. Two were for a
miss in a layout: commit 4846624 keeps the ready one select deep at the port
registers, because the views' model hold at FF missed by 7.1 ps in run 30,
and commit e900e5d clocks the keep and last registers from the data
registers' gate, because run 37's model hold missed by 0.24 ps on a keep
register on the free clock. Both are described below. Two were for faults
found by directed cases: commit 8107849 acknowledges without taking a send
request that the clk side has not seen low since ``rst_n`` (see `Resets`_),
and commit dd1de61 lets the hit merge write the next tile in banks that the
head leaves idle (see `Hit merge and bitmap`_).

The ready of the point port leaves the narrowest window of the block. Its
setup at SS counts 355 ps of input delay and the stated driver, and runs
through the buffer tree to the 219 port registers; the views' model
constraints drive it ideally with no input delay and time its hold at FF.
A hold cell costs about twice its FF delay at SS, and a clock buffer moves
both checks by about the same amount, so the window is closed at its cause
(runs 31 to 39, in the record of those runs):

* The ready is one select deep at each port register: each register has two
  kept next states, one for ready high and one for ready low, so synthesis
  cannot fold the ready into the reset, the load enable or the skid choice.
  In run 30 it passed four or five cells after its input buffer; now it
  passes its buffer tree and one AO cell, and the registers' clock is no
  longer delayed.
* The keep and last registers share the data registers' clock gate, so all
  217 registers that carry a beat hang on one branch of the tree.
* The routed sessions of the flow read the constraints again once the
  extracted parasitics are in, because the port budgets count from the
  register at the mean clock arrival, which the SDC picks when it is read.
  Read before the parasitics, the final report had counted the ready 17 ps
  worse than sign-off, and the ECO 3.7 ps better (run 33).
* The ECO times the nine flavour pairs of the ready's input buffer and the
  port registers' clock gate, keeps setup within its margin, and takes the
  pair with the most model hold; its hold repair keeps the setup margin.

The core holds at most 15,768 um2 of cells and taps at 62%. Release 1.2.1
used 15,300 um2, which leaves 468 um2, or about 1,280 SDFHx1 flops
(0.3645 um2 each) with no upsizing. Each new register is counted by unit at
trial synthesis against this budget, the head register keeps only the
fields that G1 reads, and area is taken back from cells off the critical
paths where the count runs over. Release 1.3 adds 480 registers (21,771
against 21,291). The hold cells, which mostly pad the macros' 50 ps input
hold, are the largest share of the remaining growth, so hold repair may use
the kit's HB delay cells, which give more delay for their area than
buffers. The global route of run 30 measured 15,695 um2 of cells and taps,
and sign-off measured 15,452 um2 (61.67%) on the routed layout of run 39,
where neighbouring constant macro inputs share tie cells. The hit merge's
next tile added about 130 um2 at synthesis, and the floorplan check
measured 15,655 um2 of cells and taps (61.8% with the macros) on the routed
layout of run 43.

Floorplan
---------

The floorplan follows the data flow from west to east. The record port
enters on the west edge, the record buffer stands beside it, the edge banks
and the gather hub fill the middle, the triangle buffers face the lanes, the
bitmap banks face the hit merge, and the point scan sits between them and
the point port on the east edge.

The 24 edge banks (8.36 x 42 um each) stand in two rows of 12 along the
north and south edges, banks 0 to 11 in the north row. Banks are mirrored in
pairs so that their pin edges face a shared channel of 4.32 um, which holds
wires and no cells, and neighbouring pairs stand back to back. A pair is
therefore ``2 x 8.36 + 4.32 = 21.04`` um wide, and a row of six pairs spans
126.3 um. Each channel leads into the middle band, where the hub's request
and return registers sit, so the farthest bank pin lies about 63 um along
and 50 um across from the hub. In the routed layout the placer puts each bank's request
and return registers 9 to 40 um from its pins, and every bank meets one
cycle at both corners. The document Edge bank timing gives the table.

The two triangle buffers (33.25 x 46.8 um) stand at the north and south
edges east of the banks, pins facing the lanes. The eight bitmap banks
(6.08 x 16.8 um) stand in two columns of four, pins facing west, one row gap
(18.36 um) apart and one row gap back from the east core edge. The point
scan's output stage fills that last strip, in front of the point port. The
four record-buffer register files (8.36 x 28 um) stand one row gap in from
the west edge, pins facing the record port, in two pairs flush with the
south and north core edges. The 38.2 um between the pairs faces the middle
band, so the record buffer's read data and the far-edge store reach the
gather hub on M2 and M4 as well as M6, the only horizontal layer over the
register files. Every macro has a halo of 2.16 um, soft blockages keep cells
out of the channel mouths, and macros stand flush with the core edge where
a row beside them would be shorter than 14 um.

Pins: the record port on the west edge and the point port on the east edge,
each one group on M4 and M6 in bit order, with no macro between the point
port and its output registers; APB, clocks, resets, scan and ``test_mode`` on
the south edge on M5, with ``clk`` at the middle of the south edge and every
other south pin east of the south triangle buffer, where no macro stands in
its way into the core. Signals
use M1 to M7. M8 and M9 carry power only.

The die is a 2:1 rectangle, long axis west to east, sized at the RTL freeze
for 62% utilization, counting cells, taps and macros over the core. It never
grows after the freeze.

The RTL was frozen at commit 7543266. The layout of that RTL on the trial
outline (308.34 x 154.17 um) measured 29,007 um2 of cells, taps and macros
(15,714 um2 of cells and taps, 13,293 um2 of macros), so the core for 62% is
46,785 um2. With the core 1.08 um inside the die on every side, its height a
whole number of rows (0.27 um) and its width a whole number of sites
(0.054 um), the outline is:

=========  =========================  ===============
Outline    Size (um)                  Area (um2)
=========  =========================  ===============
Die        309.42 x 154.71            47,870
Core       307.26 x 152.55            46,873
=========  =========================  ===============

That core gives 61.9% at the measured area. The one RTL fix after the
freeze (commit af48bb9, the APB side's hold-off after its reset) kept the
outline, and its layout in run 15 measures 61.9% as well (15,720 um2 of
cells and taps).

Power
-----

The grid has M1 and M2 rails on every row and M5 straps at a 2.16 um pitch
over the rows and over the macros, where they take the macros' M4 supply
pins. Over the bitmap banks, which draw the most current for their area, the
M5 straps are 0.312 um wide at a 1.08 um pitch. The top mesh has straps of
1.8 um on M8 and M9 at a 6.4 um pitch, one ninth of the bump pitch along a
row, so that every bump lands on straps of its own rail. Each M5 to M8 via
stack has at most six rows of cuts, which keeps its M6 and M7 pads within
M6's limit on vertical width.

The chip feeds the block through bumps on a 28.8 um lattice, whose rows
alternate their rails:

==========================  ==============================  ==============================
Row                         ``VDD`` bumps (x, um)           ``VSS`` bumps (x, um)
==========================  ==============================  ==============================
y = 19.2, 76.8, 134.4 um    9.08 + 57.6 i (6 bumps)         37.88 + 57.6 i (5 bumps)
y = 48.0, 105.6 um          41.08 + 57.6 i (5 bumps)        12.28 + 57.6 i (6 bumps)
==========================  ==============================  ==============================

Each bump has a pad of 14.4 um square, which joins the three M9 straps of its
rail that lie under it. The IR drop analysis feeds each pad at five points
3.2 um apart along each of those straps (405 points for each rail). The
specification's limit is 2% per rail, with the macro power of the limits at
one read per cycle.

The power of the workload run at TT, and the drop, in run 15 (release
1.1):

=======================================================  ===============
Figure                                                   Value
=======================================================  ===============
logic (sequential 33.6, combinational 5.9, clock 15.4)   54.9 mW
macros, as sign-off counts them                          245.5 mW
macros, this specification's estimate                    50.8 mW
total analysed                                           300.3 mW
static drop, ``VDD``                                     1.41% (9.85 mV)
static drop, ``VSS``                                     1.44% (10.1 mV)
=======================================================  ===============

Sign-off counts a macro's power as the internal power of the kit's Liberty
view plus the limits' figure at one read per cycle, so the 38 macros come to
245.5 mW against the 50.8 mW of this specification's estimate (24 x 1.5,
2 x 3.0, 4 x 1.0 and 8 x 0.6 mW). The drop was analysed at the larger total,
fed at the 405 points of each rail given above, and is an estimate because
the macros have typical views only.

Clock gating
------------

With the gates of this section, run 23 reads 103.72 mW on run ``workload``
at TT against 300.3 mW in release 1.1, and a static drop of 0.59% (4.10 mV)
against 1.44%:

=================================  ==========================  ==========
Group (``make power-table``)       Release 1.1 (run 15)        Run 23
=================================  ==========================  ==========
macros, as sign-off counts them    245.5 mW                    61.8 mW
flops                              33.6 mW                     25.2 mW
clock tree and clock gates         15.4 mW                     11.2 mW
other cells                        5.9 mW                      5.6 mW
total                              300.3 mW                    103.7 mW
=================================  ==========================  ==========

Of the macros' 61.8 mW, 50.8 mW is the limits' fixed figure at one read per
cycle, and leakage (5.0 mW) is spread over the rows. The bitmap's shared
gate (see `Macro clocks`_) costs 2.06 mW of it against separate read and
write gates (101.44 mW in run 20). Release 1.1's drop bounds that of any
workload with no more data activity at each instance, because with every
gate open each instance draws what it drew then, plus the gates' 0.22 mW.

In release 1.1 the clocks of the macros ran in every cycle, and the kit's
views charge 1.345 pJ on each edge of a macro clock pin whatever its enables
say. The 50 macro clock pins then drew 190 mW of the 300 mW of run
``workload``, in which the edge banks are accessed in 0.3% of cycles. Every
macro clock pin and the larger register groups are therefore clocked
through an integrated clock gate (ICG), which passes the edge of ``clk``
only in a cycle whose enable was high before the edge. Each gate is an RTL
``clock_gate`` instance whose test enable is ``scan_en``, so every gate is
open in shift and the chains shift as before.

Macro clocks
~~~~~~~~~~~~

Each memory wrapper gates its macro's clock pins by the enables of the
same cycle's access:

=============================  ============  ====================================  ================
Macro pin                      Enable        Source of the enable                  Cycles open (1)
=============================  ============  ====================================  ================
edge bank ``clk`` (24)         ``ce``        gather hub register ``bank_ce``       0.3%
triangle buffer ``clk`` (2)    ``ce``        write or read handshake of the cycle  3.4%
bitmap ``rclk`` and ``wclk``   ``ren`` or    point scan register ``scan_ren``,     8.5% (2)
(8, one gate each)             ``wen``       hit merge ``bank_wen`` or an erase
record buffer ``rclk`` (4)     ``ren``       read ahead of the next head           1.2%
record buffer ``wclk`` (4)     ``wen``       record stored behind the head         1.3%
=============================  ============  ====================================  ================

(1) Share of the cycles of run ``workload``, from the activity probe
(``make activity-probe``). (2) From the gate probe (``make gate-probe``), 8.1%
to 8.8% by bank. Before the two pins shared a gate, ``rclk`` was open in 1.7%
and ``wclk`` in 8.5% of the cycles, because every scan read comes with a
clear.

Each term of each enable is needed. With a term taken out of a gate's
enable in a copy of the RTL, these runs of the locked testbench fail
(``signoff run --only bench``):

================================================  ===================================================
Term left out                                     Runs that fail
================================================  ===================================================
edge bank reads (gate on ``ce && we``)            10 runs, all but ``e16`` and ``reset_min``
edge bank writes (gate on ``ce && !we``)          10 runs, all but ``e16`` and ``reset_min``
triangle buffer reads, or writes                  all 12 runs
bitmap reads (``rclk`` never clocked)             all 12 runs
bitmap hit writes, or erases                      all 12 runs
record buffer reads (``rclk`` never clocked)      all 12 runs
record buffer writes (``wclk`` never clocked)     all 12 runs
================================================  ===================================================

The record buffer's unit testbench checks that a record accepted into an
empty buffer is presented two cycles later, and that a record behind the
head is presented within two cycles of a take. It fails on copies of the
buffer without the cut-through and with the head three cycles after a
take.

A macro's output changes only on a clock edge, as in the kit's timing view,
whose only arc to the read data is from the rising clock. A gated clock
therefore holds the last read word, and the behavioural models do the same.
The read and write timing of every macro is unchanged, because the gate
passes the same edge in an access cycle, and the write-path bypass of the
gather and the reads delayed to G4 see the same data in the same cycles.

The record buffer takes each accepted record into an input register at the
west edge, so the record port reaches only flops. A record that finds the
buffer empty passes from the input register straight into the head
register, which G1 reads, and is valid two cycles after acceptance. Any
other record is written into the register files and read ahead into the
macro output as soon as the files hold it, so a take loads the next head
from that held word. The register files store only the 166 bits that the
design reads (the position, the slots, the residual and the stamp). The
fill counts the input register, the files, the held word and the head, so
exactly 64 records wait between the port and G1.

A bitmap bank's two pins share one gate. A scan reads a word and clears it
in the same cycle, and the read must return the old word. The macro does so
when both pins rise together, but its timing view has no arc between
``rclk`` and ``wclk``, so no timing check would bound a skew between two
gates. On one net the two pins cannot skew. The gate then also opens in
erase and hit cycles, in which the read port returns a word that nothing
takes, because the point scan takes the read word only in the cycle after
``scan_ren``. The record buffer never reads the word that it writes in the
same cycle (a read needs the read pointer to differ from the write
pointer), so its two gates stay.

In the layout, each gate stands at its macro's clock pin (for a bank, at the
mouth of its pin channel), sized to ICGx4 in LVT, the threshold of the tree's
buffers. Its clock input joins the ungated net of the register tree that
brings the macro pins to the registers' mean arrival at SS and FF, with the
gate's own delay and its wire counted (see `Clock balance`_). The enable is
timed at SS by the gate's own setup check, and no multicycle or false path
applies to it.

Register clocks
~~~~~~~~~~~~~~~

A register's clock pin draws about 1.6 uW at TT whether or not its data
changes, 33.6 mW for the 21,291 flops of release 1.1 in run ``workload``.
The activity probe (``make activity-probe``) measured the share of workload
cycles in which each large group can change, which bounds what a gate can
save before its own power:

=====================================  =====  ==========  ===============  ==========
Group                                  Flops  Power (mW)  Cycles changing  Saving (mW)
=====================================  =====  ==========  ===============  ==========
block assembly                         4,328  7.16        7.5%             6.6
triangle setup                         2,615  4.35        6.9%             4.1
edge store without its crossbar        1,702  2.79        7.2%             2.6
gather crossbar                        1,275  2.08        5.6%             2.0
vertex sort                            1,398  2.33        5.1%             2.2
point scan                             1,009  1.73        18.2%            1.4
hit merge                              1,377  2.34        61.2%            0.9
ray lanes (6)                          2,712  6.24        85.3%            0.9
=====================================  =====  ==========  ===============  ==========

The registers that are already written under an enable in the edge store,
the gather crossbar, the hit merge, the point scan and the ray array's
queues are clocked through 76 gates, 5,321 flops in all. Each gate opens on
its registers' own load condition, so the registers hold the same values in
every cycle as on the free clock. None of them has a reset.

.. list-table::
   :header-rows: 1

   * - Gate
     - Flops
     - Enable
     - Runs that fail without a term
     - Open (1)
   * - edge store write buffer entries (24)
     - 40 each
     - a merge into the entry's bank
     - all 12
     - 0.13%
   * - edge store block context
     - 442
     - ``take``
     - all 12
     - 1.27%
   * - edge store G4 hold (bypass hit, far read)
     - 56
     - ``stage_g4``
     - 6 runs (2)
     - 1.27%
   * - edge store gathered block
     - 154
     - ``stage_g5``
     - all 12
     - 1.27%
   * - crossbar gather word and parity
     - 195
     - ``issue``
     - all 12
     - 1.27%
   * - crossbar returned bank words (24)
     - 32 each
     - the G3 capture, the G4 deferred capture
     - 10 runs, 5 runs (3)
     - 0.18%
   * - hit merge queue entries (14)
     - 80 each
     - a stored hit or block end at the write pointer
     - all 12
     - 2.35%
   * - point scan read word
     - 262
     - ``fetch_valid``
     - all 12
     - 1.73%
   * - point scan block origins (2)
     - 48 each
     - ``start``, for that half
     - all 12, and ``far`` and ``degenerate``
     - 0.63%
   * - point port register (data, keep and last)
     - 217
     - a beat, a full skid entry, or reset
     - all 12, 7 runs (4), none (5)
     - 6.04%
   * - point scan skid entry
     - 217
     - a beat while the port register is full
     - 7 runs (4) without the beat, none without the full port
       register (6)
     - 3.00%
   * - record buffer head register
     - 166
     - a held word or a record in the input register
     - all 12, all 12
     - 71.77%
   * - ray array word 0
     - 163
     - ``pop_word``, or the first word
     - all 12
     - 3.45%
   * - ray array word 1
     - 163
     - ``tr_data_valid``
     - all 12
     - 3.41%
   * - ray array sets 0 and 1
     - 186 each
     - ``pop_set``, or a push at that count
     - all 12, and 10 runs
     - 8.54%
   * - ray array set 2
     - 186
     - ``push_set``
     - all 12
     - 8.53%

(1) Share of the cycles of run ``workload`` in which the gate passes the
clock (``make gate-probe``). (2) ``backpressure`` (both seeds), ``far``,
``degenerate``, ``reset_apb`` and ``apb``. (3) The G3 term: all but ``e16``
and ``reset_min``. The G4 term: ``backpressure`` (both seeds), ``far``,
``reset_apb`` and ``random``. (4) ``backpressure`` (both seeds), ``far``,
``e16``, ``degenerate``, ``frontend`` and ``reset_apb``. (5) The reset term
clears the keep and last registers, which no run reads while
``m_axis_tvalid`` is low. Without it the reset simulation of the RTL
(``make reset-sim-rtl``) fails, with both outputs unknown after reset.
(6) Without the full port register, the skid entry copies every beat, and
the copy is never read. The term saves power only.

Word 1 and set 2 of the ray array are read only while they hold a queued
entry, so they load only when a new word or set arrives: a pop would write
an entry beyond the queue's count, which the next push rewrites before it is
read. No locked run fails with the pop term left in or out, so the ray
array's unit testbench checks every entry below the count against a model
in each cycle, and it fails with either pop term added to those gates.

The ray lanes stay on the free clock, because they change in 85% of the
cycles. The block assembly, vertex sort and triangle setup are not gated in
this layout: gates on their stages (13.1 mW of flop power at stake) pass
the locked testbench on the RTL but were not taken through the layout. The hit merge's
write stage and the ray coefficients also stay on the free clock.

Clock balance
~~~~~~~~~~~~~

Every port budget counts from the register tree's mean clock arrival, and
the macros exchange data with registers on that tree, so each gated macro
pin must arrive at that mean too. The tree builder balances the register
gates with the free registers, but it never sees the macro gates, which
are joined to the tree afterwards (see `Macro clocks`_). A gate hung beside
a register leaf arrives one gate delay late, and a gate hung above a
register group's own gate arrives early. The clock-tree stage therefore
measures each macro gate's delay to its pins, at SS and FF, and moves the
gate, one at a time, to the ungated tree net within 80 um whose arrival
plus that delay and the new wire comes nearest the mean at both corners.
Three passes take up each move's miss, and a move that measures worse is
taken back. The gates are ICGx4 in LVT, as the tree's buffers are, so that
their delay changes between the corners as the tree's does.

Clock arrival against the register tree's mean, in ps, on the routed
layouts timed with the sign-off extraction (``make clock-table``). The mean
was 277.6 ps at SS and 166.3 ps at FF in run 20, and is 269.9 ps and
161.5 ps in run 23.

==================================  =====  ================  ================  ================  ================
Sink group                          Pins   Run 20, SS        Run 20, FF        Run 23, SS        Run 23, FF
==================================  =====  ================  ================  ================  ================
free registers                      13695  -18.5 to +22.0    -11.8 to +15.8    -11.9 to +12.7    -7.8 to +9.8
gated registers                     7369   -18.1 to +28.6    -15.6 to +19.3    -13.0 to +23.0    -12.3 to +12.2
record port registers               28     -18.0 to +12.5    -9.8 to +11.4     -9.1 to +1.8      -2.7 to +2.1
point port registers                439    -13.7 to +1.3     -9.5 to +2.2      -9.8 to -4.7      -5.2 to -2.5
edge bank ``clk``                   24     -8.3 to +62.2     -11.6 to +38.4    -9.0 to +11.8     -5.6 to +3.2
record buffer ``rclk``              4      -56.9 to +47.0    -39.2 to +26.7    -5.5 to -1.6      -4.0 to -0.8
record buffer ``wclk``              4      -56.4 to +47.7    -38.9 to +27.3    -5.1 to -1.1      -3.0 to -0.4
triangle buffer ``clk``             2      -5.8 to +24.1     -14.0 to +7.5     -20.6 to -6.1     -10.4 to -2.5
bitmap ``rclk``                     8      -26.2 to +62.5    -25.9 to +32.7    -20.9 to +14.9    -17.6 to +6.4
bitmap ``wclk``                     8      -26.1 to +62.4    -25.9 to +32.6    -20.3 to +15.6    -17.0 to +5.8
==================================  =====  ================  ================  ================  ================

On the 1.6 GHz layout of run 39 the register mean is 295.7 ps at SS and
176.0 ps at FF. The port registers now include the record input and head
registers and the point port's skid entry, so their counts differ from the
rows above. Every macro clock pin arrives within -21.1 to +10.8 ps of the
mean at SS and -13.1 to +8.3 ps at FF, against -20.9 to +15.6 ps and -17.6
to +6.4 ps in run 23 (``make clock-table`` on each run's routed layout).

==================================  =====  ================  ================
Sink group                          Pins   Run 39, SS        Run 39, FF
==================================  =====  ================  ================
free registers                      13822  -8.3 to +14.6     -5.6 to +10.9
gated registers                     7722   -14.8 to +14.8    -13.2 to +9.7
record port registers               159    -6.7 to +0.3      -3.0 to +2.2
point port registers                220    -10.7 to +7.4     -6.5 to +5.3
edge bank ``clk``                   24     -21.1 to +10.8    -13.1 to +8.3
record buffer ``rclk``              4      +0.2 to +2.6      -0.7 to +2.6
record buffer ``wclk``              4      0.0 to +1.9       -1.6 to +1.4
triangle buffer ``clk``             2      -15.1 to +7.9     -3.4 to +4.7
bitmap ``rclk``                     8      +2.1 to +9.3      -6.9 to +2.0
bitmap ``wclk``                     8      +1.4 to +9.9      -6.9 to +2.6
==================================  =====  ================  ================

A bitmap bank's ``wclk`` arrives within 0.6 ps of its ``rclk`` at both
corners, the wire between the two pins of one net. In run 20, with two
gates side by side on one tree net, it was within 0.5 ps, but no check
bounded it. A record buffer part's ``wclk`` arrives 0.2 to 1.8 ps after its
``rclk``. The record buffer writes a word in one cycle and reads it at the
earliest in the next, so that skew only has to stay well under a clock
period.
