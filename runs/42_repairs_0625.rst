=======================================
Runs 42 and 43: repairs of release 1.3
=======================================

Three faults of the release 1.3 RTL were found by directed cases (design
review, rows R1 to R3). Two were mended in the RTL and laid out at 625 ps in
the fixed outline. The third, an APB reset with ``clk`` stopped, became a
stated limit. The same runs tightened three checks: the timing models' hold
gate, the registers that sign-off's rtl check may leave unpaired, and the
shift SDC's bound on the reset pins.

Faults and mends
================

``rst_n`` while a send was pending took the old send. The clk side took any
request that it saw high after its 63-cycle wait, so the request that the
APB side still held for a send left pending at the reset was taken instead
of the reload, with the hold loaded before the reset. Commit 8107849 notes
whether the clk side has seen the request low since its reset, counting
only real synchronizer samples, and acknowledges without taking a request
not seen low. The APB side then starts the reload from its registers. The
control unit testbench (``make unit-tests``) has eight trials of the
fault's sequence with resets of 4 to 23 cycles. They failed on the previous
RTL (16 errors, one take 66 cycles after reset carrying the old settings)
and pass now, one take about 160 cycles after reset carrying the registers.

The hit merge held the ray array on dense blocks. All eight banks worked on
the oldest tile, so a tile whose hits in one bank fell into two words held
every bank for a second cycle, and a stall lasted until the lanes had
drained, however small the shortfall. Commit dd1de61 keeps the next tile
beside the head, lets a bank with nothing pending in the head write the
next tile's lanes, and stalls the array only while the queued tiles and
those that the lanes may still deliver fill the queue. The rate testbench
(``make rate-sim``, 16 copies of one record at edge 8, ``m_axis_tlast``
spacing over the last ten) gave:

=======================================  ===========  ===========
Block                                    6 lanes      16 lanes
=======================================  ===========  ===========
shape A, six triangles, before / after   202 / 192    72 / 72
shape B, six triangles, before / after   192 / 192    83 / 72
four triangles, before / after           135 / 128    53 / 48
edge 16, six triangles, after (bound)    796 (768)    345 (288)
=======================================  ===========  ===========

The edge-16 case (``make rate-sim-e16``) still misses, because a tile can
hit up to eight words of one bitmap bank. Three attempts were made: an
exact stall alone (193 and 74 cycles on shapes A and B), an exact stall with
three more queue entries (edge 8 met, about 100 um2), and the next tile,
which was kept. ``signoff/pending`` lists the miss as ``ray_rate_e16``.

An APB reset with ``clk`` stopped after the clk side has seen a send
request drops the request unseen, and the clk side can take the dropped
send, or a hold register that a new send is loading, at its first edge
after ``clk`` restarts. A two-state simulation cannot show the capture, and
no RTL change can make the clk side see a reset while its clock is stopped
without an asynchronous path into its synchronizers. The specification's
Crossings section and the integration notes now require ``clk`` to run
while ``apb_presetn`` is asserted.

Run 42
======

Run 42 laid out the RTL, constraints and flow of commit 061a0c0, with the
reload mend and the previous hit merge, in a worktree with the pinned eight
threads. The global route left
one edge over the adjusted capacity in each of its four routes. The ECO
read +10.5 ps of setup at SS and +10.4 ps of hold at FF, but the model
scenes ended at -3.0 ps and the views' fast model sessions at -2.9 ps
(func), short of even the 0 ps that the views' gate then required.

Sign-off's rtl check, run on this layout without the ``[[retimed]]`` entry,
failed on one of 21,882 registers, ``u_block_assembly.angle_9[49]``, and
found no partner for four registers on each side, the quadrant stages'
flattened bit 15 in the RTL and ``[4][1]`` in the netlist. With those five
listed it passed, 7 of 7 items. The entry had listed every register of the
block assembly. The floorplan check measured 61.3%, and the scan shift,
the reset simulation and the gather bound passed.

Run 43
======

Run 43 laid out the RTL, constraints and flow of commit dd1de61, with both
mends, in a fresh worktree with eight threads. Its sign-off used the ``signoff/pending``, ``flow/views.mk``
and ``[[retimed]]`` entry of the landing commit, which the layout stages do
not read.

