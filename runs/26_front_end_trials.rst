=============================================
Runs 26 to 30: the front-end RTL at 0.625 ns
=============================================

Runs 26 to 30 took the new front-end RTL through the layout at 625 ps, one
change of RTL or flow at a time. Slack is the flow's own, at SS, in ps.

==========  ================================================  ==========  ==========  ============  ===========
Run         What changed                                      Tree        Global      Cells, taps   Overflow
                                                                          route       (um2, route)  (edges)
==========  ================================================  ==========  ==========  ============  ===========
26          record buffer input and head registers, point     -69.9       not run     not run       not run
            port register and skid entry
27          scan inputs timed at 280 ps in the flow, chains   -24.1       not run     not run       not run
            ending at the south edge, ready as the last
            select
28          edge store commit look-ahead and one-hot far      -11.1       -11.6       15,796        14
            read
29          HB delay cells for hold repair                    -12.2       -10.1       15,659        18
30          one buffer on the point port registers' clock,    -28.0       +1.4        15,695        6
            100 congestion iterations, M2 reserve 0.30
==========  ================================================  ==========  ==========  ============  ===========

Run 26
======

The tree stage's setup repair took itself back (``The repair is taken back
(WNS -87.179 ...): timed in full, it ended worse than it began``). Its worst
endpoints were ``scan_out[0]`` (-106 ps) and a record-buffer head bit. Every
chain was walked from the south edge to the north edge, so its last flop
drove ``scan_out`` over 150 um of wire, and the flow gave the scan inputs
8 ns while sign-off times them at 280 ps in functional mode (run 23 read
113 ps of slack there, at 709 ps). Both were fixed in the flow for run 27.

Run 27
======

The tree stage ended at -24.1 ps with 318 failing endpoints. The point
port's ready into the port register's 218 load enables was the worst group
(-20.9 ps): the port arrives 355 ps into the cycle, and the registers at the
east edge are clocked early against the register mean.

Run 28
======

With the edge store's commit chosen a cycle ahead, the write port left the
failing list. The global route measured 15,796 um2 of cells and taps, 62.06%
of the core with the macros, over the specification's 62%. Hold cells were
the largest share (9,623 cells, 723 um2), most of them BUFx2 and BUFx4
padding the macros' 50 ps input hold.

Run 29
======

With the HB delay cells free for hold repair, the tree stage's area fell by
152 um2 and the global route's by 137 um2. Global route still left 18
overflowing gcell edge counts in front of the triangle buffers' pins. A
diagnostic continuation past that check, with the overflow listed for that
run only, routed with no router marker; its ECO read -10.7 ps of setup before
and -10.4 ps after repair, and the models' hold at FF missed by 3.1 ps.

Run 30
======

One BUFx4f on the clock of the point port registers moved their capture
about 15 ps later. The global route then met setup (+1.4 ps, hold 18.5 ps).
One M2 edge and one M6 edge in front of the triangle buffers stayed one
track over (capacity 11, usage 12), among the triangle setup's vertex queue
registers. Global route again with the M2 reserve at 0.30 read +0.6 ps and
did not change that edge. The cell area in the table is from that route.
