===================
Run 14: release 1.0
===================

``make release`` ran on a fresh clone of commit b5b564a with an empty build
folder: the check for a clean checkout, synthesis, the layout to GDS with
the post-route ECO, the own checks, the hand-off views with their check and
the boundary check of the models, and ``signoff run --release``, under which
nothing may stand open. It ran without ``--record``, so sign-off's record
check compared this run's figures with run 13's in ``runs/signoff.csv``.

The run took 36 minutes on eight threads, 27 of them in the sign-off run,
and ended with SIGNOFF PASS under the release bars::

   release: commit b5b564a
   own-checks: done
   check_views: PASS
   check_boundary: PASS every group within 5 ps in 4 modes and corners, 4 listed misses
   check_boundary_test: PASS every bad model failed the check
   PASS  slack        36 of 36 items passed, 381 s
   PASS  power        4 of 4 items passed, 903 s
   PASS  drc          3 of 3 items passed, 1424 s
   PASS  mutants      2 of 2 items passed, 1552 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS trisoup_recon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release: done

The final DEF and database of this run are identical to run 13's (same
checksums), so the bank table, the picture and the figures of the integration
notes, all taken from run 13, describe the released layout.

Figures
=======

=============================  =============================================
Figure                         Value
=============================  =============================================
cells after synthesis          83,971 (21,289 registers)
utilization                    61.9% of the 307.26 x 152.55 um core
setup, func                    +20.7 ps SS, +137.1 ps TT, +188.8 ps FF
hold, func                     +30.2 ps SS, +21.0 ps TT, +12.8 ps FF
setup, shift                   +566.2 ps SS
hold, shift                    +30.2 ps SS, +21.0 ps TT, +12.6 ps FF
clock skew at port registers   13.2 ps SS (limit 35.5 ps)
power (TT, workload)           299.9 mW: 54.4 mW logic, 245.5 mW macros as
                               sign-off counts them (specification's macro
                               estimate 50.8 mW)
static IR drop                 1.41% VDD (9.85 mV), 1.44% VSS (10.1 mV)
global-route overflow          0 in all four routes of the stage
post-route ECO                 113 hold buffers, 228 nets routed again, 0
                               markers
DRC, router markers            0, 0
coverage                       99.9% of lines, 99.7% of branches
mutants caught                 90% of all, 95% in control logic
front-end interval             12 cycles (blocks with 12 new vertices)
view boundary check            every port group within 4.2 ps of the flat
                               block (tolerance 5 ps), resets listed
=============================  =============================================

Not run or not judged
=====================

``antenna`` (the kit has no antenna rules), ``frozen``, ``rebuilt``,
``levels`` and ``faults`` had nothing to judge. The macros have typical
views only, so paths through them, the power and the drop are estimates.
Scan covers shift only, with no capture timing and no ATPG. The views have
not been read by a chip-level flow, and the orientations other than N in the
integration notes are reasoned, not tried.

CI
==

``.ci/run`` ran on a fresh clone of commit e53343b with an empty home
folder and passed in 18 minutes, coverage among its function checks. Its
global route ended without overflow, the ECO routed without a marker, the
own checks, the view check and the boundary check of the models passed, and
the early sign-off passed in both modes.
