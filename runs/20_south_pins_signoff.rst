=====================================
Run 20: south pins off the bank row
=====================================

Run 19 left global route one track over capacity on 18 gcell edges, and the
congestion reports named the cause. Every overflowing edge but two lay in the
gcell row under the core's south edge, at x = 152.19 to 153.90 um, with the
APB port nets, ``rst_n`` and a few scan nets as its sources::

   violation type: Horizontal congestion
   srcs: net:apb_paddr[11] net:apb_paddr[1] ... net:apb_psel net:rst_n
   comment: capacity:23 usage:24 congestion:1
   bbox = (152.7600, 0.5700) - (153.3300, 1.1400) on Layer -

The pin placer had packed the 84 control pins at every second M5 track, from
x = 144.67 to 152.64 um, under bank 23 (x = 145.7 to 154.0 um), which stands
flush with the core's south edge. Their port buffers stood east of the bank,
at x = 156 to 165 um, so every net ran along the die edge under the bank to
the first free gcell. The test pins lay under the south triangle buffer in
the same way. Release 1.1 had the same pins and no overflow, so the margin
had been one track, and the gated RTL moved the port buffers enough to lose
it.

``flow/pins.tcl`` now places the control and test groups itself, in bit
order at every eighth M5 track (0.384 um), from x = 210 and 243 um, east of
the south triangle buffer and in front of the APB registers. The floorplan
check gained an item under key ``pins`` that fails on a pin within a macro's
span less than 10 um from the edge. On run 19's DEF it failed 107 pins, as
it must.

Results
=======

The layout of commit 0ff578c ran from the floorplan with eight threads in
about 12 minutes. Every global route of the stage ended without overflow,
and the router and the ECO ended with no marker. ``make own-checks``, then
``signoff run --record`` with eight threads (the two steps of
``make signoff``), ended with SIGNOFF PASS, 28 checks, after 52 minutes. The
run renewed ``runs/signoff.csv``. ``make views`` built the hand-off views and
passed its boundary check, and ``make port-report`` measured the pins and
ports for the document Integrating trisoup_recon.

=============================  ====================  ===========  ===========
Figure                         Run 15 (release 1.1)  Run 19       Run 20
=============================  ====================  ===========  ===========
power, TT workload             300.33 mW             103.15 mW    101.44 mW
macros, as sign-off counts     245.48 mW             59.77 mW     59.77 mW
clock tree and gates           15.38 mW              12.59 mW     11.16 mW
flops                          33.59 mW              25.15 mW     25.16 mW
other cells                    5.88 mW               5.64 mW      5.35 mW
static IR drop, worst rail     1.44% (10.1 mV)       0.41%        0.32% (2.25 mV)
setup, SS                      +8.7 ps               +3.2 ps      +10.3 ps
hold, FF                       +12.9 ps              +11.5 ps     +5.6 ps
global route overflow          0                     18 edges     0
utilization (own check)        61.9%                 61.4%        60.9%
hold buffers in the ECO        190                   not kept     180
HB delay cells                 2,513                 not kept     3,003
=============================  ====================  ===========  ===========

The worst setup path runs from ``s_axis_tdata[6]`` to
``u_record_buffer.accepted_by[0]`` (func, SS), and the worst hold from
``s_axis_tdata[203]`` into the write data of record-buffer part 3 (shift,
FF). The power breakdown comes from ``make power-table`` on this run (the
clock row adds the tree's 10.95 mW and the 382 gates' 0.21 mW; leakage,
5.01 mW, is spread over the rows). The gather bound holds, with bank 20 the
farthest at 36.07 um. The mutant check caught 30 of 30 over the whole RTL
(two more proved equivalent) and 19 of 20 in control logic, with mutant 106,
the spill hold-off at six lanes, the one survivor as before.

In the shift model's own session at FF every ``scan_in`` input meets hold
(the least is ``scan_in[14]`` at +4.0 ps, against -9.3 ps in release 1.1).
That session drives the inputs ideally, and there the record data into part
3 reads -6.7 ps (-5.6 ps in the func model), where sign-off, with the SDC's
drivers, reads +5.6 ps.

Not run, and checks beside the sign-off
========================================

No layout was tried with the test pins beside ``clk``. The equivalence
check of the routed netlist (``make equiv``) passed in 50 s, and
``make equiv-rehung`` failed it on bank 0's rehung clock pin, as it must.