=================================  =========================================
Figure                             Run 43
=================================  =========================================
Setup, func, SS / TT / FF          +8.1 ps / +78.4 ps / +115.1 ps
Hold, func and shift, SS / FF      +26.6 ps / +10.4 ps
Models' hold, FF, ideal drive      +6.0 ps func, +5.5 ps shift (views)
Power, TT, run workload            111.33 mW at 1.6 GHz (macros 62.59,
                                   clock 13.48, leakage 5.06)
1.41 GHz part                      104.89 mW at 709 ps, +92.1 ps setup at SS
Static IR drop                     0.56% VDD (3.91 mV), 0.43% VSS (2.98 mV)
Cells                              81,612 logic cells, 15,655 um2 of cells
                                   and taps (61.8% of the core with macros)
Clock skew / port skew             51.9 ps / 24.6 ps
Exceptions                         15, the largest bound 2.625 ns
Coverage                           99.9% lines, 99.7% branches
Mutants                            100% (control 95%, survivor 109)
DRC and router markers             0 and 0
Global route overflow              12, 12, 4 and 4 edges in the four routes
=================================  =========================================

The ECO on the sign-off extraction:

==========  ======  ======  ==========  ==========  ==========  ==========
Scene       Corner  When    Setup WNS   Hold WNS    Setup TNS   Hold TNS
==========  ======  ======  ==========  ==========  ==========  ==========
func        SS      before  7.12        26.30       0.00        0.00
func        SS      after   9.20        26.50       0.00        0.00
func        FF      before  114.62      10.36       0.00        0.00
func        FF      after   115.75      10.36       0.00        0.00
func_model  FF      before  136.07      6.02        0.00        0.00
func_model  FF      after   137.00      6.95        0.00        0.00
==========  ======  ======  ==========  ==========  ==========  ==========

The ready's input buffer and the port clock gate were kept at
``BUFx6f_ASAP7_75t_SL`` and ``ICGx1_ASAP7_75t_SL``, which read +7.1 ps of
setup and +6.0 ps of model hold. Every pair with more model hold missed
setup (``BUFx6f_ASAP7_75t_R`` with ``ICGx1_ASAP7_75t_SL``: -19.3 ps and
+9.5 ps). The hold repair, which keeps the 3 ps setup margin, added one
cell and resized ten, and the model scenes stayed short of 10 ps. The
views' gate now fails below the ECO's 10 ps, and ``signoff/pending`` lists
the miss as ``model_hold``.

The last four overflowing edges lie below edge banks 2 and 3 at y = 98.6 um
(x = 51.9 and 60.4 um, horizontal, with clock tree nets among them) and at
x = 205.8 um, y = 59.3 to 60.4 um (vertical), no longer over the inner
bitmap column. They were not traced further.

The views' boundary check failed first on the list of run 39's misses.
Here ``scan_in[10]`` starts its chain at a control register, so the models,
which drop the bound with ``-to``, differ on its setup in func, and
``scan_in[5]``'s lumped inner wire moves its hold by 6.5 ps at SS.
``scan_in[7]`` is within the tolerance. With that list the check passed
3,750 arcs. The equivalence check proved the routed netlist equal to the
RTL in 27 s.

The first whole sign-off failed on the rtl check: synthesis of the new RTL
left bit 1 of vertex 0 unpaired instead of vertex 4's, so ``angle_9[9]``
differed. ``signoff run --only rtl`` passed with that set listed (874 of
69,005 compare points on random cycles). In that first run a ``make
check-flow`` started beside ``make signoff`` raced on the stage stamps, and
both ran the clock tree stage again. The stage gave the same database (the
route stamp did not change), but the own checks of that run did not run.
The second whole run, alone, ran the own checks (floorplan, scan shift,
reset simulation and gather bound, all passed) and the whole sign-off:

::

   PASS  rtl          7 of 7 items passed, 1397 s
   PASS  mutants      2 of 2 items passed, 1738 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS trisoup_recon: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Its figures equal the first run's, and ``runs/signoff.csv`` holds them.
It is not a release run: it was not built from a fresh clone, and
``signoff/pending`` lists three targets.

A fresh clone of commit 4fe3304, whose tree differs from the landing
commit in documents only, ran ``.ci/run`` with an empty ``HOME`` in 24
minutes and passed. It built the same layout (the global route's 12, 12, 4
and 4 edges and the ECO's figures above), read the models' hold as +6.0 ps
and +5.5 ps, reported ``ray_rate_e16`` as open and passed the boundary
check on 3,750 arcs.

Not run on this layout
======================

``make release``, ``make correlate`` and ``make clock-table``.
