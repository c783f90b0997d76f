=====================================================
Run 15: sign-off of the handshake fix and new tests
=====================================================

``make signoff SIGNOFF_ARGS=--record`` ran on the content of release 1.1
with its layout built from an empty build folder, and renewed
``runs/signoff.csv``. It took 25 minutes on eight threads after the layout
and ended with SIGNOFF PASS (28 checks passed).

Cause and fix
=============

A testbench phase of run ``reset_apb`` stops ``clk`` 0 to 90 cycles after a
send was taken, resets the APB side at its minimum length and writes APPLY
in the first cycle after the reset. On the RTL of release 1.0 it failed:
``CTRL.APPLY`` read 0 with ``clk`` stopped in 6 of 16 trials, the send was
never taken, the next blocks came out at the old origin, and ``STATUS``,
``LATENCY`` and ``BLOCKS`` loaded the snapshot held from before the reset::

   ERROR at 29003.217 ns: clk stopped 12 cycles after a send: CTRL reads 00000000 after APPLY in the first cycle after apb_presetn
   ERROR at 29033.217 ns: read of 00c returned 00000003, expected 00000000 (mask ffffffff)

The APB side's acknowledge synchronizers read low while reset, whatever the
clk side holds. Commit af48bb9 holds off both requests for three cycles
after the reset. The layout of the fixed RTL came out at 62.1% utilization,
over the floorplan check's 62%, because the shift-mode hold repair inserted
2,514 buffers (1,715 in release 1.0). Commit 8a5a249 lets that repair use
the kit's HB delay cells (2,513 HB1xp67), which brought it to 61.9%.

=============================  ========================  ========================
Figure                         Run 13 (release 1.0)      Run 15
=============================  ========================  ========================
cells after synthesis          83,971                    84,237
utilization                    61.9%                     61.9%
setup, func SS                 +20.7 ps                  +8.7 ps
hold, FF (func, shift)         +12.8 ps, +12.6 ps        +12.9 ps, +12.9 ps
power, TT workload             299.9 mW                  300.3 mW
IR drop VDD, VSS               1.41%, 1.44%              1.41%, 1.44%
post-route ECO                 113 buffers, 228 nets     190 buffers, 384 nets
DRC, router markers            0, 0                      0, 0
mutants, all                   27 of 30                  30 of 30 (2 equivalent)
mutants, control               19 of 20                  19 of 20
survivors                      7, 12, 26, 107            107
=============================  ========================  ========================

New tests
=========

Mutant 7 is caught by ``deferred_e4`` (run ``random``), mutant 26 by
``offset_e4`` (run ``degenerate``), and mutant 12 was proved equivalent
once the hold-off was in. Mutant 107 survives and the specification,
section Verification, gives the reason. The testbench checks ``LATENCY``
against figures derived at the ports (37, 54, 37 and 49, 37 and 37, and no
change after a block without triangles), its wrap after 70,000 cycles of a
stalled point port (4470 read, window 4470 to 5171), and fails on any APB
wait state. New figure: ``record_to_triangles_stream_cycles`` 6278.

Not run
=======

The layout was not rebuilt to judge the functional hold repair with the HB
cells beyond global route, where it left one overflowing gcell edge. The
hold of 12.9 ps at FF is now the least margin, on the gather hub's request
into bank 9. The timing models' own sessions, written without driving cells,
read hold of -9.3 ps at FF in shift on ``scan_in[14]``, whose first flop is
clocked 22 ps after the mean; with the specification's drivers the
boundary check reads 14.6 ps there.
