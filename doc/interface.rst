==========================
Interface of trisoup_recon
==========================

Ports
=====

=====================  =====  ======  ===========  ==============================================
Port                   Dir    Width   Clock        Function
=====================  =====  ======  ===========  ==============================================
clk                    in     1                    main clock, 1.41 GHz (100 MHz in shift)
rst_n                  in     1       async        main reset, active low
apb_pclk               in     1                    control clock, 100 MHz, asynchronous to clk
apb_presetn            in     1       async        control reset, active low
s_axis_tdata           in     256     clk          record, one block per beat
s_axis_tvalid          in     1       clk          record valid
s_axis_tready          out    1       clk          record ready
m_axis_tdata           out    192     clk          four points of three 16-bit coordinates
m_axis_tkeep           out    24      clk          valid bytes, six per point
m_axis_tlast           out    1       clk          last beat of a block
m_axis_tvalid          out    1       clk          point beat valid
m_axis_tready          in     1       clk          point beat ready
apb_psel               in     1       apb_pclk     APB select
apb_penable            in     1       apb_pclk     APB enable
apb_pwrite             in     1       apb_pclk     APB write
apb_paddr              in     12      apb_pclk     APB byte address
apb_pwdata             in     32      apb_pclk     APB write data
apb_prdata             out    32      apb_pclk     APB read data
apb_pready             out    1       apb_pclk     APB ready
apb_pslverr            out    1       apb_pclk     APB error
scan_en                in     1       clk          scan shift enable
test_mode              in     1       static       test mode (scan)
scan_in                in     16      clk          scan chain inputs
scan_out               out    16      clk          scan chain outputs
=====================  =====  ======  ===========  ==============================================

The AXI4-Stream ports follow the AXI4-Stream protocol: a beat moves on a
rising edge of ``clk`` where valid and ready are both high, and a master
keeps valid and data stable until the beat moves.

Registers
=========

The APB slave has no wait states: ``apb_pready`` is high in the first cycle
of every access phase and in no other cycle. Read data and ``apb_pready``
come from registers, loaded at the end of the setup phase. An access that is
in progress while the control side is in reset waits with ``apb_pready``
low. It is answered in the first cycle after the reset ends, and a write is
then performed, so a ``CTRL.APPLY`` held through the reset sends the reset
values. Byte addresses not listed read as zero and answer with
``apb_pslverr`` set. A write to a read-only register is ignored and answers
with ``apb_pslverr`` set.

=======  ==========  ====  ==========  ===========================================================
Offset   Name        Type  Reset       Fields
=======  ==========  ====  ==========  ===========================================================
0x000    ID          RO    0x54524331  identification
0x004    LANES       RO    LANES       number of ray lanes
0x008    CTRL        RW    0           bit 0 APPLY: write 1 to send the settings; reads 1 until sent
                                       (a reload after ``rst_n`` does not set it)
0x00C    STATUS      RO    0           bit 0 SETTINGS_VALID, bit 1 IDLE, bit 2 RANGE_ERROR
0x010    BLOCK_EDGE  RW    1           bits 1:0 edge code: 0 is 4, 1 is 8, 2 is 16 (a write of 3
                                       leaves the field unchanged)
0x014    ORIGIN_X    RW    0           bits 15:0 frame origin x, in voxels
0x018    ORIGIN_Y    RW    0           bits 15:0 frame origin y
0x01C    ORIGIN_Z    RW    0           bits 15:0 frame origin z
0x020    LAYER_SIZE  RW    0x4040      bits 6:0 layer width, bits 14:8 layer height, in blocks
0x024    LATENCY     RO    0           bits 15:0 latency of the last block with triangles
0x028    BLOCKS      RO    0           bits 15:0 records accepted, bits 31:16 blocks sent
=======  ==========  ====  ==========  ===========================================================

Bits outside the fields read as 0, and writes to them are ignored.

A send carries the settings registers as they stand when its request rises.
That is the cycle after the ``CTRL.APPLY`` write, or, while another send is
still in progress, the cycle after that send's handshake has returned to
idle. Write the settings before ``CTRL.APPLY`` and not again until APPLY
reads 0. A setting written while APPLY reads 1 may miss the pending send,
and a second APPLY sends it.

Status registers
================

``STATUS``, ``LATENCY`` and ``BLOCKS`` are copies of counters and flags in
the ``clk`` domain. A status handshake refreshes the copies continuously,
once every six ``apb_pclk`` cycles at the nominal clocks, so a read shows
the clk side as it was three to nine ``apb_pclk`` cycles before the end of
the read's setup phase. Wait 100 ns after an event in the ``clk`` domain
before you read its effect.

==========================  ====================================================================
Field                       Value
==========================  ====================================================================
``STATUS.SETTINGS_VALID``   the clk side holds settings taken from a send since ``rst_n``
``STATUS.IDLE``             no block is between the record port and the point port
``STATUS.RANGE_ERROR``      a record since ``rst_n`` had ``bx`` or ``by`` outside the layer size
``LATENCY``                 for the last block with at least one triangle whose last triangle
                            was written before the snapshot, the number of ``clk`` cycles from
                            the edge at which its record was accepted to the edge at which its
                            last triangle was written, modulo 65,536
``BLOCKS[15:0]``            records accepted since ``rst_n``, modulo 65,536
``BLOCKS[31:16]``           blocks sent on the point port (``m_axis_tlast`` beats) since
                            ``rst_n``, modulo 65,536
==========================  ====================================================================

``LATENCY`` comes from a 16-bit acceptance stamp that travels with the
record and a 16-bit cycle counter, and wraps without any sign. A block that
waits 70,000 cycles, for example behind a stalled point port, reads as
4,464. A block without triangles leaves ``LATENCY`` unchanged. The
specification, section Latency, gives the figure for each case.

``rst_n`` clears all three registers on the clk side. The copies keep their
last values while ``rst_n`` holds the clk side in reset and for the 63
``clk`` cycles after it, and follow at the next refresh. ``apb_presetn``
resets the copies, and they take the clk side's values again at the first
refresh after the reset, which is never while ``clk`` is stopped.
