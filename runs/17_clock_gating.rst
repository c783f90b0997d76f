==================================
Run 17: macro and register gating
==================================

Run 17 took the RTL with clock gates on every macro clock pin and the record
buffer's head read on change through the layout five times, each from the
stage that had changed, with eight threads. Two register gating attempts ran
beside it in build folders of their own. Figures are from the flow's stage
reports unless marked.

Macro gates
===========

The first layout (17a) kept each gate as the ICGx1 of the RTL. The clock-tree
hook placed each gate at its macro's clock pin, but a bank's pin lies in its
pin channel, which has no rows, so the gate was legalized at the channel
mouth, up to 45 um away. Bank 5 was clocked 534 ps after the source against
257 to 375 ps for the registers, and the tree stage missed setup::

   timing: slow  wns_ps   -104.3  tns_ps     -43138.5  hold_wns_ps    28.0
   overflow_edges first 9

The hook now sizes the macro gates to ICGx4 (17b), which met setup after the
tree (+0.4 ps) and after global route (+17.1 ps). Global route still
overflowed by one track on seven gcell edges over its four passes, at
(183.5, 83.2) in the lanes and on the pin edge of bitmap bank 3 at x = 259.4
um. The flow stops there, so 17c was routed with an overflow waiver given on
the command line for this experiment only. It routed with no marker, and
``signoff run --only power`` read 112.29 mW against release 1.1's 300.3 mW.

In 17e the hook places each gate 4.32 um out from its macro's edge, away
from the pin columns. Global route then had no overflow in any pass, and
the layout routed with no marker.

============================  ============  ============  ============  ============
Figure                        17a           17b           17c           17e
============================  ============  ============  ============  ============
macro gate                    ICGx1         ICGx4         ICGx4         ICGx4, 4.32 um out
setup after the tree          -104.3 ps     +0.4 ps       +0.4 ps       +1.3 ps
setup after global route      not run       +17.1 ps      +17.1 ps      +11.8 ps
overflow, sum of four passes  22            7             7             0
final setup, SS               not routed    not routed    +16.9 ps      +11.6 ps
final hold, FF                not routed    not routed    +15.1 ps      +15.1 ps
power, TT workload            not run       not run       112.29 mW     112.45 mW (run 18)
============================  ============  ============  ============  ============

On 17c the equivalence check of the routed netlist passed in 25 s, and
``make equiv-rehung``, which hangs the clock pin of bank 0 on its gate's own
clock input, failed it as it must::

   Found difference for PO: u_edge_store.g_bank[0].u_bank.u_macro.clk (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)

Register gates
==============

Two sets of register gates were built on the RTL above, each gate an RTL
``clock_gate`` with its test enable on ``scan_en``:

- 76 gates in front of 5,321 enable flops of the edge store, gather
  crossbar, hit merge, point scan and ray array queues, each opening on its
  register's own load condition;
- per-stage gates of the block assembly, vertex sort and triangle setup,
  opening as a block moves into a stage.

Both passed the locked testbench on the RTL, also from random start states.
With both (build ``int``) and with the enable-flop gates alone (build
``q``), the workload run on the routed netlist, which the power check
simulates, hung in its first case::

   ERROR at 43074.940 ns: no progress for 60000 cycles: 0 records to offer, 1 blocks outstanding

The synthesized netlist was right: every macro gate had ``.CLK(clk)``. The
clock-tree hook was not. It fed each macro gate from the net above the
nearest register leaf, and with register gates the tree builder buffers
below each gate, so for 41 of the 50 macro gates that net was a gated one.
The record buffer's gates, for example, hung below the edge store's block
context gate, which opens on ``take``, one cycle after the record's write,
so the first record was never written. With those 41 clock inputs put back
on ``clk`` in a copy of the netlist, the run passed (451 blocks, 0 beats
wrong). Commit a7ead6b makes the hook join a macro gate above the highest
clock gate on its leaf's path, and stop if the net it chose lies below one.

The stage gates of the first set also wrote one array from several gated
clocks, which Yosys kept as a memory (``$mem_v2``) that the mutant check's
prover can't read; they were rewritten with a register set for each stage
on their branch, but not taken through the layout in this run.

Build ``b`` (the RTL above with the enable-flop gates, and the fixed hook)
met timing and routed without a marker at 61.4% utilization, and the
workload run on its routed netlist passed: ``signoff run --only power`` read
103.15 mW. Global route left one track over capacity on 18 gcell edges over
its four passes (5, 5, 4 and 4), on the APB port nets that run along the
south edge below the core and at (97, 76) um. An earlier layout of the
same RTL (build ``q``) overflowed at the same place. Build ``b`` is run 19.

The macro gates alone (17e) left the floorplan check at 62.1%, over its 62%
(run 18). Letting the functional hold repair use the HB delay cells, as the
shift repair does, overflowed global route on four edges, and was dropped.

Not run
=======

No power was measured for builds ``int`` and ``q``, because the power check's
workload run failed on both. The whole sign-off of 17e is run 18, and that
of build ``b`` is run 19.
