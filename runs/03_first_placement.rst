=================================
Run 03: first placement
=================================

The first full-size RTL (``LANES`` = 16, 113,814 cells) was placed on the
designed floorplan in a 290 x 145 um die. Utilization came to 82%, far over
the 62% target, and the worst setup slack at the slow corner was -274.6 ps
(TNS -751.6 ns), with scan flops, clock gates, 5% derates and the
uncertainty in and ideal clocks.

::

   -274.6  u_edge_store.gath_value[2] -> u_block_assembly.low_1[0][2]
   -265.2  u_ray_array.g_lane[13].u_lane.column_u[1] -> ...product_alpha2[12]
   -263.7  u_ray_array.g_lane[13].u_lane.column_u[1] -> ...product_depth_u[21]

Synthesis had reported the clock out of reach (its worst path was the
centroid multiply), so it had relaxed every path of ``clk``. The paths above
are therefore not only long in the RTL but were built slow. The fixes are
listed in run 01; ``LANES`` was then set to 6 (run 02).
