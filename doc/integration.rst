==============================
Integrating trisoup_recon
==============================

``trisoup_recon`` is a hard block of 309.42 x 154.71 um in ASAP7. A decoder
chip places four copies, each between its geometry entropy decoder and its
point writer. Records enter on the west edge, where the decoder abuts the
block, and points leave on the east edge, across a channel from the writer.
The clock, the APB port, the resets and the test pins are on the south edge.
The block is timed at 1.41 GHz (709 ps) at the SS corner (0.63 V, 100 C)
and the FF corner (0.77 V, 0 C).

The ports and registers are listed in the document Interface of
trisoup_recon. The design, its clocking and its power grid are described in
the specification (Trisoup reconstructor ``trisoup_recon``).

Figures that depend on the layout are given in tables, each with the run
that produced it. Run 23 is the layout of commit 1f56961, which
``make signoff SIGNOFF_ARGS=--record`` built and signed off, and
``make port-report`` measures its pins, clock arrivals, port slacks and scan
chains.

Placement
=========

=========  ============================  ==========
Outline    Size (um)                     Origin
=========  ============================  ==========
Die        309.42 x 154.71               (0, 0)
Core       307.26 x 152.55               (1.08, 1.08)
=========  ============================  ==========

Place every copy in orientation N (R0), with the entropy decoder against the
west edge and a channel on the east edge towards the point writer. Leave
room along the south edge for the clock, the APB port, the resets and the
test pins. The north edge has no pins, so two copies can be stacked with one
copy's north edge against the next copy's south channel. The four copies
are identical and share the same views. Each has its own ``clk`` pin, which
the chip's clock tree must balance with that copy's decoder and writer.

Abutment on the west edge
-------------------------

The record port has no channel. The decoder's record pins must meet the
block's pins on M6 at the same y positions and in the same bit order (see
`Pins`_), so that every wire crosses the boundary straight. The block's
pins lie on its outline, and its cells stay 1.08 um inside it. The decoder's
output registers must stand close to its east edge, because the port budget
gives the decoder 280 ps of the cycle for its clock-to-output and the wire,
counted from the block's mean clock arrival (see `Timing at the boundary`_).
``s_axis_tready`` leaves the block on the same edge and gives the decoder the
same 280 ps for wire and setup.

Channel on the east edge
------------------------

The point port is one group of 219 pins on M4. The channel must give each pin
a horizontal M4 track at the block's pin pitch (0.096 um) over the span in
`Pins`_, or a layer change right at the edge. The writer's side of the budget
is 355 ps, which covers the channel wire, any buffers in it, the writer's
setup time and the clock skew between the writer and the block. The point
outputs were timed into a load of 10 fF, so buffer the channel where its wire
and the writer's pins load a port with more. ``m_axis_tready`` returns
through the same channel and must arrive within 355 ps.

Orientations
------------

The abstract has no ``SYMMETRY`` statement, so a placer keeps the block in N
unless you add one. The record and point ports use the horizontal layers M4
and M6 on the west and east edges, and the south pins use the vertical layer
M5, so a turn by 90 degrees puts every pin on the wrong kind of layer for its
edge. The other orientations are possible with the consequences below.

.. list-table::
   :header-rows: 1
   :widths: 12 70 12

   * - Orientation
     - Effect
     - Use
   * - N (R0)
     - As signed off.
     - yes
   * - FN (MY)
     - The record port is on the east edge and the point port on the west.
       The bit order along each edge is kept, and the south pins run in
       reverse order. The M9 straps move, so the bump lattice must be
       mirrored with the copy and the drop analysed again.
     - with care
   * - FS (MX)
     - The bit order on the west and east edges is reversed (bit 0 at the
       top), and the clock, APB and test pins are on the north edge. The
       bump rows must move with the copy and the drop be analysed again.
     - with care
   * - S (R180)
     - Both of the above.
     - with care
   * - R90, R270
     - The M4 and M6 pins would lie on the north and south edges, and the
       rows of the block would run north to south.
     - no

Note that in FN a copy's ``VDD`` straps fall 0.06 um from the positions of
the ``VSS`` straps of a copy in N. A bump lattice laid out for copies in N
therefore puts the wrong rail on a mirrored copy.

Pins
====

