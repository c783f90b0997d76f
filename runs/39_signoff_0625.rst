===========================================
Run 39: sign-off of the 1.6 GHz layout
===========================================

``make signoff SIGNOFF_ARGS=--record`` ran the whole sign-off on the layout
of run 39, built in a worktree whose flow and RTL equal commit d9adc20,
with the functional clock at 625 ps. It ended with ``SIGNOFF FAIL
trisoup_recon: 27 passed; failed: exceptions`` (frozen, antenna, rebuilt,
levels, faults and record not applicable). It is not a release run: it was
not built from a fresh clone, and ``signoff/pending`` lists the global
route.

The failed item was ``set_max_delay ... -from [get_ports scan_in*] -to
[get_clocks apb_pclk]``, which matched no path: the chains are stitched by
location, and in this layout no scan input reaches a control register (in
run 30 one did). The SDC now sets that bound only where a scan input
reaches a register named ``u_apb_*`` through buffers, inverters and hold
delay cells, which finds the path in run 30's layout and none in run 39's.
``signoff run --only sdc,constrained,exceptions,slack,corners,clocks,
electrical,crossings`` then ran on the same layout with the new SDC and
passed all eight (``SIGNOFF PARTIAL``: 8 passed; exceptions 3 of 3,
constrained 19 of 19, slack 36 of 36). The layout was built with the old
line, which bound no path of it after the scan stitch.

Run 41 built the layout again with the new SDC, in a worktree of commit
2349977, whose flow, constraints and RTL are those of the landing commit.
Every stage from the floorplan to the ECO gave the same databases as run
39 (the global route's database has the same checksum, and the ECO chose
the same cells), and the final stage was not redone, since its inputs
were unchanged. ``make signoff SIGNOFF_ARGS=--record`` on it ran the own
checks (scan shift of 16 chains, reset simulation, gather bound) and the
whole sign-off, which ended with ``SIGNOFF PASS trisoup_recon: 28 passed``
(frozen, antenna, rebuilt, levels, faults and record not applicable). Its
figures equal run 39's but for the SDC's exceptions, 14 instead of 15, with
the largest bound 1.334 ns; ``runs/signoff.csv`` holds them. It is not a
release run, because it was not built from a fresh clone and
``signoff/pending`` lists the global route.

============================  ==========================================
Figure                        Run 39
============================  ==========================================
Setup, func, SS / TT / FF     +4.4 ps / +74.5 ps / +112.0 ps
Hold, func / shift, FF        +11.9 ps / +11.0 ps
Models' hold, FF, ideal       +1.6 ps func, +2.1 ps shift (views)
drive
Power, TT, run workload       112.55 mW at 1.6 GHz (macros 62.57, clock
                              15.12, leakage 5.06)
Static IR drop                0.43% VDD (2.99 mV), 0.46% VSS (3.22 mV)
Cells                         80,895 logic cells, 15,452 um2 of cells
                              and taps (61.67% of the core)
Clock skew / port skew        29.6 ps / 11.4 ps
Edge-8 ray tests              1,151.52
Coverage                      99.9% lines, 99.7% branches
Mutants                       100% (control 95%)
DRC and router markers        0 and 0
Global route overflow         2, 2, 1 and 1 edges over the adjusted
                              capacity in the four routes
============================  ==========================================

Static drop
===========

The worst points of both rails are clock leaf buffers at the ends of rows:
on VDD ``clkbuf_leaf_464_clk`` and its neighbours at the core's south edge
near (274.8, 4.1) um, under the ray lanes' east end; on VSS
``clkbuf_leaf_586_clk`` at (292.7, 68.6) um, in the row that starts at the
outer bitmap column's east side. The clock tree draws 15.1 mW, the most
active cells of the block, and at these places the rails are cut short by
the core edge or by a macro. This is read from the voltage map of the
sign-off run; no run with the grid or the buffers moved was made. Release
1.2.1's worst point (0.59%) was also at a clock leaf buffer,
``clkbuf_leaf_485_clk``.

Slack profile at SS
===================

``make slack-profile`` on this run's setup slacks, functional mode, SS,
against release 1.2.1 at 709 ps (record "Run 23: setup slack profile by
unit"), which had 794 endpoints within 85 ps. Counts are cumulative.

=====================  =========  =======  =======  =======  ========  ==========
Unit                   Endpoints  < 25 ps  < 50 ps  < 85 ps  < 125 ps  Worst (ps)
=====================  =========  =======  =======  =======  ========  ==========
``u_block_assembly``        8638       97      387      745       928         9.1
``u_control``                408        0        0        5        68        66.8
``u_edge_store``           11741        0        0       75       461        52.8
``u_hit_merge``             2768        0        1       38       145        35.1
``u_point_scan``            2017      222      278      352       516         4.4
``u_ray_array``            10043       68      425     1064      1996        13.4
``u_record_buffer``          945        5        8      126       232         9.5
``u_triangle_buffer``        402        0        0        5        10        61.3
``u_triangle_setup``        5230       10       91      246       793        17.9
``u_vertex_sort``           2556        0        9      125       479        35.3
``u_voxel_bitmap``           852        0       11       45       294        45.0
``ports``                    269        0        0        1       221        79.9
Total                      46327      402     1210     2827      6143         4.4
=====================  =========  =======  =======  =======  ========  ==========

The APB and reset units (458 endpoints) have over 250 ps and are left out
of the table. At 625 ps, 2,827 endpoints lie within 85 ps of failing.

The 1.41 GHz part
=================

The 1.41 GHz configuration's run (``signoff/trisoup_recon_1g41.toml``,
``--only bench,placement,slack,power,goals``, as ``make signoff-1g41``
runs it, with the new SDC) passed its five checks on this layout: 105.96 mW
at TT on run ``workload`` at 709 ps against the goal of 120 mW, and
+88.4 ps of setup at SS.

Flow against sign-off
=====================

``make correlate`` timed the 160 worst paths of this sign-off run in the
ECO's own session: the largest difference was 1.5 ps, and the flow read
setup at most 0.4 ps and hold at most 0.1 ps better than sign-off.

Not run on this layout
======================

``make release``, and a layout built again from the new SDC.
