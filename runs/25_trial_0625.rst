=======================================
Run 25: release 1.2.1's RTL at 0.625 ns
=======================================

Run 25 took the RTL of release 1.2.1 through synthesis, placement and the
clock tree with the functional clock at 625 ps, to find what the flow's own
sizing and threshold choice leave for the RTL at the 1.6 GHz grade. The
outline, floorplan, settings and port budgets were those of release 1.2.1.

Synthesis estimated the clock missed by 32 ps at 78,668 cells. Synthesis at
a higher effort built the same netlist, because its own trial rated 8.4%
worse and it kept the first. After placement the worst setup slack at SS was
-206.2 ps, and after the clock tree and its repair -29.9 ps, with -9,044 ps
of total negative slack. Hold met at 10.2 ps (FF). The placed cells and taps
came to about 15,364 um2 after the tree, 61.3% of the core with the macros.

Failing endpoints after the clock tree, SS, placement parasitics, from a
timing session on the tree's database (endpoints under 0 and under 15 ps):

==============================  ======  =======  ==========
Unit                            < 0 ps  < 15 ps  Worst (ps)
==============================  ======  =======  ==========
``u_ray_array.u_coefficients``      81      131       -29.9
``u_triangle_setup``                65      127       -28.8
``u_edge_store.u_crossbar``        185      224       -27.3
ports (record and point)           194      229       -26.8
``u_block_assembly``               197      318       -26.3
``u_ray_array`` lanes              126      253       -25.7
``u_edge_store``                    35       82       -11.1
``u_point_scan``                     3       37        -8.5
``u_record_buffer``                  3       77        -0.5
``u_hit_merge``                      0        1       +14.0
==============================  ======  =======  ==========

The worst stage boundaries inside the arithmetic units were:

================================================================  ==========  =========
Start to end                                                      Worst (ps)  Endpoints
================================================================  ==========  =========
``u_block_assembly.reciprocal_1`` to ``product_2``                     -26.3         39
``u_block_assembly.triple_pipe`` to ``remainder_pipe``                 -24.4         57
``u_triangle_setup.edge_2_size`` to ``lower_vu_3``                     -28.8         12
``u_ray_array.u_coefficients.beta1`` to ``gamma1_left``                -29.9          8
``u_ray_array.u_coefficients.divisor1`` to ``height_high``             -23.6         10
lane ``select2`` to ``remainder3``                                     -25.7         14
lane ``depth_v_high`` to ``depth_sum``                                 -17.8         15
================================================================  ==========  =========

The paths are ripple chains of full adders and majority cells behind one or
two levels of selection. The hit merge's retire loop and the bitmap met, so
they take no RTL change. The record and point ports, G1 and the write port
take the RTL changes planned in the specification's section Timing at
0.625 ns, and the four arithmetic groups take retiming inside their stages.