Every signal pin is a rectangle on the die edge: 0.069 x 0.032 um on M6,
0.084 x 0.024 um on M4 and 0.024 x 0.084 um on M5. Buses run in bit order,
bit 0 first, from south to north on the west and east edges and from west to
east on the south edge. The groups follow each other in the order of the
table. The function of each port is given in the document Interface of
trisoup_recon, section Ports.

Run 23 layout (make port-report), pins read from the final DEF, with
positions at pin centres:

======  ===============================================  =====  ====================  ==========
Edge    Pins, in order                                   Layer  Span (um)             Pitch (um)
======  ===============================================  =====  ====================  ==========
west    ``s_axis_tdata[0]`` to ``[255]``,                M6     y 29.200 to 62.096    0.128
        ``s_axis_tvalid``, ``s_axis_tready``
east    ``m_axis_tdata[0]`` to ``[191]``,                M4     y 3.084 to 24.012     0.096
        ``m_axis_tkeep[0]`` to ``[23]``,
        ``m_axis_tlast``, ``m_axis_tvalid``,
        ``m_axis_tready``
south   ``clk``                                          M5     x 155.148
south   ``apb_pclk``, ``apb_presetn``, ``apb_psel``,     M5     x 210.012 to 241.884  0.384
        ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
        ``apb_pwdata``, ``apb_prdata``, ``apb_pready``,
        ``apb_pslverr``, ``rst_n``
south   ``test_mode``, ``scan_en``,                      M5     x 243.036 to 255.708  0.384
        ``scan_in[0]`` to ``[15]``,
        ``scan_out[0]`` to ``[15]``
======  ===============================================  =====  ====================  ==========

The layout flow fixes the edges, layers and order of every group, and it
places the south pins itself. ``clk`` stays within 0.5 um of the middle of
the south edge (154.71 um). The control group starts at x = 210 um and the
test group at x = 243 um, each in bit order at every eighth M5 track
(0.384 um), east of the south triangle buffer. No pin is placed under the
banks, because pins there left global route one track over capacity in
run 19. The west and east groups are placed by the pin placer within their
edge, group and order limits, so take their positions from the LEF of the
layout you integrate.

Timing at the boundary
======================

Reference point
---------------

Every port budget of the block counts from the mean clock arrival at its
registers, not from the clock pin. Balance the chip's clock tree so that the
registers of the decoder and of the point writer are clocked at that mean
arrival, and treat the block's ``clk`` pin as a clock sink with the insertion
delay below. A neighbour clocked later than that mean loses the difference
from its share of the budget, and one clocked earlier loses it from the hold
margins given in `Hold at the ports`_.

Run 23 layout (make port-report), clock arrival at the register clock pins
after the clock tree, midway between early and late, from the SPEF of the
sign-off extraction. Each corner and mode was timed in a session of its
own, with the functional SDC and, for the rows marked shift, the shift SDC.
The rows of a port group give the registers that its paths start or end
at.

=============================  ======================  ======================
Registers                      SS, mean (min to max)   FF, mean (min to max)
=============================  ======================  ======================
every ``clk`` register         269.9 (256.9 to 292.9)  161.5 (149.2 to 173.7)
every ``apb_pclk`` register    110.8 (109.4 to 111.7)  65.5 (64.1 to 66.8)
record inputs, registers       263.1 (260.8 to 271.7)  160.8 (158.8 to 163.7)
record inputs, buffer macros   267.3 (264.8 to 268.8)  159.4 (158.5 to 161.1)
``s_axis_tready``              264.4                   158.8
point outputs                  263.4 (260.1 to 265.2)  157.8 (156.3 to 159.0)
``m_axis_tready``              260.8 (260.4 to 261.0)  157.4 (156.9 to 157.6)
``scan_in`` (shift)            265.4 (257.8 to 273.0)  159.4 (155.4 to 162.9)
``scan_out`` (shift)           272.8 (264.0 to 283.4)  164.2 (155.3 to 169.0)
APB inputs                     110.7 (109.4 to 111.6)  65.4 (64.1 to 66.3)
APB outputs                    111.1 (110.6 to 111.6)  65.8 (65.3 to 66.3)
APB inputs (shift)             257.6 (256.3 to 258.4)  155.2 (154.0 to 156.1)
APB outputs (shift)            257.9 (257.5 to 258.4)  155.6 (155.1 to 156.1)
=============================  ======================  ======================

