=====================================================
Run 12: one point-port group and a clean global route
=====================================================

Run 11's layout had two faults at its ends. The outer bitmap column stood
flush with the east edge, so the point port was placed in two halves, bits
0 to 95 below the column and 96 to 191 above it, about 100 um apart. In the
west, the global route ended with two tracks over the adjusted capacity on
M6 above the record-buffer column: the placer had put the far-edge store's
2,320 registers in the strip west of the column, and M6 is the only
horizontal layer over the column, because the macros block M4.

Changes
=======

Commit 8efbb07 changes the floorplan inside the frozen outline:

* The two bitmap columns stand one tap row (18.36 um) back from the east
  edge, still facing the lanes. The point port is one group in bit order on
  the east edge, and the point scan's output registers sit in the strip
  between the outer column and the port.
* The record-buffer column is split into two halves, flush with the south
  and north core edges. The gap between them (38.2 um, facing the middle
  band) carries the record buffer's read data and the far-edge store's nets
  past the column on M2 and M4 as well as M6.
* The global placer aims its routing estimate at 90% of the tracks
  (``-routability_target_rc_metric 0.9``) instead of 100%.

Commit 1991f00 adds the post-route ECO stage (see the layout flow's README,
section Post-route ECO).

Before and after
================

"Before" is the floorplan of run 11 (commit 43795da) built again with the
new stage reports; "after" is commit 8efbb07. Slack is the flow's own, in
ps, at SS unless marked.

==================================  ==================  ==================
Figure                              Before (run 11)     After
==================================  ==================  ==================
placement WNS                       +9.1                +5.6
hit merge, worst path (placement)   +39.4               +51.5
point scan, worst path (placement)  +20.7               +25.6
point port, worst path (placement)  +15.2               +83.4
global route WNS / FF hold          +6.8 / 11.6         +13.3 / 12.7
hit merge (global route)            +27.8               +79.5
point scan (global route)           +29.6               +13.3
point port (global route)           +19.6               +47.1
global-route overflow               2 edges (M6)        0
tightest global-route area          106% at the record  101% at the south
                                    column (19.4, 51)   triangle buffer's
                                                        pin edge (203, 1)
detailed-route markers              0                   0
signal wire                         685,169 um          699,014 um
point port                          two groups, 103 um  one group, y 3.1 to
                                    apart               24.0 um
==================================  ==================  ==================

The placement picture and its congestion map (``place/placed.png`` and
``place/congestion.png`` of the build) show the record column's two halves
with cells in the gap, the point scan and the hit merge in the south-east,
and one hot line in the routing estimate: the pin edge of the two triangle
buffers at x = 203 um, where each buffer's 256-bit ports meet the triangle
setup and the lanes. That line holds the tightest area of the final global
route.

The point scan's worst path at global route is internal (``segment`` to
``read_word``), not a read from the bitmap. The placer put the point scan in
the south-east corner, with the port in front of it, and the hit merge in
the south between the columns.

Global route
============

The first layout with the new floorplan (12a) ended the global route with
one track over on M6, at (183.5, 57.0), in the dense setup and buffer-read
logic north of the south triangle buffer. The record column no longer
appeared. Two changes of the layer reserves moved the overflow rather than
removing it, and were dropped:

=====  ========================================  ==========  ===============
Run    Change from 12a                           Overflow    GR WNS / hold
=====  ========================================  ==========  ===============
12a    new floorplan                             1 (M6)      +10.9 / 5.7
12b    M5 to M7 reserve 15% instead of 20%       6 (M6)      +15.2 / 8.9
12c    M6 reserve 15% instead of 20%             6, then 3   +16.8 / 7.8
12d    placer aims at 90% of the tracks          0           +13.3 / 12.7
=====  ========================================  ==========  ===============

The router's log of 12a shows where the cause lies: the placer stopped
swelling cells with the hottest 1% of the die at 1.047 of its routing
target, and the router then ended its extra rounds with one edge left over.
With the target at 0.9, the placer spreads those spots further and every
route of the stage (the first one and the three after repair and power
recovery) ends without overflow. The route stage now stops before detailed
routing on any overflow, and ``make check-flow`` fails on it, unless
``signoff/pending`` lists ``global_route_overflow``. The check was seen to
fail on the route reports of the "before" build (8 edges over its four
routes).

Not judged here
===============

The 38.2 um gap in the record column is the only path past it on M2 and
M4; the far-edge store still sits in the west strip. The placement of the
point port at the south-east corner follows the point scan; the chip's point
writer must face that part of the east edge (see the integration notes).
The whole sign-off of this layout is run 13.
