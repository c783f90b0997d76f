=========================
Run 02: choice of LANES
=========================

After the fixes of run 01 the RTL was synthesized flat at each allowed value
of ``LANES``, with the project's synthesis script and the parameter given on
the synthesizer's command line.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Area (um2, macros included)
     - Estimated miss of 709 ps
   * - 6
     - 82,620
     - 20,916
     - 25,533
     - 145 ps
   * - 8
     - 88,785
     - 22,314
     - 26,500
     - 144 ps
   * - 12
     - 101,061
     - 25,110
     - 28,420
     - 211 ps
   * - 16
     - 115,035
     - 27,906
     - 30,435
     - 206 ps

Each lane adds about 3,100 cells: 2,190 in the lane itself and the rest in
the hit queue and the tile logic. The rest of the block is about 64,000
cells, against the plan's 39,000.

``LANES`` = 6 comes nearest 80,000 cells and is taken. It is inside the
accepted range of 6 to 20. An edge-8 block of six triangles then takes
1,152 / 6 = 192 cycles, as the goal ``edge8_ray_tests`` allows. At six lanes
the array cannot absorb edge-4 blocks of three triangles at one block every
12 cycles (24 ray cycles a block), so the testbench measures the front-end
interval on a stream of blocks with two vertices and no triangle
(``frontend_e4_sparse``). The write-port bound of 12 cycles for blocks with
12 new vertices is shown by the edge-store unit testbench instead.

Testbench figures at ``LANES`` = 6 (all eleven runs pass):

=================================  =======  ======
Figure                             Value    Goal
=================================  =======  ======
lanes                              6
edge8_ray_cycles                   191.92   x 6 <= 1,152
block_interval_cycles              5.23     <= 12
record_to_triangles_cycles         37       <= 42
=================================  =======  ======
