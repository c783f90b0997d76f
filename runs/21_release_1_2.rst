=====================
Run 21: release 1.2
=====================

``make release`` ran on commit 5110ad9 in a fresh clone with an empty build
folder, with eight threads. It took 70 minutes: the layout to GDS with the
post-route ECO, the own checks, the hand-off views with their boundary
check, and ``signoff run --release`` in both modes::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS trisoup_recon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release: done

The final DEF is byte for byte that of run 20, and every figure that the
sign-off records matched ``runs/signoff.csv`` from run 20 (power 101.44 mW,
setup +10.3 ps, hold +5.6 ps, 77,873 cells). Every global route of the
stage ended without overflow, and ``signoff/pending`` is empty. The own
checks passed (floorplan and pins, scan shift through all 16 chains of the
routed netlist, four-state reset, gather bound), and the boundary check
found every port group of the timing models within 5 ps of the flat block,
with the reset inputs' setup as its four listed misses, and failed both bad
models, as it must.

Against release 1.1 (run 16), power on run ``workload`` at TT fell from
300.33 to 101.44 mW, under the goal of 120 mW. Run 20 gives the figures by
group.

Not run
=======

The equivalence check of the routed netlist (``make equiv``) is not part of
``make release``. It passed on the identical layout of run 20, as did
``make equiv-rehung``.