All times are in ps from the edge at the pin. Every macro clock pin and 76
register groups are clocked through clock gates (see the specification,
section Clock gating), and the rows include the gated registers. Each macro
clock gate joins the tree where its macro's pins arrive at the mean of the
``clk`` registers at SS and FF (see the specification, section Clock
balance). In run 23 every group of macro clock pins arrives within -20.9 to
+15.6 ps of that mean at SS and within -17.6 to +6.4 ps at FF. The
``rclk`` and ``wclk`` pins of the record buffer's four register files
arrive between 5.5 and 0.4 ps before the mean at both corners, and the
``wclk`` pins are the row of the buffer macros above. The record data into
the macros still has the least hold margin of the port at FF (see
`Hold at the ports`_). The rows for every ``clk`` and ``apb_pclk``
register leave out the macros, whose clock pins are given with their port
group. In shift the control domain is clocked from ``clk`` through its
clock mux, so its registers arrive with the ``clk`` tree.

Budgets
-------

The other side's share is the part of the cycle that the chip must meet
outside the block, and the block took the rest. The block's share also
carries the clock uncertainty. Minimum delays are 0 at every port.

=====================================  ======  =========  =============================  ==========
Ports                                  Mode    Direction  Other side's share             Block's
=====================================  ======  =========  =============================  ==========
``s_axis_tdata``, ``s_axis_tvalid``    func    input      280 ps, decoder clock-to-      429 ps
                                                          output and wire
``s_axis_tready``                      func    output     280 ps, wire and decoder       429 ps
                                                          setup
``m_axis_tdata``, ``m_axis_tkeep``,    func    output     355 ps, channel and writer     354 ps
``m_axis_tlast``, ``m_axis_tvalid``                       setup
``m_axis_tready``                      func    input      355 ps, writer and channel     354 ps
``apb_*`` inputs                       func    input      4.5 ns of 10 ns                5.5 ns
``apb_prdata``, ``apb_pready``,        func    output     4.5 ns of 10 ns                5.5 ns
``apb_pslverr``
``scan_in``, ``scan_en``               func    input      280 ps (scan multiplexers      429 ps
                                                          only)
``scan_out``                           func    output     280 ps (chain ends only)       429 ps
every port                             shift   both       2.0 ns of 10 ns on ``clk``     8.0 ns
=====================================  ======  =========  =============================  ==========

The block was also timed with these conditions, which the chip must keep:

* every input driven by ``BUFx2_ASAP7_75t_R`` or a stronger driver
* every output loaded with at most 4 fF, and the point port with at most
  10 fF
* clock uncertainty of 21 ps (setup) and 8 ps (hold) on ``clk``, and 300 ps
  and 8 ps on ``apb_pclk``, which must cover the chip's jitter
* 5% on-chip variation on every cell and wire, and 10% on the macros

Margins at the ports
--------------------

Run 23 layout (make port-report), worst slack of each port group with the
budgets above, from the SPEF of the sign-off extraction at each corner. The
scan ports are given in shift, the rest in func.

=====================  ==========  ==========  ==========  ==========
Ports                  Setup, SS   Hold, SS    Setup, FF   Hold, FF
=====================  ==========  ==========  ==========  ==========
record inputs          5.7         66.4        188.0       11.8
``s_axis_tready``      200.9       107.2       295.8       55.4
point outputs          64.5        54.7        173.7       25.2
``m_axis_tready``      27.8        97.9        180.1       38.0
APB inputs             4463.1      52.0        4829.2      20.9
APB outputs            4994.6      103.6       5099.1      44.5
``scan_in``            7683.3      58.0        7835.2      16.1
``scan_out``           7666.9      82.5        7811.4      35.7
=====================  ==========  ==========  ==========  ==========

Slacks are in ps. The record inputs have the least setup margin at SS, at
the write data of the record buffer's macros (``wdata_in`` of part 3), and
``m_axis_tready`` comes next, at the point scan's register
``m_axis_tvalid``. Do not add delay on the decoder's side beyond its 280 ps,
or in the channel beyond the writer's 355 ps.

Hold at the ports
-----------------

