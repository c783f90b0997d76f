=========================================
Run 05: first pass to GDS at six lanes
=========================================

The RTL of run 04 went through clock tree, routing, filler cells, extraction
and the GDS merge in 3 minutes 13 seconds on eight threads, after the bank
pairs were made to abut (the snapped 10 nm gaps between pairs had given 46
router markers in an earlier pass).

.. list-table::
   :header-rows: 1

   * - Stage
     - Corner
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - placement
     - slow
     - -100.8
     - -14,918
     - -41.4 (not repaired)
   * - clock tree and repair
     - slow
     - -63.2
     - -21,447
     - 10.9
   * - clock tree and repair
     - fast
     - 130.0
     - 0
     - 5.1
   * - routed, extracted
     - slow
     - -53.8
     - -7,783
     - 11.6
   * - routed, extracted
     - fast
     - 144.5
     - 0
     - -2.6

The router left no marker, and global routing had no overflow. The same
netlist placed at -31.7 ps in run 04 and at -100.8 ps here, with only the
bank pairs moved by 10 nm each. The paths that swing are the radix-4
division steps of ``block_assembly`` and one product of ``triangle_setup``,
which have no margin. After the tree the worst path is a division step:
six levels of compare logic choosing the quotient digit, then a ripple of
seven full adders forming the remainder, in series, with 42 ps of skew
against it::

   -56.8  u_block_assembly.triple_5[3][0] -> remainder_pipe[6][3][7]

Synthesis was also tried aiming at 92% of the period. It then reported the
clock out of reach and relaxed every path, and placement came to -135.9 ps,
so that setting was dropped. The next runs repaired timing at global route
(run 06).

Not checked in this run: the sign-off command's timing, power, IR drop, DRC
and LVS; the fast-corner hold miss of 2.6 ps is left to the last repair.
