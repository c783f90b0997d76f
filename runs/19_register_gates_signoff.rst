=========================================
Run 19: sign-off of macro and flop gates
=========================================

``make signoff SIGNOFF_ARGS=--record`` ran on build ``b`` of run 17: every
macro clock pin gated to its access cycles, the record buffer's head read on
change, 76 gates on enable flops, and the clock-tree hook that joins each
macro gate above any register gate. The layout was routed with the overflow
item listed in ``signoff/pending`` (global route left one track over
capacity on 18 gcell edges, on the APB port nets along the south edge). The
own checks passed (utilization 61.4%, scan shift through the gated flops on
the routed netlist, four-state reset, gather bound), and the sign-off
command ended with SIGNOFF PASS, 28 checks, after 37 minutes on eight
threads. It renewed ``runs/signoff.csv``.

=============================  ========================  ========================
Figure                         Run 15 (release 1.1)      Run 19
=============================  ========================  ========================
power, TT workload             300.33 mW                 103.15 mW
macros, as sign-off counts     245.48 mW                 59.77 mW
clock tree                     15.38 mW                  12.59 mW
sequential                     33.59 mW                  25.15 mW
combinational                  5.88 mW                   5.64 mW
leakage                        5.04 mW                   5.03 mW
workload energy                7,578 nJ                  2,603 nJ
static IR drop, worst rail     1.44% (10.1 mV)           0.41% (2.9 mV)
setup, SS                      +8.7 ps                   +3.2 ps
hold, FF                       +12.9 ps                  +11.5 ps
utilization (own check)        61.9%                     61.4%
cells after synthesis          84,237                    77,873
clock gates (ICG)              256                       382 (0.21 mW)
=============================  ========================  ========================

The macro clock pins toggle 0.006 (edge banks), 0.068 (triangle buffers),
0.035 and 0.170 (bitmap ``rclk``, ``wclk``) and 0.025 (record buffer
``rclk`` and ``wclk``) times a cycle, against 2.000 in release 1.1
(``make power-table``). Mutants: 30 of 30 and 19 of 20 (106, the spill
hold-off at six lanes, survives as in release 1.1).

The grid is unchanged, and the static analysis loads each instance with its
own power. With every gate open, each instance draws what it drew in
release 1.1, plus the gates' own 0.21 mW, and the drop at every node of a
resistive grid rises with each sink's current. Release 1.1's drop of 1.44%
at 300.3 mW therefore bounds the drop of any workload whose data activity
at each instance is at most that of run ``workload``, with every macro
accessed in every cycle. It does not bound a workload with more data
switching than run ``workload``, which neither release analysed.

Not run
=======

``make release`` from a fresh clone was not run, because the overflow item
stands open, and the hand-off views were not rebuilt on this layout. The
equivalence check of the routed netlist (``make equiv``) passed in 28 s on
this layout, and ``make equiv-rehung`` failed it on bank 0's rehung clock
pin, as it must. The block assembly, vertex sort and triangle setup stage
gates were not taken through the layout.
