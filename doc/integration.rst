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
that produced it. Run 15 is the layout that ``make signoff`` built, and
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

Run 15 layout (make port-report), pins read from the final DEF, with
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
south   ``apb_pclk``, ``apb_presetn``, ``apb_psel``,     M5     x 144.684 to 152.652  0.096
        ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
        ``apb_pwdata``, ``apb_prdata``, ``apb_pready``,
        ``apb_pslverr``, ``rst_n``
south   ``clk``                                          M5     x 155.148
south   ``test_mode``, ``scan_en``,                      M5     x 191.532 to 194.700  0.096
        ``scan_in[0]`` to ``[15]``,
        ``scan_out[0]`` to ``[15]``
======  ===============================================  =====  ====================  ==========

The layout flow fixes the edges, layers and order of every group and puts
``clk`` within 2 um of the middle of the south edge (154.71 um). The
positions along an edge are chosen by the pin placer within those limits, so
take them from the LEF of the layout you integrate.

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

Run 15 layout (make port-report), clock arrival at the register clock pins
after the clock tree, midway between early and late, from the extracted
SPEF. Each corner and mode was timed in a session of its own, with the
functional SDC and, for the rows marked shift, the shift SDC. The rows of a
port group give the registers that its paths start or end at.

=============================  ======================  ======================
Registers                      SS, mean (min to max)   FF, mean (min to max)
=============================  ======================  ======================
every ``clk`` register         280.6 (269.8 to 296.1)  164.1 (156.3 to 174.6)
every ``apb_pclk`` register    154.4 (152.1 to 158.8)  87.8 (86.0 to 92.2)
record inputs, registers       280.5 (275.5 to 282.4)  163.1 (161.3 to 165.4)
record inputs, buffer macros   298.6 (294.0 to 302.5)  171.6 (167.0 to 174.9)
``s_axis_tready``              280.4                   161.5
point outputs                  278.7 (275.7 to 280.4)  163.1 (161.1 to 164.6)
``m_axis_tready``              278.1 (276.4 to 279.0)  162.7 (162.1 to 163.3)
``scan_in`` (shift)            281.0 (276.0 to 287.4)  164.3 (161.1 to 170.3)
``scan_out`` (shift)           281.4 (275.3 to 289.9)  165.4 (161.0 to 170.7)
APB inputs                     154.4 (152.5 to 155.7)  87.6 (86.0 to 88.9)
APB outputs                    154.4 (152.5 to 155.5)  87.6 (86.0 to 88.9)
APB inputs (shift)             275.4 (273.5 to 276.8)  159.8 (158.2 to 161.1)
APB outputs (shift)            275.4 (273.5 to 276.6)  159.8 (158.2 to 161.1)
=============================  ======================  ======================

All times are in ps from the edge at the pin. The record buffer's write
clock pins (``wclk`` of the four register files) arrive 13 to 22 ps after
the mean at SS (run 15), so the record data into the macros has less setup
margin than the rest of the port. The rows for every ``clk`` and
``apb_pclk`` register leave out the macros, whose clock pins are given with
their port group. In shift the control
domain is clocked from ``clk`` through its clock mux, so its registers
arrive with the ``clk`` tree.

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

Run 15 layout (make port-report), worst slack of each port group with the
budgets above, from the extracted SPEF at each corner. The scan ports are
given in shift, the rest in func.

=====================  ==========  ==========  ==========  ==========
Ports                  Setup, SS   Hold, SS    Setup, FF   Hold, FF
=====================  ==========  ==========  ==========  ==========
record inputs          5.8         34.2        187.1       21.9
``s_axis_tready``      158.4       194.0       255.9       91.0
point outputs          35.2        71.9        159.4       30.1
``m_axis_tready``      68.2        64.0        201.0       27.2
APB inputs             4338.5      52.0        4781.3      24.4
APB outputs            4927.5      120.6       5068.5      58.4
``scan_in``            7599.7      45.1        7800.6      14.6
``scan_out``           7654.3      102.1       7784.5      51.7
=====================  ==========  ==========  ==========  ==========

Slacks are in ps. The record inputs have the least setup margin at SS. They
end at the write data pins of the record buffer, so do not add delay on the
decoder's side beyond its 280 ps.

Hold at the ports
-----------------

Every input was timed for hold with a minimum input delay of 0, counted from
the block's mean clock arrival. A signal at an input must therefore not
change before the block's registers are clocked. This holds for a neighbour
register whose clock is balanced to the block's mean arrival, and the hold
slacks above give what is left at FF. In run 15 the least is 14.6 ps on
the scan inputs and 21.9 ps on the record data into the record buffer.

