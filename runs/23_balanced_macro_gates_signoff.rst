===============================================
Run 23: balanced macro gates, one bitmap gate
===============================================

Run 20 signed off, but its gated macro clock pins arrived from 57 ps before
to 62 ps after the register tree's mean at SS. Each macro gate had joined
the net above a neighbouring register leaf, or above the highest register
gate on the way to the root, and its own delay (up to 111 ps at SS for an
edge bank's gate) was not counted. The timing models' own sessions, which
drive the inputs ideally, read -5.6 ps (func) and -6.7 ps (shift) of hold at
FF on the record data into part 3's write data, whose ``wclk`` was early.
The flow's ECO read 15.0 ps on the same path where sign-off read 5.6 ps
(run 22 found the cause). The bitmap banks' ``rclk`` and ``wclk`` came from
two gates, with nothing to bound their skew.

This run takes the layout of commit 1f56961, which carries these changes:

* Each bitmap bank's two clock pins share one gate, enabled by ``ren`` or
  ``wen`` (the specification, section Macro clocks).
* After the tree is built, each macro gate's delay to its pins is measured at
  SS and FF, and the gates move one at a time to the ungated tree net within
  80 um that brings their pins nearest the register mean at both corners.
  The gates are ICGx4 in LVT, the threshold of the tree's buffers (the
  specification, section Clock balance).
* The post-route sessions read the sign-off extraction, and the ECO repairs
  the models' constraints (no input drivers) at FF as well, with a hold
  margin of 10 ps, in up to three rounds.

Clock balance
=============

The clock-tree stage's own measure, on the placement's estimated wires::

   balance_gates: 42 gates, first hookup, worst sink offset 65.5 ps
   balance_gates: pass 1, 34 gates moved, worst sink offset 21.2 ps
   balance_gates: pass 2, 18 gates moved, worst sink offset 28.4 ps
   balance_gates: pass 3, 13 gates moved, worst sink offset 19.3 ps

On the routed layout, with the sign-off extraction (``make clock-table``;
offsets from the register mean, in ps, least to most):

===========================  ================  ================  ================  ================
Macro pins                   Run 20, SS        Run 20, FF        Run 23, SS        Run 23, FF
===========================  ================  ================  ================  ================
edge bank ``clk`` (24)       -8.3 to +62.2     -11.6 to +38.4    -9.0 to +11.8     -5.6 to +3.2
record buffer ``rclk`` (4)   -56.9 to +47.0    -39.2 to +26.7    -5.5 to -1.6      -4.0 to -0.8
record buffer ``wclk`` (4)   -56.4 to +47.7    -38.9 to +27.3    -5.1 to -1.1      -3.0 to -0.4
triangle buffer ``clk`` (2)  -5.8 to +24.1     -14.0 to +7.5     -20.6 to -6.1     -10.4 to -2.5
bitmap ``rclk`` (8)          -26.2 to +62.5    -25.9 to +32.7    -20.9 to +14.9    -17.6 to +6.4
bitmap ``wclk`` (8)          -26.1 to +62.4    -25.9 to +32.6    -20.3 to +15.6    -17.0 to +5.8
registers (21,064)           -18.5 to +28.6    -15.6 to +19.3    -13.0 to +23.0    -12.3 to +12.2
===========================  ================  ================  ================  ================

The register groups behind the 332 register gates were left where the tree
builder hung them. Their mean arrivals lie from -13.0 to +23.0 ps at SS, within
the spread of the free registers' tree. A bitmap bank's ``wclk`` arrives
within 0.6 ps of its ``rclk``, and a record buffer part's ``wclk`` 0.2 to
1.8 ps after its ``rclk``.

Results
=======

The layout ran from the floorplan with eight threads. Every global route of
the stage ended without overflow, and the router and the ECO ended with no
marker. The ECO needed its three rounds, because the model scenes came out
of each extraction under the margin that the repair had estimated::

   eco: before func_model_fast  setup   173.9 ps  hold    -7.1 ps
   eco: round 1 func_model_fast  setup   173.9 ps  hold    -1.5 ps
   eco: round 2 func_model_fast  setup   173.9 ps  hold     5.4 ps
   eco: round 3 func_model_fast  setup   173.9 ps  hold    10.4 ps
   eco: 64 cells added, 22 resized, 5 moved, 0 removed, 176 nets routed again in 3 rounds

``make own-checks`` and then ``signoff run --record`` with eight threads
(``make signoff``) ended with SIGNOFF PASS (28 checks, 58 minutes beside the views and
equivalence runs). The run renewed
``runs/signoff.csv``. ``make equiv`` passed in 65 s, and ``make
equiv-rehung`` saw the check fail on the rehung pin, as it must.

