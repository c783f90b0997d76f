=====================================
Run 18: sign-off of the macro gates
=====================================

``make signoff SIGNOFF_ARGS=--record`` ran on layout 17e of run 17: every
macro clock pin gated to its access cycles and the record buffer's head read
on change, with no new register gates. The sign-off command ended with
SIGNOFF PASS (28 checks passed) after 34 minutes on eight threads, at
112.45 mW on run ``workload``. Two of the project's own checks failed, so
``make signoff`` failed:

   check_floorplan: FAIL [utilization] utilization 62.1% is over 62%
   netlist.v:436010: error: no module, interface, program or primitive is named ICGx4_ASAP7_75t_R

The scan shift run had no model for the gates' ICGx4 size; commit 902e8ac
adds it. The utilization is 0.2 points over release 1.1's 61.9%, mostly in
hold buffers (902 more BUFx2 and 1,267 fewer HB1xp67 cells than run 15).
Run 19, with the register gates, measures 61.4%.

=============================  ========================  ========================
Figure                         Run 15 (release 1.1)      Run 18
=============================  ========================  ========================
power, TT workload             300.33 mW                 112.45 mW
macros, as sign-off counts     245.48 mW                 59.77 mW
clock tree                     15.38 mW                  13.41 mW
sequential                     33.59 mW                  33.24 mW
combinational                  5.88 mW                   6.03 mW
leakage                        5.04 mW                   5.05 mW
workload energy                7,578 nJ                  2,838 nJ
static IR drop, worst rail     1.44% (10.1 mV)           0.55% (3.9 mV)
setup, func SS                 +8.7 ps                   +11.9 ps
hold, FF                       +12.9 ps                  +13.7 ps
utilization (sign-off)         61.90%                    62.13%
=============================  ========================  ========================

The clock pins of the macro groups toggle in this share of cycles
(``make power-table`` on this run; two toggles a cycle is a free clock):

============================  =========  =================  =====================
Group                         Clock pin  Toggles per cycle  Enable duty
============================  =========  =================  =====================
edge banks (24)               clk        0.006              ce 0.0031
triangle buffers (2)          clk        0.068              ce 0.0341
bitmap register files (8)     rclk       0.035              ren 0.0173
bitmap register files (8)     wclk       0.170              wen 0.0848
record buffer files (4)       rclk       0.025              ren 0.0127
record buffer files (4)       wclk       0.025              wen 0.0126
============================  =========  =================  =====================

The table is from layout 17c, whose macro groups match those of 17e.

Not run
=======

The hand-off views were not rebuilt on this layout. On 17c, the timing
models' own sessions (no driving cells) met hold on every ``scan_in`` input
(+7.2 ps at FF in shift, where release 1.1 read -9.3 ps on ``scan_in[14]``),
but missed hold by 4.4 ps (func) and 6.7 ps (shift) at FF on
``s_axis_tdata`` into the record buffer's write data, whose ``wclk``
arrives 38 ps after the registers' mean.