The scan inputs need care in the chip, because they are driven from the
tester or a test controller and not from a balanced neighbour. In shift, the
data at ``scan_in`` must arrive no earlier than the block's mean clock
arrival of the same edge (164 ps after the ``clk`` pin at FF, run 15), so
add hold delay on the chip's side where its scan path is shorter than its
clock path to the block.

Every output was timed with a minimum output delay of 0. An output changes
roughly the hold slack above plus the 8 ps hold uncertainty after the
block's mean clock arrival, or later (about 38 ps at FF on the point port
in run 15). The chip's receiving register must meet its own hold with that.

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
``set_max_delay 2000 -from scan_in*``    In func, the chain whose first flop is in the
``-to [get_clocks apb_pclk]``            control domain (``scan_in[9]`` in run 15) has a
                                         setup arc against ``apb_pclk``. Declare the
                                         scan inputs false paths in func, or give them the
                                         same 2 ns bound.
``set_max_delay 709`` and                Both resets are asynchronous and are synchronized
``set_false_path -hold`` from ``rst_n``  inside the block. The models show setup arcs
and ``apb_presetn``                      against ``clk`` and ``apb_pclk``. Declare both
                                         resets false paths at the chip and meet only their
                                         minimum length.
``set_max_delay -ignore_clock_latency``  The crossings between ``clk`` and ``apb_pclk`` are
and ``set_false_path -hold`` between     inside the block. Declare the two clocks
``clk`` and ``apb_pclk``                 asynchronous at the chip.
=======================================  ===================================================

The block has no multicycle paths. ``scan_en`` has no timed path in either
mode, because each mode holds it constant. In run 15 (make port-report, with
the case on ``scan_en`` lifted) it reaches its farthest scan flop 1.80 ns
(SS) and 0.89 ns (FF) after it changes at the pin. Switch it only while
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
running for the whole minimum length.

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

Run 15 layout (make port-report). Each chain was followed in the routed
netlist from its ``scan_out`` back to its ``scan_in``, and it inverts where
the count of its flops and inverters is odd. The last column gives the
domain of the chain's first flop in func. The scan pins are on M5 on the
south edge, at the positions of the final DEF.

=====  ========  =========  ====================  ====================  =========
Chain  Flops     Inverts    ``scan_in`` x (um)    ``scan_out`` x (um)   First flop
=====  ========  =========  ====================  ====================  =========
0      1,330     no         191.724               193.260               clk
1      1,331     yes        191.820               193.356               clk
2      1,331     yes        191.916               193.452               clk
3      1,330     no         192.012               193.548               clk
4      1,331     yes        192.108               193.644               clk
5      1,331     yes        192.204               193.740               clk
6      1,330     no         192.300               193.836               clk
7      1,331     yes        192.396               193.932               clk
8      1,331     yes        192.492               194.028               clk
9      1,330     no         192.588               194.124               control
10     1,331     yes        192.684               194.220               clk
11     1,331     yes        192.780               194.316               clk
12     1,330     no         192.876               194.412               clk
13     1,331     yes        192.972               194.508               clk
14     1,331     yes        193.068               194.604               clk
15     1,331     yes        193.164               194.700               clk
=====  ========  =========  ====================  ====================  =========

A shift through every chain takes 1,331 cycles. In run 15 the 16 chains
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

Run 15 layout, drop analysis of the sign-off run (power of the workload run
at TT, 0.7 V):

================================  ==============================================
Figure                            Value
================================  ==============================================
power, logic                      54.9 mW
power, macros as sign-off counts  245.5 mW (the kit Liberty's internal power plus
                                  the limits' figure at one read per cycle)
power, macros as estimated by     50.8 mW
the specification
power analysed                    300.3 mW, the larger total
current per rail                  429 mA
current per feed point, average   1.06 mA
current per bump, average         15.3 mA ``VDD``, 15.9 mA ``VSS``
static drop, ``VDD``              1.41% (9.85 mV)
static drop, ``VSS``              1.44% (10.1 mV)
limit                             2% per rail
================================  ==============================================

The drop is counted from the feed points, which the analysis held at the
supply voltage. Any drop in the chip's own grid, bumps and package up to
those points adds to the block's figure. The macro power is an estimate from
the macros' typical views at one read per cycle, so the drop is an estimate
as well.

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
