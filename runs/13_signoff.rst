=============================================
Run 13: whole sign-off on the opened east end
=============================================

``make signoff SIGNOFF_ARGS=--record`` ran at commit a869af7 from an empty
build folder: synthesis, the layout to GDS with the post-route ECO, the own
checks and the whole ``signoff run`` in both modes, with the specification's
fixed outline among the goals. The sign-off run took 28 minutes on eight
threads and ended with SIGNOFF PASS. ``runs/signoff.csv`` holds its
figures, and ``doc/bank_table.rst`` and the README's picture come from it.

::

   PASS  slack        36 of 36 items passed, 334 s
   PASS  coverage     3 of 3 items passed, 564 s
   PASS  power        4 of 4 items passed, 920 s
   PASS  ir           2 of 2 items passed, 1165 s
   PASS  routing      6 of 6 items passed, 1231 s
   PASS  drc          3 of 3 items passed, 1551 s
   PASS  mutants      2 of 2 items passed, 1662 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS trisoup_recon: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed before it::

   check_floorplan: ok utilization 61.9% (cells 15704 um2, macros 13293 um2, core 46873 um2)
   check_floorplan: ok point port in one group of 219 pins, no macro in front of its 437 output registers
   scan_shift: PASS 16 chains of 1330 to 1331 flops
   reset_sim: PASS
   bank_table: PASS gather bound, all 24 banks meet one cycle at SS and FF, farthest bank 15 at 37.61 um,
     request setup 370.0/516.1 ps, hold 101.6/20.3 ps, return setup 331.5/390.2 ps, hold 208.9/195.8 ps (SS/FF)

The route stage ended every global route without overflow, and the ECO
added 113 hold buffers and routed 228 nets again without a marker::

   mode   corner when    setup_wns  setup_tns   hold_wns   hold_tns
   func   fast  before     185.17       0.00      11.75       0.00
   func   fast  after      185.16       0.00      15.06       0.00
   shift  fast  before     640.17       0.00      11.75       0.00
   shift  fast  after      640.17       0.00      15.06       0.00

Before and after
================

Sign-off's figures unless marked; slack in ps.

=============================  ====================  ====================
Figure                         Run 11                Run 13
=============================  ====================  ====================
setup, func                    +12.2 SS, +162.8 FF   +20.7 SS, +188.8 FF
TNS, func and shift            0                     0
hold, func                     +30.4 SS, +10.6 FF    +30.2 SS, +12.8 FF
setup, shift                   +558.0 SS             +566.2 SS
hold, shift                    +30.4 SS, +11.4 FF    +30.2 SS, +12.6 FF
flow's own slack (extracted)   +7.6 setup SS,        +16.6 setup SS,
                               +9.7 hold FF          +15.0 hold FF
global-route overflow          2 tracks (M6)         0 in all four routes
router markers, DRC            0, 0                  0, 0
static IR drop                 1.91% VDD, 1.59% VSS  1.41% VDD, 1.44% VSS
power (TT)                     299.5 mW              299.9 mW
utilization                    61.7%                 61.9%
signal wire                    684,254 um            698,146 um
point port                     two groups            one group
front-end interval (bench)     5.87 (empty blocks)   12 (12 new vertices),
                                                     5.87 empty blocks
=============================  ====================  ====================

The worst drop moved from the outer bitmap column at the east edge (run 11,
x = 305 um, between bump columns) to the record buffer's south register
file (``VDD``, 9.85 mV) and the inner bitmap column (``VSS``, 10.1 mV). The
bitmap banks, which draw the most current for their area, now stand nearer
the bumps of the last lattice columns.

The slack figures are sign-off's, with extracted parasitics and 5% OCV.
Paths through the macros are estimates, because the macros have a typical
view only, derated by 10%. Power is 54.4 mW of logic (33.3 mW sequential,
5.9 mW combinational, 15.2 mW clock) and 245.5 mW of macros as sign-off
counts them, the kit Liberty's internal power plus the limits' figure at one
read per cycle. The specification's estimate for the 38 macros is 50.8 mW.
The drop was analysed at the larger total.

Not run or not judged
=====================

``antenna`` (the kit has no antenna rules), ``frozen``, ``rebuilt``,
``levels`` and ``faults`` had nothing to judge. The hand-off views and their
boundary check were built on a second build of the same commit, whose
final DEF and database are identical to this run's.
