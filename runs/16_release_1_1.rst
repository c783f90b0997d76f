===================
Run 16: release 1.1
===================

``make release`` ran on a fresh clone of commit e7da278 with an empty build
folder: the check for a clean checkout, synthesis, the layout to GDS with
the post-route ECO, the own checks, the hand-off views with their check and
the boundary check of the models, and ``signoff run --release``. It ran
without ``--record``, so sign-off's record check compared this run's
figures with run 15's in ``runs/signoff.csv``.

It ended with SIGNOFF PASS under the release bars::

   release: commit e7da278
   own-checks: done
   check_views: PASS
   check_boundary: PASS every group within 5 ps in 4 modes and corners, 4 listed misses
   check_boundary_test: PASS every bad model failed the check
   PASS  slack        36 of 36 items passed, 417 s
   PASS  power        4 of 4 items passed, 1000 s
   PASS  drc          3 of 3 items passed, 1420 s
   PASS  mutants      2 of 2 items passed, 1544 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS trisoup_recon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release: done

The run took 33 minutes on eight threads.

The final DEF and database are identical to run 15's (same bytes), so the
bank table, the picture and the figures of the integration notes, taken
from run 15, describe the released layout. The GDS differs only in its
header's date.

Release 1.1 differs from release 1.0 by the APB side's hold-off after its
reset (commit af48bb9), the HB delay cells in the shift-mode hold repair,
the new testbench phases and cases, the pipeline probe and the documents.
Run 15 gives the before-and-after figures.

Not run
=======

``make model`` (the Murphi model, unchanged since release 1.0) and
``make probe`` are outside the release. The probe's figures in the
specification come from ``make probe`` on the same content.
