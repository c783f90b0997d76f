=============
Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case found in the plan, its severity,
the fix taken into the specification, and the test or run that covers it.
A second reading of the plan added rows 9 to 13. A reading of the clock
gating plan of release 1.2 against the RTL and the flow added rows P1 to P5.
A reading of the 1.6 GHz plan of release 1.3 against the locked testbench,
the RTL and the slack profile of release 1.2.1 added rows S1 to S5. The
layouts of release 1.3 at 0.625 ns added rows L1 and L2. Directed cases
on the RTL of release 1.3 added rows R1 to R3.

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Blocks (0,0,0) then (8,0,0), each with 12 new vertices in the same
       banks but other words. One write port has too few commit slots before
       the next merge, and an entry that stays full blocks the next block:
       the write buffer deadlocks or misses one block per 12 cycles.
     - high
     - Entries are empty, pending or committed, and a committed entry is
       only a bypass copy. The port commits in every cycle, the gather cycle
       included (that bank is read one cycle later, so every gather takes
       5 cycles). One gather is in flight. See row 10 for the G1 rule.
     - Murphi model of the gather and write pipeline (``make model``);
       testbench case ``same_bank``; edge-store unit test of the interval.
   * - 2
     - After power-up or a shift the bitmap banks hold unknown or random
       bits, and a reset in mid-traffic leaves partial hits, which the first
       scan emits as points.
     - high
     - After every release of ``rst_n`` all 32 words of the eight banks are
       cleared (32 cycles), and records wait for it.
     - Testbench run ``reset_main``; four-state reset simulation; gate-level
       runs from random start states.
   * - 3
     - Edge-8 blocks back to back with ``m_axis_tready`` low for 100 cycles:
       the array starts writing a half that is still being scanned.
     - high
     - A free flag per half, set when the clear of its last word is issued;
       the array waits at a block start until its half is free.
     - Testbench run ``backpressure``.
   * - 4
     - Block edge set to 8, then ``rst_n`` alone: the clk-side copy returns
       to its reset value and nothing resends it. Without a copy, an APB
       reset alone changes a setting in mid-block.
     - high
     - A clk-side copy, reloaded from the APB side after every ``rst_n``;
       ``s_axis_tready`` stays low until it is valid. An APB reset alone
       sends nothing.
     - Testbench runs ``reset_main``, ``reset_apb`` and ``reset_min``.
   * - 5
     - A clock gate whose enable resets to 0 keeps its registers at their
       power-up value, and with no clock the port handshakes are unknown
       during reset.
     - high
     - Every clock gate of the far edge store, the only gates of the plan,
       is open while the reset is asserted; the port handshakes are
       registers reset with the logic behind them. The gates added later
       for power clock no register that has a reset (see the
       specification, section Resets).
     - Four-state reset simulation; testbench run ``reset_min``.
   * - 6
     - Tiles of one axis of one triangle take 108 cycles instead of 96 at
       12 lanes.
     - medium
     - A tile runs across the axes of a triangle, so an edge-8 block of six
       triangles takes 1,152 / ``LANES`` cycles for every allowed value.
     - Workload figure ``edge8_ray_cycles`` against the goal.
   * - 7
     - The far-edge store as first planned (514 vertices with hold muxes)
       and hold repair on about 2,800 macro inputs exceed the edge store's
       cell budget in the crowded middle band.
     - medium
     - Far z-edges live for one block only, so 256 far x- and y-edges and a
       few z-edges are kept, written through clock gates.
     - First synthesis count by unit; placed congestion map.
   * - 8
     - Eight bitmap banks of 16.8 um stacked in one column leave about
       1 um per gap in a die at most 145 um high.
     - medium
     - Two columns of four banks, pins facing the lanes.
     - Floorplan checker (macro halos and orientations).
   * - 9
     - Block N writes half 0 and one of its last hits waits in a bank
       queue while block N+1 starts in half 1. The scan reads and clears
       the word before the queued hit lands, so a voxel is lost from block N
       and a stale bit comes out with block N+2.
     - high
     - A half is handed to the scan only when the tile that ends its block
       has left the hit queue in all eight banks, so every hit of the block
       has been written.
     - Hit-merge unit testbench with a held bank queue (it fails when the
       half is reported full before the queued write); testbench run
       ``workload``.
   * - 10
     - Blocks (0,0,0), (8,0,0), (16,0,0) with 12 new vertices each: with a
       rule that waits at G1 for every pending entry of another word, the
       interval is 15 cycles and the gather 8.
     - high
     - A block leaves G1 when at most four entries are pending after that
       cycle's commit and merge. The port commits one in each of its
       cycles G2 to G5, so all of them are written before its merge, and a
       merge may replace an entry in the cycle it is committed.
     - Murphi model; edge-store unit test of the G1-to-G1 interval;
       testbench case ``same_bank`` and figure ``block_interval_cycles``.
   * - 11
     - ``rst_n`` falling a few picoseconds before a ``clk`` edge forces
       ``s_axis_tready`` low through logic after its register, inside the
       running decoder's setup window. The same holds for
       ``m_axis_tvalid`` and ``apb_pready``.
     - high
     - Each reset is synchronized on assertion as well as release. The
       ports are registers that close on the same edge as the logic behind
       them enters reset.
     - Crossing check of the sign-off run (reset scheme); testbench run
       ``reset_main`` (port changes only at clock edges).
   * - 12
     - A record with no vertex, or with triangles too small to cover any
       voxel centre, produces no triangle word or no set bit, so no
       ``m_axis_tlast`` is sent and a point writer that counts blocks waits.
     - medium
     - Exactly one ``m_axis_tlast`` per accepted record. An empty block
       passes through the triangle buffer as one marker word and ends as a
       single beat with ``m_axis_tkeep`` all zero.
     - Testbench run ``degenerate``.
   * - 13
     - ``rst_n`` falls while the APB side still holds an acknowledge high.
       After a short reset the clk side raises a new request, sees the old
       acknowledge and takes settings at their reset values.
     - high
     - Both handshakes use four phases in which the requester waits for
       the acknowledge to be low and the acknowledging side takes data only
       on a request that it sees high, so no stale acknowledge is taken
       whatever the reset length.
     - Testbench run ``reset_min`` (resets at minimum length in each cycle
       of a transfer).
   * - P1
     - The clock-tree hooks take every macro clock pin off its net and
       rehang it on the ungated register tree, so the new gates drive
       nothing and the power stays near 300 mW.
     - high
     - The hooks take each gate's clock input off the net before the tree
       and join it to the register tree afterwards. The net from the gate to
       its macro pin is kept, and a macro pin without a gate stops the
       stage.
     - Equivalence of the routed netlist (``make equiv``), seen to fail on a
       layout with one bank's pin rehung (``make equiv-rehung``); clock pin
       activity of each macro group in the power run.
   * - P2
     - The record buffer reads its head in every cycle while it holds a
       record, and run ``workload`` keeps it full, so gating its read clocks
       by access saves nothing on its four ``rclk`` pins.
     - medium
     - The head is read only when it changes, after a take or when a record
       enters an empty buffer. The gated ``rclk`` holds the macro output.
     - Locked testbench, all runs; record buffer ``rclk`` activity in the
       power run.
   * - P3
     - The macro gates alone reach about 115 mW, so a goal of 150 mW would
       need no work beyond them.
     - low
     - The goal is 120 mW, and the register groups worth their cost are
       gated as well.
     - Sign-off power on run ``workload``.
   * - P4
     - Clock gates that synthesis infers tie their test enable low, and the
       scan stitching connects ``scan_en`` only to the flops that it swaps,
       so chains through gated flops stop in shift.
     - high
     - Every gate is an RTL ``clock_gate`` instance with its test enable on
       ``scan_en``. Synthesis infers no gates.
     - Scan shift check on the routed netlist, through gated flops
       (``make scan-sim``).
   * - P5
     - An edge store gate on "a block in G1 to G5" stops the drain of
       pending writes after ``idle`` rises, and the next record is never
       taken.
     - high
     - Each enable covers every cycle in which its registers can change.
     - The locked testbench run that the specification names for each
       enable term (section Power, Clock gating).
   * - S1
     - New front-end stages fail the locked testbench, which models the
       front end to the cycle: an input stage, a G1 register, a divider
       stage and a setup stage make the latency register read 41 where the
       model expects 37.
     - high
     - No stage between the record port and the triangle buffer's write.
       The input register reaches G1 through a head register with a
       cut-through for an empty buffer.
     - Every run of the locked testbench, with ``LATENCY`` against its
       model (the pipeline probe and the sign-off bench of run 30).
   * - S2
     - An input register counted in the fill but ahead of a G1 register
       leaves 65 records between the port and G1, and burst 0 of run
       ``frontend`` measures the wrong gap.
     - high
     - The fill counts the input register, the register files, the held
       word and the head, so exactly 64 records wait.
     - Run ``frontend``; the record buffer's unit testbench, whose model
       checks ``s_axis_tready`` against 64 records held.
   * - S3
     - The area plan cannot hold 62%: about 2,000 new scan flops would
       need 729 um2 against the 468 um2 left.
     - medium
     - New registers were counted at trial synthesis (about 500), and the
       hold repair takes the HB delay cells, which gave back 137 um2 at
       global route.
     - Utilization in the floorplan check at trial placement and on the
       routed layout (runs 28 to 30).
   * - S4
     - Paths inside G4 and G5 fail at 0.625 ns, and a G5 stage would make
       G1 to sort done 19 cycles.
     - medium
     - The commit is chosen a cycle ahead from ``block_merge``, the far
       read decodes the position at G1, and the counts are made earlier.
       No stage is added.
     - Signed-off timing at SS; the gather and write model (``make
       model``, with the broken variant without the merge look-ahead);
       run ``frontend``.
   * - S5
     - A register in the hit merge's retire loop would retire a tile every
       two cycles and push edge-8 blocks past 1,152 tests.
     - medium
     - No stage in the head loop or the bitmap write. The layout closes
       them by threshold voltage and sizing.
     - The goal ``edge8_ray_tests``.
   * - L1
     - The point port's ready reaches 219 registers within the cycle. With
       synthesis folding it into their reset, load enable and skid choice,
       its setup at SS (355 ps of input delay) and its hold at FF with the
       views' ideal drive cannot both be met: a hold cell costs about twice
       its FF delay at SS, and the models missed hold by 7.1 ps (run 30).
     - high
     - The ready is one select deep at each port register, between two kept
       next states. The keep and last registers share the data registers'
       clock gate, and the post-route ECO picks the flavours of the ready's
       input buffer and of that gate with setup held to its margin.
     - Sign-off setup at SS and the views' model hold at FF (``make
       views``): +4.4 ps, +1.6 ps and +2.1 ps in run 39.
   * - L2
     - M6 is the only layer that crosses a bitmap bank horizontally. The
       inner column stands inside the lanes' area, and about 250 nets with pins
       on both sides of it reach into the rows of bank 1, against about 200
       M6 tracks over the bank, so the
       global route leaves one or two edges over the adjusted capacity in
       every layout of runs 30 to 40 but run 37.
     - medium
     - None in this floorplan. The router ends with no marker. The column
       would have to face the channel between the columns, or leave room
       between its banks.
     - The flow's overflow check after global route; the open item
       ``global_route_overflow`` in ``signoff/pending``.
   * - R1
     - ``rst_n`` while a send is pending (request high, acknowledge low),
       with settings written since without APPLY. After its wait the clk
       side takes the pending request, whose hold was loaded before the
       reset, and ``settings_valid`` drops the reload request, so blocks run
       on the old settings while the registers read the new ones.
     - high
     - The clk side acknowledges without taking a send request that it has
       not seen low since its reset, so the APB side then starts the reload
       from its registers. Row 13 covers the acknowledge side.
     - Control unit testbench (``make unit-tests``), scenario ``rst_n`` over
       a pending send, eight trials of 4 to 23 cycles.
   * - R2
     - ``apb_presetn`` while ``clk`` is stopped after the clk side has seen
       a send request. The request falls unseen, and a send written after
       the reset reloads the hold register, which the clk side can take at
       its first edge after ``clk`` restarts with no synchronizer margin.
     - medium
     - None in the RTL. The specification requires ``clk`` to run while
       ``apb_presetn`` is asserted (section Crossings), and the integration
       notes repeat it.
     - Not testable in a two-state simulation.
   * - R3
     - Dense edge-8 blocks in which a tile's hits in one bank fall into two
       words. The whole head waits for that bank, and a stall lasted until
       the lanes had drained, so shape A took 202 cycles at six lanes and
       shape B 83 at sixteen, against 192 and 72.
     - medium
     - The hit merge keeps the next tile beside the head, and a bank with
       nothing pending in the head writes the next tile's lanes. The array
       stalls only while the queue and the tiles in the lanes fill it.
       Edge-16 blocks still miss, because a tile can hit up to eight words
       of one bank.
     - Rate testbench (``make rate-sim``, own key ``ray_rate``); hit merge
       unit testbench; the open item ``ray_rate_e16`` in
       ``signoff/pending``.