Every input was timed for hold with a minimum input delay of 0, counted from
the block's mean clock arrival. A signal at an input must therefore not
change before the block's registers are clocked. This holds for a neighbour
register whose clock is balanced to the block's mean arrival, and the hold
slacks above give what is left at FF. In run 23 the least is 11.8 ps on
the record data into the write data of the record buffer's macros (part 0),
and 16.1 ps on the scan inputs.

The record port meets hold at FF with an ideal driver as well. The
sessions that write the timing models drive the inputs ideally, because a
driving cell there would be folded into every arc of the model, and the
layout's hold repair was run with these constraints at FF too, with a
margin of 10 ps. At FF those sessions read a hold slack of +10.6 ps (func)
and +12.3 ps (shift) over every path of the block in run 23, and a chip
session that drives the models' inputs ideally will read the same. In
run 20 they read -5.6 ps and -6.7 ps on ``s_axis_tdata`` into the write
data of ``u_record_buffer.g_part[3]``. The record port's hold therefore no
longer depends on the decoder's drive. The SDC still states
``BUFx2_ASAP7_75t_R`` as the input driver, because the block was signed off
with it.

The scan inputs need care in the chip, because they are driven from the
tester or a test controller and not from a balanced neighbour. In shift, the
data at ``scan_in`` must arrive no earlier than the block's mean clock
arrival of the same edge (161.5 ps after the ``clk`` pin at FF, run 23),
so add hold delay on the chip's side where its scan path is shorter than
its clock path to the block. With the stated driver the least hold slack on
the scan inputs is 16.1 ps at FF, into the scan input of
``u_apb_regs.prdata[23]`` (run 23). With ideal inputs, the shift model's
own session at FF reads at least +12.3 ps on every path in run 23, so every
scan input meets hold there as well (run 20: worst ``scan_in[14]``,
+4.0 ps).

Every output was timed with a minimum output delay of 0. An output changes
roughly the hold slack above plus the 8 ps hold uncertainty after the
block's mean clock arrival, or later (about 33 ps at FF on the point port
in run 23). The chip's receiving register must meet its own hold with that.

Exceptions outside the Liberty models
-------------------------------------

The Liberty models are written by ``write_timing_model``, which drops
exceptions that have ``-through`` or ``-to``. A model also holds only one
mode. Apply the following at the chip:

=======================================  ===================================================
Constraint in the block's SDC            What you must do at the chip
=======================================  ===================================================
``set_case_analysis`` on ``test_mode``   Select the mode. Use the func models with
and ``scan_en`` (0 in func, 1 in shift)  ``test_mode`` and ``scan_en`` at 0, and the shift
                                         models with both at 1. Neither pin has a timing
                                         arc in any model.
``set_max_delay 2000 -from scan_in*``    In func, the chains whose first flop is in the
``-to [get_clocks apb_pclk]``            control domain (``scan_in[9]`` and ``[10]`` in
                                         run 23) have setup arcs against ``apb_pclk``.
                                         Declare the scan inputs false paths in func, or
                                         give them the same 2 ns bound.
``set_max_delay 625`` and                Both resets are asynchronous and are synchronized
``set_false_path -hold`` from ``rst_n``  inside the block. The models show setup arcs
and ``apb_presetn``                      against ``clk`` and ``apb_pclk``. Declare both
                                         resets false paths at the chip and meet only their
                                         minimum length.
``set_max_delay -ignore_clock_latency``  The crossings between ``clk`` and ``apb_pclk`` are
and ``set_false_path -hold`` between     inside the block. Declare the two clocks
``clk`` and ``apb_pclk``                 asynchronous at the chip.
=======================================  ===================================================

The block has no multicycle paths. ``scan_en`` has no timed path in either
mode, because each mode holds it constant. In run 23 (make port-report, with
the case on ``scan_en`` lifted) it reaches its farthest scan flop 1.28 ns
(SS) and 0.62 ns (FF) after it changes at the pin. Switch it only while
``clk`` is stopped or at least one shift cycle (10 ns) ahead of the first
edge that uses it.

Clocks, resets and test
=======================

Clocks and modes
----------------

