===========================================
Run 09: whole sign-off of the run 08 layout
===========================================

``signoff run signoff/trisoup_recon.toml --record`` ran whole on the layout
of run 08, with the chip's bumps as IR sources. It took 29 minutes on eight
threads: 23 checks passed, ``slack`` is open, and ``rtl``, ``ir``, ``drc``
and ``electrical`` failed. ``runs/signoff.csv`` holds its 18 figures.

=====================  ===========================================================
Check                  Result
=====================  ===========================================================
structure, crossings   pass (after run 07's fixes)
equiv, gatesim         pass; gatesim 24 items from random and all-ones starts
bench, coverage        pass; mutants 2 of 2
slack                  setup met at every corner in func (+27.9 ps); hold in
                       shift misses by 54.5 ps at SS, 37.4 ps at FF
electrical             ``scan_in[11]`` has no input buffer
rtl                    3 of 21,356 registers of ``block_assembly`` differ
                       (``angle_9[49]``, ``axis_2[1:0]``)
ir                     21.7% on VDD, 34.3% on VSS, at 299.7 mW
drc                    485 of M6.W.2, 29 of V7.M7.EN.1
=====================  ===========================================================

::

   fail hold/shift/SS: -0.054509 ns, scan_in[11] to u_apb_regs.prdata[4]/SI
   fail drop/VDD: 21.735 % (at most 2), 152 mV at u_voxel_bitmap.g_bank[5]
   fail drop/VSS: 34.342 % (at most 2), 240 mV at u_block_assembly.stamp_pipe[3][15]

The three ``block_assembly`` registers are re-encoded by synthesis, and the
project's own equivalence check proves the routed netlist equal to the RTL,
so they are listed under ``[[retimed]]`` as the sign-off notes advise; that
listing has not been through a whole run yet. Bump sources raised the drop
from run 07's figures, which fed the rails over every top strap. The power
density is about 6 W/mm2, and the grid's M8 and M9 straps (1.6 um at
19.2 um) need to be widened and the bump pitch tightened; that is the next
work on the power grid. The remaining items stand in ``signoff/pending``.
