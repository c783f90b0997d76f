=======================
Run 24: release 1.2.1
=======================

``make release`` ran on commit 2b4bf05 in a fresh clone with an empty build
folder, with eight threads. It took 88 minutes: the layout to GDS with the
post-route ECO, the equivalence proof of the routed netlist and
its rehung-pin check, the own checks, the hand-off views with their
boundary check, and ``signoff run --release`` in both modes::

   PASS  equiv        6 of 6 items passed, 435 s
   PASS  slack        36 of 36 items passed, 864 s
   PASS  clocks       13 of 13 items passed, 2864 s
   PASS  drc          3 of 3 items passed, 3258 s
   PASS  mutants      2 of 2 items passed, 3369 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS trisoup_recon: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   release: done

The final DEF is byte for byte that of run 23, and every figure that the
sign-off records matched ``runs/signoff.csv`` from run 23 (power 103.72 mW,
setup +6.7 ps, hold +11.9 ps, 78,210 cells). Every global route of the
stage ended without overflow, the ECO ended its three rounds with every
scene at its margins, and ``signoff/pending`` is empty. The equivalence
proof passed (``equiv: PASS``), and the check failed on the copy with a
rehung macro clock pin, as it must. The own checks passed (floorplan and
pins, scan shift through all 16 chains of the routed netlist, four-state
reset, gather bound), and the boundary check found every port group of the
timing models within 5 ps of the flat block, with the reset inputs' setup
as its four listed misses, and failed both bad models, as it must.

The setup slack profile of this run's functional timing at SS equals that
of run 23 (Run 23: setup slack profile by unit).

The run took 88 minutes because the CI dry run and ``make correlate`` ran
beside it. The CI dry run of the same commit, from a clean clone with an
empty HOME, passed in 42 minutes.

Lock
====

The sign-off's lock check found no locked folder beside the fresh clone and
was not applicable in this run. After the run, with the locked folder beside
the same clone, ``signoff lock`` passed (0 of 45 locked files missing or
changed, 0 pending rows off the locked list), as it did in the CI dry run of
the same commit, whose functional checks ran against the locked testbench
and cases.

Not run
=======

``make correlate``, ``make clock-table`` and ``make port-report`` were run on
run 23's identical layout and not repeated here.