==========  ===========  ====================  =========================================
Clock       Mode         Period                Drives
==========  ===========  ====================  =========================================
clk         func         709 ps (1.41 GHz)     every register but the control domain
apb_pclk    func         10 ns, asynchronous   the APB slave and its registers
clk         shift        10 ns (100 MHz)       every register, the control domain
                                               through its clock mux
==========  ===========  ====================  =========================================

==========  ===============  ==============  ==========================================
Mode        ``test_mode``    ``scan_en``     Note
==========  ===============  ==============  ==========================================
func        0                0               ``apb_pclk`` clocks the control domain
shift       1                1               both internal resets held inactive,
                                             ``apb_pclk`` unused
==========  ===============  ==============  ==========================================

``test_mode`` is static. Set it before the clocks start and change it only
with both clocks stopped.

Resets
------

Each reset is synchronized into its own domain, on assertion as well as on
release. You can assert and release the two resets in any order and at any
time, and each may be asserted alone. Because the assertion is synchronized
too, a reset takes effect only while its clock runs, so keep the clock
running for the whole minimum length. Keep ``clk`` running while
``apb_presetn`` is asserted as well. The clk side sees an APB reset drop a
pending send only through its synchronizer, and with ``clk`` stopped it can
take that send, or a hold register that a new send is loading, at the first
edge after ``clk`` restarts (see the specification, section Crossings).

===============  ==================  ===================================================
Reset            Minimum length      Effect of this reset alone
===============  ==================  ===================================================
``rst_n``        4 ``clk`` cycles    Every ``clk`` register is reset and blocks in
                                     flight are lost. The settings are then fetched
                                     again from the APB side.
``apb_presetn``  4 ``apb_pclk``      The APB registers return to their reset values.
                 cycles              The ``clk`` side keeps its settings and runs on.
===============  ==================  ===================================================

After ``rst_n`` is released, ``s_axis_tready`` stays low while the bitmap is
cleared (32 cycles) and the settings are fetched. The handshakes and the
settings are described in the specification, section Clocks, resets and
settings.

Scan chains
-----------

Every flop is a scan flop (``SDFH`` cells) on one of 16 chains, with
``SE`` on ``scan_en``. The chains are stitched by location in vertical
stripes of equal flop count. ``SDFH`` has only an inverted output, so the
data inverts at every stage, and a chain of odd length returns the shifted
stream inverted. No chain ends on a synchronizer stage or in the control
domain.

Run 23 layout. Each chain was followed in the routed netlist from its
``scan_out`` back to its ``scan_in`` (make port-report), and a stream was
shifted through every chain of the routed netlist in simulation, which
measured each chain's length and inversion. A chain inverts where the count
of its flops and inverters is odd. The last column gives the domain of the
chain's first flop in func. The scan pins are on M5 on the south edge, at
the positions of the final DEF.

=====  ========  =========  ====================  ====================  =========
Chain  Flops     Inverts    ``scan_in`` x (um)    ``scan_out`` x (um)   First flop
=====  ========  =========  ====================  ====================  =========
0      1,330     no         243.804               249.948               clk
1      1,331     yes        244.188               250.332               clk
2      1,331     yes        244.572               250.716               clk
3      1,330     no         244.956               251.100               clk
4      1,331     yes        245.340               251.484               clk
5      1,331     yes        245.724               251.868               clk
6      1,330     no         246.108               252.252               clk
7      1,331     yes        246.492               252.636               clk
8      1,331     yes        246.876               253.020               clk
9      1,330     no         247.260               253.404               control
10     1,331     yes        247.644               253.788               control
11     1,331     yes        248.028               254.172               clk
12     1,330     no         248.412               254.556               clk
13     1,331     yes        248.796               254.940               clk
14     1,331     yes        249.180               255.324               clk
15     1,331     yes        249.564               255.708               clk
=====  ========  =========  ====================  ====================  =========

A shift through every chain takes 1,331 cycles. In run 23 the 16 chains
hold all 21,291 flops. With four copies the chip has 64 such chains, unless
it joins them.

