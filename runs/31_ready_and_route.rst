======================================================================
Runs 31 to 40: the point port's ready and the global route at 0.625 ns
======================================================================

Runs 31 to 40 worked on the two misses that run 30 left open: the views'
model hold at FF on ``m_axis_tready``, and one global-route edge a track
over the adjusted capacity. Each full run took 20 to 30 minutes at eight
threads; runs 36 and 38 repeated only the ECO and the final stage on the
route of the run before. Slack is at SS in ps unless marked. "Model hold"
is the worst hold at FF of the model constraints, which drive the inputs
ideally: "ECO" is the ECO's own session with both corners loaded, and
"alone" a session of the fast corner alone that reads the extracted
parasitics before the SDC, as the views' sessions do since run 34.

=====  ==========================================  ==========  =========  ==============  ========
Run    What changed                                Overflow    Setup      Model hold      Source
                                                   (edges)
=====  ==========================================  ==========  =========  ==============  ========
31     placer routing target 85%                   1 or more   -23 at     not run         flow
                                                               the tree
32     one free site beside each vertex queue      20          -11.4 at   not run         flow
       register                                                global
                                                               route
33     ready one select deep (commit 4846624), no  2 (4        -3.3       +0.4 alone      sign-off
       delayed register clock                      passes)                                (slack)
34     constraints read again after the            2 (4        +11.8      -0.4 alone      sign-off
       extraction, ECO hold repair keeps 3 ps of   passes)                (func), +0.8    (slack),
       setup                                                              (shift)         views
35     neighbouring constant macro pins share a    1 (4        +10.0      +0.3 ECO        flow
       tie cell (undone by the repair at once)     passes)     (ECO)
36     ECO only: flavours of the ready's input     as 35       +10.0      +3.3 ECO        flow
       buffer and the port gate balanced           (same       (ECO)
                                                   route)
37     shared tie nets kept from the repairs       0           +6.1       -0.4 ECO,       flow
                                                               (ECO)      -0.24 alone
38     ECO only: slower flavours of the cells      0 (same     +3.3       -3.4 ECO        flow
       before short port registers                 route)      (ECO)
39     keep and last registers on the port         2, 2, 1,    +4.4       +1.6 alone      sign-off,
       registers' gate                             1                      (func), +2.1    views
                                                                          (shift)
=====  ==========================================  ==========  =========  ==============  ========

Runs 31 and 32
==============

Both aimed at the edge in front of the triangle buffers, where the triangle
setup's vertex queue stands. A routing target of 85% left it and cost 23 ps
at the clock tree; padding the queue registers raised the overflow from 6
to 20 edge counts and the setup miss at global route from +0.6 to -11.4 ps.
Both were taken back (commit 2a18cb6).

Run 33
======

The ready's paths to the port registers had passed four or five cells
after the input buffer, because synthesis folded the ready into the
reset, the load enable and the skid choice (148 ps at SS in run 30). With
two kept next states for each register the ready passes its buffer tree
and one AO cell. The clock delay of run 30 was dropped. Sign-off's timing
(``--only slack``) read -3.3 ps on ``m_axis_tready`` into
``m_axis_tlast``, the flow's final report -20.2 ps, and the ECO +0.4 ps.

The three differed in the register that the SDC's port budgets count from.
The SDC picks the register at the mean clock arrival when it is read; the
final report and the ECO read it before the extracted parasitics, and
sign-off after them. The ECO's hold repair therefore spent the ready's
setup. A session of the fast corner alone with the parasitics read first
gave +0.4 ps of model hold.

Run 34
======

The routed sessions read the constraints again once the extraction is in,
and the ECO's hold repair keeps its 3 ps setup margin. The final report
read +11.2 ps of setup and sign-off +11.8 ps (hold +10.4 ps, 36 of 36
items). The ready's worst setup at SS was +23.5 ps and the point outputs'
+28.8 ps. The hold repair left the model hold at +0.75 ps in its own
session and -0.4 ps in the views' func session (shift +0.8 ps), because a
hold cell there costs about twice its FF delay at SS. The views' boundary
check failed on this layout: the record and scan input arcs outside 5 ps
were other bits than the ones listed for run 30. The global route left two
edges over the adjusted capacity, at the west face of bitmap bank 0 and in
front of the south triangle buffer, where an 8 um square held 71 tie cells
and 92 hold cells.

Runs 35 to 38
=============

