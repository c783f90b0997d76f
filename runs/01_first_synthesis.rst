=====================================
Run 01: first full-size synthesis
=====================================

The complete RTL was synthesized flat at ``LANES`` = 16 with the SS
libraries of all three threshold flavours, and once more with the hierarchy
kept to count cells by unit. The target was about 80,000 cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Budget in the plan
   * - ``ray_lane`` x 16
     - about 34,600
     - 51,000 with the array
   * - ``hit_merge``
     - 17,991
     - 3,000 with the bitmap
   * - ``block_assembly``
     - 13,726
     - 5,000
   * - ``triangle_setup``
     - 10,329
     - 4,000 with the buffers
   * - ``edge_store`` with crossbar and far edges
     - about 16,200
     - 16,000
   * - Whole block
     - 113,814 (27,670 registers)
     - about 90,000 at 16 lanes

Synthesis reported that its layout estimate missed the 709 ps clock by
331 ps. The latest path ran through the centroid multiply of
``block_assembly``. Once one path misses, synthesis relaxes every path of the
clock, so the lanes and the setup products missed by about 270 ps after
placement too (run 03).

The lanes came out cheaper than planned (2,160 cells each against about
3,200) and the units around them far larger, mainly the hit queue of
``hit_merge``, whose 18 tile entries are read through a wide multiplexer,
and the twelve pseudo-angle dividers of ``block_assembly``.

What followed: the centroid multiply, the divider and the setup products
were pipelined, the lane's index multiply was split into two 2-bit halves,
and the commit choice of the edge store was moved off its critical path.
Then ``LANES`` was set from the counts (run 02).