The scan work covers shift only: the scan flops, the 16 chains, the shift
mode timed at SS and FF at 100 MHz, and a shift of a stream through every
chain of the routed netlist. Capture is not covered. No capture timing was
run, no ATPG patterns exist, and the fault coverage is unknown. The 38 SRAM
macros are not on any chain and have no test of their own.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, with no power switch. Its
power pins are the 1.8 um straps of its M9 mesh, which run the height of the
core at a pitch of 6.4 um for each rail, ``VDD`` centred at
x = 9.08 + 6.4 k um and ``VSS`` at x = 5.88 + 6.4 k um. Connect the chip's
supply to these straps from above M9.

Supply feed
-----------

The drop analysis fed the block from the chip's bumps on a 28.8 um lattice,
whose rows alternate their rails. The chip must provide these bumps, or a
feed at least as dense and as close to the straps:

==========================  ==============================  ==============================
Row (y)                     ``VDD`` bumps (x, um)           ``VSS`` bumps (x, um)
==========================  ==============================  ==============================
19.2, 76.8, 134.4 um        9.08 + 57.6 i, 6 bumps          37.88 + 57.6 i, 5 bumps
48.0, 105.6 um              41.08 + 57.6 i, 5 bumps         12.28 + 57.6 i, 6 bumps
==========================  ==============================  ==============================

Each bump has a pad of 14.4 um square, which must join the three M9 straps of
its own rail that lie under it (two for the ``VDD`` bumps at x = 9.08 um,
which have no strap 6.4 um further west). The analysis fed each pad at five points 3.2 um apart along each of
those straps. That gives 28 ``VDD`` and 27 ``VSS`` bumps, with 405 feed
points on each rail.

Run 23 layout, drop analysis of the sign-off run (power of the workload run
at TT, 0.7 V):

================================  ==============================================
Figure                            Value
================================  ==============================================
power, logic                      41.9 mW
power, macros as sign-off counts  61.8 mW (the kit Liberty's power, 11.0 mW, plus
                                  the limits' figure at one read per cycle)
power, macros as estimated by     50.8 mW
the specification
power analysed                    103.7 mW, the larger total
current per rail                  148 mA
current per feed point, average   0.37 mA
current per bump, average         5.3 mA ``VDD``, 5.5 mA ``VSS``
static drop, ``VDD``              0.59% (4.10 mV)
static drop, ``VSS``              0.49% (3.40 mV)
limit                             2% per rail
================================  ==============================================

The drop is counted from the feed points, which the analysis held at the
supply voltage. Any drop in the chip's own grid, bumps and package up to
those points adds to the block's figure. The macro power is an estimate from
the macros' typical views and the limits' figure at one read per cycle, so
the drop is an estimate as well.

The figures above hold for the workload run, in which the clock gates hold
the macro clocks and the gated registers still in most cycles. Run 15
(release 1.1) clocked every macro in every cycle and read 1.44% at
300.3 mW on the same grid and feed. That drop bounds the drop of any
workload whose data activity at each instance is at most that of the
workload run, because with every gate open each instance draws what it drew
in run 15, plus the gates' own power (see the specification, section Clock
gating). It does not bound a workload with more data switching than the
workload run, which neither run 15 nor run 23 analysed.

Routing over the block
----------------------

The block uses M1 to M7 for its signals and M8 and M9 for its power mesh. Its
abstract blocks every layer from M1 to M9 over the whole outline, so route no
chip signal over it. The chip's power reaches the block only through the M9
straps. The obstructions reach the outline on the pin layers as well, so
each chip wire must end on its pin at the outline. No chip-level router has
read the abstract yet.

Views
=====

``make views`` writes the hand-off views to ``build/views/``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Corner, mode
     - Contents and what it leaves out
   * - ``trisoup_recon.gds``
     - all
     - Merged layout. The SRAM macros are empty cells, because the kit's
       macros have no layout.
   * - ``trisoup_recon.lef``
     - all
     - Abstract with the outline, the signal pins and the M9 power straps.
       Obstructions cover the whole outline on every layer (M1 to M9 and the
       threshold layers). It has no ``SYMMETRY`` statement.
   * - ``trisoup_recon_func_slow.lib``
     - SS, func
     - Timing model with ``test_mode`` and ``scan_en`` at 0.
   * - ``trisoup_recon_func_fast.lib``
     - FF, func
     - As above, at FF.
   * - ``trisoup_recon_shift_slow.lib``
     - SS, shift
     - Timing model with ``test_mode`` and ``scan_en`` at 1 and ``clk`` at
       100 MHz.
   * - ``trisoup_recon_shift_fast.lib``
     - FF, shift
     - As above, at FF.
   * - ``trisoup_recon.v``
     - all
     - Routed netlist without fill, decap and tap cells.
   * - ``trisoup_recon_lvs.v``
     - all
     - Routed netlist with every cell and the supplies, for LVS.
   * - ``trisoup_recon.spef``
     - SS and FF
     - Parasitics of the routed block. The kit has one set of extraction
       rules, which serves both corners.
   * - ``trisoup_recon_func.sdc``
     - func
     - The block's own constraints.
   * - ``trisoup_recon_shift.sdc``
     - shift
     - The block's own constraints.