Run 35 let neighbouring constant pins of each macro share a tie cell (68
cells for 532 pins), but the setup repair in the same step gave every pin
its own tie cell again; its one overflowing edge stood over the ray array.
Run 37 kept the shared tie nets from the repairs, and its global route had no edge over the adjusted
capacity in any of its four passes.

Run 36 timed the nine flavour pairs of the ready's input buffer and the
port gate on run 35's route: the ready's setup ran from -8.8 to +23.7 ps
and its model hold from +0.3 to +5.9 ps. On run 37's route the worst short
registers were the keep registers on the free clock, 35 ps later at FF
than the register at the mean, so the gate's flavour did not reach them,
and the rule of that time, which traded twice the hold against the setup,
took an RVT input buffer that left 0.9 ps of setup for 2.2 ps of hold. The
repair mended the setup, and the model hold ended at -0.4 ps (ECO) and
-0.24 ps alone, on ``m_axis_tkeep[8]``. Run 38 also slowed the cell before
each short register; 57 cells took a slower flavour, the setup fell to
+3.3 ps and the hold repair found no room, so the model hold ended at
-3.4 ps. That step was removed, and the pair is now chosen with setup held
to its margin first.

Run 39
======

The keep and last registers take their clock from the data registers'
gate, which also opens in reset, so that all 217 registers behind the port
hang on one branch of the tree and the gate's flavour moves them together.
Before the ECO the model hold read -0.6 ps (run 37: -6.7 ps); the ECO kept
an LVT port gate (ready setup +3.8 ps, model hold -0.6 ps in its session)
and its hold repair reached +2.1 ps. The views' sessions read +1.6 ps
(func) and +2.1 ps (shift), and sign-off +4.4 ps of setup at SS and
+11.0 ps of hold at FF (record "Run 39: sign-off of the 1.6 GHz layout"). ``make correlate``
found the flow within 1.5 ps of sign-off over 160 paths, never better by
more than 0.4 ps in setup or 0.1 ps in hold. The global route left two
edges over the adjusted capacity at the west pin face of bitmap bank 1 in
its first two routes and one in the last two, so the overflow is still
open; every such edge had free tracks.

Run 40
======

Run 39's overflowing edges stand over bitmap bank 1, just east of its west
pin face. The bank blocks M1 to M3 and M4 beyond its pins, and M5 and M7
run vertically, so M6 is the only layer that crosses it horizontally. The
power grid's V5 to V7 stacks had six rows of cuts, and their M6 pads stand
under every M8 strap at each M5 strap of the bank's grid, 1.08 um apart.
In the gcell row under the ``VDD`` strap at y = 72.9 um they left one M6
track of the usual seven (capacity 1, usage 2).

Run 40 gave the stacks of every grid three rows of cuts. A global route of
run 39's clock-tree database in a scratch session (one corner, same
settings) read the tightest area at bank 1 as 101% of what the detailed
router can fill, against 104% with six rows. The whole run then routed
with two edges over in each of its four routes: one at bank 1's west face
in a row without pads (capacity 7, usage 8), and one on a single layer of
a core gcell at (205.2, 106.0) um. The run was stopped in the ECO and the
change taken back, because it gained nothing and spends via area.

The count of crossing nets shows the limit. On run 40's route, 250 nets
with pins on both sides of the inner bitmap column had rows within bank
1's span, 51 of them to bank 1's own pins, against about 200 M6 tracks
over the bank at the reserve of 0.20. The column stands inside the lanes'
area: 264, 262 and 202 of the 452 registers of lanes 0, 2 and 3 were
placed between the two columns, as were 497 of the hit merge's registers
and 306 of the point scan's, so the ray queue's words and the bank's own
write and read data all cross it. Mirroring the inner column to face the
channel between the columns, or more room between its banks, would change
the floorplan, which this release keeps.

=====================================  =========  ================  =========================
Run                                    Cut rows   Tightest area     Edges over, four routes
=====================================  =========  ================  =========================
39                                     6          105% (bank 1)     2, 2, 1, 1
scratch route of run 39's tree         6          104% (bank 1)     0 at the end
scratch route, bitmap grid only        3          103% (bank 1)     1 at the end, core
scratch route, every grid              3          101% (bank 1)     0 at the end
40                                     3          101% (bank 1)     2, 2, 2, 2
=====================================  =========  ================  =========================

The scratch routes ran in a session of their own with the slow corner's
Liberty, and their first routes differed from the flow's by 11 of about
30,200 overflowing tracks, so they rank the grids but do not predict the
flow's last edge.
