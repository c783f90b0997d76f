===========================================
Run 30: sign-off of the 1.6 GHz layout
===========================================

``make signoff SIGNOFF_ARGS=--record`` ran the whole sign-off on the layout
of run 30 (the flow of commit 2a18cb6, whose layout inputs equal run 30's)
with the functional clock at 625 ps. It ended with ``SIGNOFF PASS
trisoup_recon: 28 passed``, the goals ``period_ns`` (0.625) and
``power_mw`` (at most 130) among them. It is not a release run: it was not
built from a fresh clone, and ``signoff/pending`` lists two own misses.

============================  ==================================
Figure                        Run 30
============================  ==================================
Setup, func, SS / FF          +3.1 ps / +107.1 ps
Hold, func / shift, FF        +11.6 ps / +10.2 ps
Power, TT, run workload       112.79 mW at 1.6 GHz (macros 62.57,
                              clock 15.32)
Static IR drop                0.37% VDD, 0.43% VSS
Cells                         80,509
Edge-8 ray tests              1,151.52
Coverage                      99.9% lines, 99.7% branches
Mutants                       100%
DRC and router markers        0 and 0
============================  ==================================

The drop's worst points moved to the ray lanes' east side (2.58 mV at a
lane register, 2.98 mV at a clock buffer near 293, 115 um). The cause of
release 1.2.1's 0.59% near ``clkbuf_leaf_485_clk`` was not analysed on
this layout.

Open, and listed in ``signoff/pending``: the global route leaves one M2 and
one M6 edge a track over in front of the triangle buffers (the router ends
clean), and the views' model constraints miss hold at FF by 7.1 ps on
``m_axis_tready`` into the point port registers. The views' every-arc
boundary check passed with 36 listed arcs. ``make signoff-1g41`` (the
1.41 GHz power) and ``make release`` were not run on this layout.