Every Liberty model is written in a session of its own, with one corner's
libraries loaded and from the block's SDC without its driving cells, so the
chip's own drivers apply. Each model holds one mode. Apply the constraints
listed in `Exceptions outside the Liberty models`_ at the chip, because the
models do not carry them.

The kit's SRAM macros have one typical Liberty view, which served both
corners under the SDC's 10% macro derates. Paths through the macros, and
every model arc that passes one, are therefore estimates, and so are the
power and the drop. The SDC files source the sign-off helper that defines
the mean clock arrival, so read them only where that helper is installed,
or replace the reference with the arrivals given in `Reference point`_.

The 1.6 GHz layout (run 43)
===========================

Run 43 lays out the RTL of the 1.6 GHz grade with ``clk`` at 625 ps, in the
same outline, with the same pins, edges and port budgets in ps: the
decoder's 280 ps on the record port and the channel's 355 ps on the point
port are absolute, so the block's share of each is 84 ps shorter than at
709 ps (345 and 270 ps, clock uncertainty included). That layout is not a
release: ``signoff/pending`` lists its global route, the timing models'
hold and the ray rate of dense edge-16 blocks, and release 1.2.1 above
stays the part to integrate. The figures below let a chip plan for the
faster grade.

Run 43 layout (make port-report), worst slack of each port group, in ps,
with the budgets above, from the SPEF of the sign-off extraction at each
corner; the scan ports in shift, the rest in func. The register mean clock
arrival is 286.2 ps at SS and 170.0 ps at FF.

=====================  ==========  ==========  ==========  ==========
Ports                  Setup, SS   Hold, SS    Setup, FF   Hold, FF
=====================  ==========  ==========  ==========  ==========
record inputs          35.7        55.3        148.2       14.7
``s_axis_tready``      36.3        179.5       165.6       95.1
point outputs          47.1        59.6        136.1       25.2
``m_axis_tready``      8.5         54.8        114.7       24.9
APB inputs             4430.0      65.2        4829.9      23.1
APB outputs            4815.7      115.0       5015.3      50.0
``scan_in``            7705.8      34.2        7840.4      14.8
``scan_out``           7704.6      66.2        7828.3      19.3
=====================  ==========  ==========  ==========  ==========

``m_axis_tready`` has the least setup margin at SS, into the data register
``u_point_scan.m_axis_tdata[17]``, and the record inputs come next.

With the inputs driven ideally, as the timing models assume, the fast model
sessions read a worst hold slack of +6.0 ps (func) and +5.5 ps (shift) over
every path of the block, on the ready into the point port registers. That is
short of the 10 ps that the layout keeps for hold, because a chip's flat
timing can read a block's hold up to 6 ps worse than the block alone, and
``signoff/pending`` lists it as ``model_hold``. The ready's setup at SS and
its hold at FF leave a window of about 14 ps in this layout, and a hold cell
costs about twice its FF delay at SS, so the layout cannot add the delay.
Add at least 4.5 ps of delay at FF on ``m_axis_tready``, counted from the
block's mean clock arrival, for example by driving it through a cell no
faster than the stated driver ``BUFx2_ASAP7_75t_R``, with which the ready
reads +24.9 ps of hold at FF.

The views' boundary check compared 3,750 arcs of the four models with the
flat block. All but the reset inputs' setup, the setup of ``scan_in[10]``
in func, whose chain starts at a control register and whose bound into
the control domain the models leave out, and the hold of ``scan_in[5]`` at
SS, whose inner net the models lump into one pin load, agree within 5 ps.
