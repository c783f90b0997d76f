================================================================
Run 06: repair at global route, and the scan enable's timing
================================================================

Three passes of the whole flow from the same RTL (84,066 cells after
synthesis, six lanes, 310 x 155 um), each on eight threads. Two passes of the
same inputs gave the same placement to the last digit, so the flow repeats
exactly at a pinned thread count.

.. list-table::
   :header-rows: 1

   * - Stage, slow corner unless marked (ps)
     - 06a: as in run 05
     - 06b: repair at global route
     - 06c: and scan_en at the shift period
   * - placement WNS / TNS
     - -103.5 / -34,067
     - -103.5 / -34,067
     - +10.7 / 0
   * - after the tree, WNS / TNS
     - -59.2 / -14,443
     - -59.2 / -14,443
     - +0.2 / 0
   * - routed and extracted, WNS / TNS
     - -36.4 / -6,040
     - -19.7 / -3,263
     - +16.3 / 0
   * - routed hold, slow / fast
     - 10.2 / -1.7
     - 20.1 / 6.4
     - 17.9 / 2.9
   * - router markers, global-route overflow
     - 0, 0
     - 0, 0
     - 0, 0

06a is also the CI dry run of commit 11afb34: 15 minutes from a clean clone,
every check passing with the slack rows of ``signoff/pending``.

06b turned on the timing repair on global-route parasitics, which the flow
had left out while the clock was missed by far. Its routed worst paths then
were all of one kind::

   -19.7  scan_en -> u_apb_regs.settings_hold[39]
   -18.9  scan_en -> u_apb_regs.settings_hold[42]
    -0.6  s_axis_tdata[126] -> u_record_buffer.g_part[1].u_regfile.u_macro

The flow leaves ``scan_en`` free, so that the shift paths get hold repair,
but it had timed the enable at 709 ps into all 21,289 scan flops, and into
the control domain across the crossing bound. The enable changes only in
shift mode, at 10 ns with a 2 ns budget, so the flow now bounds its paths at
8 ns (sign-off holds it at 0 in ``func`` and times it in ``shift``). Every
repair step had been spending its effort on these paths: at placement the
division steps of ``block_assembly`` had looked 100 ps short, and in 06c the
same netlist places with 10.7 ps to spare.

06c meets the clock at both corners after routing, with hold met at both.
Not checked here: the sign-off command's own timing, which extracts the
parasitics afresh (run 07).
