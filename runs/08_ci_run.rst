================================================
Run 08: CI from a clean clone at commit 14eec71
================================================

``.ci/run`` ran on a fresh clone with an empty home folder, as CI does, and
passed every step in about 20 minutes: the lock, the design checks, the
testbench (twelve runs) and the mutants (27 of 30 over all modules, 19 of 20
in control logic), the layout from RTL to GDS, the floorplan and scan check,
the routed-design check, the equivalence of the routed netlist (EQUIVALENT in
34 s) and the early sign-off of the placed design in both modes.

==========================  =========================================
Figure                      Value
==========================  =========================================
cells after synthesis       84,066 (21,289 registers)
utilization                 60.0% (cells 14,952 um2, macros 13,293 um2)
SLVT share                  8.0% of cells
scan chains                 16 of 1,330 to 1,331 flops
placed WNS, slow            +12.5 ps (hold not yet repaired)
after the tree, slow        +9.0 ps, hold +17.0 ps (+5.3 ps fast)
routed and extracted        +24.6 ps slow, +148.1 ps fast
routed hold                 +22.4 ps slow, +7.1 ps fast
router markers, overflow    0, 0
signal wire                 718,856 um
==========================  =========================================

``doc/images/placed.png`` is this run's placement picture, drawn by
``flow/save_images.tcl`` and scaled to 800 pixels wide with ImageMagick's
``convert``.
