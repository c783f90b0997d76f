======================================
Run 22: the flow's timing and sign-off
======================================

The post-route ECO of run 20 read +15.0 ps of hold at FF on the record data
into the write data of ``u_record_buffer.g_part[3]``, and sign-off read
+5.6 ps on the same layout. ``make correlate`` was written to find the term.
It takes the 20 worst setup and the 20 worst hold endpoints of each mode at
SS and FF from the sign-off run (160 paths), times the same paths in the
ECO's own session on the final database, and compares slack, launch clock
arrival, data arrival, capture clock arrival and clock reconvergence
pessimism, the last four where sign-off's reports print the path. The
derates (5% on every cell and net, 10% on the macros), the uncertainty, the
library of each corner and the input drivers were the same in both, and so
were the terms that follow from them.

Cause
=====

Two terms differed. The larger was the parasitics. The flow's sessions read
the layout tool's own extraction, and sign-off extracts with ``openroad``
from the platform's rules file with the cuts given the platform's via
resistances (17.2 ohm on V1 to V3). The layout tool's extraction reads the
same rules but gave the clock nets less delay and the port nets more load.
On the worst hold path that was 4.1 ps on the capture clock and 6.1 ps on
the data. Giving the cut layers their resistance did not change its output.

The second term is the port budgets' reference register. The SDC counts
every port delay from the register nearest the mean clock arrival. The ECO
times both corners in one session and chooses one register for both, and
sign-off chooses one for each corner. The two registers are at the mean
within 0.1 ps, but their early arrivals at FF differ by 3.7 ps, and hold at
the ports counts from the early arrival.

Fix
===

The routed timing of the flow now reads a SPEF from the sign-off extraction
(``flow/extract_rc.tcl``, run by ``openroad`` on a DEF written from the
database, with the cut resistances read from the platform's RC settings).
The ECO extracts before and after its repair, the final stage extracts the
final database and keeps the SPEF for the layout reports and the views.
The reference register is left as it is, and the ECO's hold margin covers
it.

Result
======

Both comparisons are on the final database of run 20 against run 20's
sign-off. Differences are the flow's slack minus sign-off's, in ps, and
"optimistic" is the largest by which the flow reads a path better::

   mode   corner check  layout tool's extraction     sign-off extraction
                        max |diff|  optimistic       max |diff|  optimistic
   func   SS     setup     11.0        0.0              6.1        0.0
   func   SS     hold       2.1        2.1              0.1        0.1
   func   FF     setup     11.4        0.0              9.7        0.0
   func   FF     hold      10.2       10.2              3.7        3.7
   shift  SS     setup     24.1        0.0              6.9        0.0
   shift  SS     hold       2.1        2.1              0.1        0.1
   shift  FF     setup     12.1        0.0              5.0        0.0
   shift  FF     hold      10.3       10.3              3.9        3.9

The worst hold path, term by term (flow minus sign-off, ps)::

                                      slack  launch  data  capture
   layout tool's extraction, FF func  +10.2   +1.8   +6.1   -4.1
   sign-off extraction, FF func        +3.6   +3.7   +3.7   +0.1

With the sign-off extraction every register path agrees within 0.2 ps. The
rest lies on port paths and is the reference register: 3.7 ps of launch
arrival on the record port at FF, 6.1 ps on the record port's setup at SS,
and up to 9.7 ps on the point outputs' setup at FF, where the flow is the
more pessimistic. The flow reads setup no better than sign-off on any of the
160 paths, and hold at most 3.9 ps better.

The ECO's margins follow from these figures. Setup keeps 0 ps, because the
flow is never optimistic there. Hold keeps 10 ps: 3.9 ps for the flow
against sign-off and 6 ps for a chip's flat timing, which reads a block's
hold 4 to 6 ps worse than the block alone.

Not run
=======

The comparison was not repeated with the two SPEF files swapped into
sign-off, and the reference register was not forced to sign-off's choice in
the flow's session.
