=====================================
Run 07: first whole sign-off run
=====================================

``signoff run signoff/trisoup_recon.toml`` ran whole, in both modes and at
every corner, on the layout of run 06c (commit 2238e2b). It took 27 minutes
on eight threads. 21 checks passed, among them bench, coverage, mutants,
gatesim (24 items), placement, routing, grid, lvs, macros, power, clocks,
electrical, sdc, constrained, exceptions, corners and goals. Setup was met
at every corner in ``func`` (``setup_slack_ns`` = 0.0158) and power read
300.3 mW.

Failures and what followed:

::

   structure  32 unread inputs not listed under [[allow]]
   crossings  u_apb_reset_sync.stage_second (apb_pclk) to scan_out[10] (clk)
   crossings  other/rst_n matches no crossing
   equiv, rtl 16 of 269 outputs and every register differ (scan not declared)
   slack      hold/shift/SS -26.4 ps, scan_in[10] to u_apb_regs.prdata[19]/SI
   ir         drop/VDD 6.19 %, drop/VSS 21.32 % (at most 2)
   drc        468 of M6.W.2 (M6 wider than 640 nm) at x 201 to 206 um,
              33 of V7.M7.EN.1 near the west edge
   record     runs/signoff.csv missing

* The unread inputs are ``apb_pwdata[31:16]`` and ``s_axis_tdata[255:240]``
  (the record buffer stores the acceptance time over those reserved bits);
  they are now listed with that reason.
* A scan chain ended on the control reset synchronizer's second stage, which
  made the clk-timed ``scan_out[10]`` a crossing in ``func``. Chains now end
  on neither synchronizer stage nor any flop of the control domain, and the
  floorplan checker fails on such an end, as it did on this layout.
* The shift-mode crossing entry for the reset pins matched nothing and was
  removed; the scan ports and the held scan enable are declared under
  ``[[inserted]]``.
* The shift-mode hold misses are listed in ``signoff/pending``: the flow
  repairs hold only with the functional clocks, and in shift the control
  domain is clocked through the clock mux.
* IR drop had been fed over every top strap's pins. The specification now
  states the chip's bumps, which run 09 uses; at 300 mW in 0.048 mm2 the
  power density is about 6 W/mm2, so the drop is expected to stay over 2%.
* The M6 width markers lie in one row at y = 82.68 um, 2.16 um apart (the
  pitch of the M5 straps), from x = 201 to 206 um, where the core grid's
  straps meet the macro grid of the triangle buffers' east edge; the V7
  enclosure markers lie near the west edge of the core. Their cause is not
  found yet, and they are listed in ``signoff/pending`` with their counts.