=============================  ====================  ====================  ====================
Figure                         Run 15 (release 1.1)  Run 20 (release 1.2)  Run 23
=============================  ====================  ====================  ====================
power, TT workload             300.33 mW             101.44 mW             103.72 mW
macros, as sign-off counts     245.48 mW             59.77 mW              61.82 mW
clock tree and gates           15.38 mW              11.16 mW              11.17 mW
flops                          33.59 mW              25.16 mW              25.16 mW
other cells                    5.88 mW               5.35 mW               5.56 mW
static IR drop, worst rail     1.44% (10.1 mV)       0.32% (2.25 mV)       0.59% (4.10 mV)
setup, SS                      +8.7 ps               +10.3 ps              +6.7 ps
hold, FF                       +12.9 ps              +5.6 ps               +11.9 ps
model sessions' hold, FF       not measured          -5.6 / -6.7 ps        +10.6 / +12.3 ps
point outputs' setup, SS (1)   35.2 ps               10.3 ps               64.5 ps
cells added by the ECO         190                   180                   64
=============================  ====================  ====================  ====================

(1) From ``make port-report``. In run 20 it read the layout tool's
extraction, on which sign-off read 51.1 ps for the same group.

The bitmap's shared gate costs 2.06 mW of macro clock power, the saving that
a gate on ``ren`` alone would make (``make power-table``), because ``rclk``
now toggles in 8.5% of the cycles, where its own gate was open in 1.7%. The worst setup path is now the record data
into part 3's write data (``s_axis_tdata[211]`` to ``wdata_in[19]``,
+6.7 ps at SS): those inputs carry the hold delay that the models' ideal
drive needs at FF against the register file's 50 ps hold time, and the
delay that meets hold at FF costs about twice as much at SS. The record
port's path into ``accepted_by``, the worst of run 20, now has 83.6 ps.
The worst hold is inside the control domain (func, FF, +11.9 ps). The
gather bound holds, with bank 20 the farthest at 34.35 um. The mutant
check caught 30 of 30 over the whole RTL (two more proved equivalent) and 19
of 20 in control logic, with mutant 106, the spill hold-off at six lanes,
the one survivor as before.

Figures
=======

Setup slack of the functional mode at SS by unit (``make slack-profile``
on this run), as planning figures for a faster grade:

=====================  =========  =======  =======  =======  ========  ==========
Unit                   Endpoints  < 25 ps  < 50 ps  < 85 ps  < 125 ps  Worst (ps)
=====================  =========  =======  =======  =======  ========  ==========
``u_apb_regs``               450        0        0        0         0       462.1
``u_apb_reset_sync``           4        0        0        0         0       578.9
``u_block_assembly``        8638        0       14      153       639        33.7
``u_control``                408        0        0        0         4       104.7
``u_edge_store``           11417        0       14      125       414        25.3
``u_hit_merge``             2768        0        0        2        99        78.1
``u_point_scan``            2023        0        3       28       319        29.1
``u_ray_array``            10043        0       21      198       917        26.5
``u_record_buffer``          392       14       90      248       273         6.7
``u_reset_sync``               4        0        0        0         0       222.3
``u_triangle_buffer``        402        0        0        0         3       105.2
``u_triangle_setup``        5230        0        0       36       219        50.6
``u_vertex_sort``           2556        0        0        4       157        72.5
``u_voxel_bitmap``           852        0        0        0       109        85.6
``ports``                    269        0        0        0       170       100.8
Total                      45456       14      142      794      3323         6.7
=====================  =========  =======  =======  =======  ========  ==========

The record buffer's 14 endpoints under 25 ps are the record data into the
write data of part 3. The ten worst distinct paths of every unit are in the
record Run 23: setup slack profile by unit.

Flow against sign-off
=====================

``make correlate`` on this layout and its sign-off run (flow minus
sign-off, ps)::

   mode   corner check  max |diff|  optimistic
   func   SS     setup     1.1        1.1
   func   SS     hold      0.1        0.0
   func   FF     setup    20.1        0.7
   func   FF     hold      0.6        0.6
   shift  SS     setup     0.9        0.9
   shift  SS     hold      0.1        0.0
   shift  FF     setup     0.6        0.4
   shift  FF     hold      0.1        0.1

The 20.1 ps is the point outputs' setup at FF (``m_axis_tkeep[13]``), which
the flow reads worse. Every other path agrees within 1.1 ps.

Not run, and checks beside the sign-off
========================================

The register gates were not moved, and no layout was tried with them in the
balance. The triangle buffers' pins arrive 6 to 21 ps early at SS, the
least balanced group.
