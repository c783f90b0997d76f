=====================================
Run 04: placement at six lanes
=====================================

Two changes came before this run. Synthesis was counting the clock tree's
insertion delay against the point port's output budget, which made those
outputs unreachable and relaxed every path of ``clk`` again; since the port
budgets count from the mean clock arrival, synthesis now counts no tree at
the ports. The floorplan checker stopped tracing scan chains at the clock
inverters that repair puts on the reset net, and now follows them.

The RTL at ``LANES`` = 6 synthesized to 82,794 cells and was placed twice.

.. list-table::
   :header-rows: 1

   * - Die (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Checker
   * - 290 x 145
     - 69.8%
     - -51.0
     - -3,108
     - -29.2
     - utilization over 62%
   * - 310 x 155
     - 61.2%
     - -31.7
     - -52.1
     - -29.2
     - all checks pass

Worst paths at 310 x 155 um (slow corner, ideal clocks, hold not yet
repaired)::

   -31.7  s_axis_tvalid -> u_record_buffer.ready_q
   -10.5  u_block_assembly.triple_pipe[7][8][1] -> remainder_pipe[8][8][7]
    -8.4  u_block_assembly.triple_pipe[7][8][1] -> remainder_pipe[8][8][8]
    -0.9  u_block_assembly.remainder_pipe[7][7][1] -> remainder_pipe[8][7][8]

At 290 x 145 um the radix-4 division steps of ``block_assembly`` and one
product of ``triangle_setup`` missed by 45 to 51 ps; the larger die spreads
the middle band and brings them within 11 ps. The worst path is now the
record port's valid into the buffer's ready register, 280 ps into the
cycle.

The placed design meets the target of a slow-corner WNS no worse than
-35 ps. ``doc/images/placed.png`` is this run's placement picture, drawn by
``flow/save_images.tcl`` and scaled to 800 pixels wide with ImageMagick's
``convert``. The congestion map shows one hot column along the east pin
edge of the triangle buffers, where 512 data pins meet the lanes; nothing
else is above 80%.
