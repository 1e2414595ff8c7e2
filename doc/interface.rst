.. ===========================================================================
.. interface.rst: Emporia-WVD ports and registers
.. ===========================================================================

===================================
Emporia-WVD interface specification
===================================

.. sectnum::

Overview
========

Emporia-WVD has three asynchronous clock domains, each with its own reset:
``clk_core`` (81 MHz) for decoding, ``clk_mem`` (100 MHz) for the two
AXI4-Stream ports, and ``pclk`` (40 MHz) for the APB4 registers. The stream
format, the decoding rules and the output beat format are given in the
Emporia-WVD block specification; this document gives what is seen at each
port and register, and the outcome wherever two requests can meet on one
address or resource.

Ports
=====

Table 1 lists every port of ``emporia_wvd``.

Table 1. Ports

==================  ====  =====  ========  ===================================
port                dir   width  clock     function
==================  ====  =====  ========  ===================================
clk_core            in    1      -         core clock, 81 MHz
rst_core_n          in    1      -         core reset, active low
clk_mem             in    1      -         stream clock, 100 MHz
rst_mem_n           in    1      -         stream reset, active low
pclk                in    1      -         APB clock, 40 MHz
presetn             in    1      -         APB reset, active low
s_axis_tdata        in    64     clk_mem   input stream bytes, byte 0 first
s_axis_tkeep        in    8      clk_mem   a low bit reads its byte as 0x00
s_axis_tlast        in    1      clk_mem   counted in ``INPUT_PACKETS``
s_axis_tvalid       in    1      clk_mem   input beat valid
s_axis_tready       out   1      clk_mem   input beat accepted
m_axis_tdata        out   64     clk_mem   2x2 sample block or descriptor
m_axis_tvalid       out   1      clk_mem   output beat valid
m_axis_tready       in    1      clk_mem   output beat accepted
m_axis_tlast        out   1      clk_mem   last beat of a TH section
m_axis_tuser        out   1      clk_mem   1 for a descriptor beat
m_axis_tdest        out   1      clk_mem   frame (or field) of the beat
apb_psel            in    1      pclk      APB4 select
apb_penable         in    1      pclk      APB4 enable
apb_pwrite          in    1      pclk      APB4 write
apb_paddr           in    12     pclk      byte address
apb_pwdata          in    32     pclk      write data
apb_pstrb           in    4      pclk      write byte strobes
apb_pprot           in    3      pclk      protection, ignored
apb_prdata          out   32     pclk      read data
apb_pready          out   1      pclk      low only while in reset
apb_pslverr         out   1      pclk      error response
irq                 out   1      pclk      interrupt, level, active high
scan_en             in    1      -         scan shift enable
test_mode           in    1      -         resets from pins, clock gates open
scan_in             in    8      -         scan chain inputs
scan_out            out   8      -         scan chain outputs
==================  ====  =====  ========  ===================================

The resets are asserted asynchronously and released synchronously inside the
block. ``scan_en`` and ``test_mode`` must be 0 in functional operation.

Input stream
============

``s_axis`` follows AXI4-Stream: a beat transfers at a rising ``clk_mem``
edge with ``s_axis_tvalid`` and ``s_axis_tready`` both high. The input FIFO
holds 8 beats and the input slice one more. The core takes beats only while
a pair is in progress, so with the decoder idle up to 9 beats are accepted and
``s_axis_tready`` then stays low. ``s_axis_tready`` is low while ``rst_mem_n``
or ``rst_core_n`` is asserted and until the FIFO flush has ended, so no beat is
accepted by logic in reset. The upstream may change or drop an unaccepted beat
without harm, since a beat counts only when it is accepted.

At 5:1 compression a section takes 72 beats, 7% of the port.

Output stream
=============

``m_axis`` follows AXI4-Stream. The output slice holds a presented beat
(``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tuser``,
``m_axis_tdest`` unchanged) until ``m_axis_tready`` takes it; only
``rst_mem_n`` clears it. Beats of one TH section are sent in the order of the
block specification, section 5.3.

A TH section sends 968 beats (960 data and 8 descriptors) in about 960 core
cycles, so the port is busy about 82% of ``clk_mem`` cycles for 11.9 us and
then idles through the next TL section. Backpressure is allowed on any beat.
While ``m_axis_tready`` is low the 16-beat output FIFO fills and then the
level-1 pass stalls; no beat is lost or repeated. Backpressure at a side swap
delays the swap until the level-1 pass has sent its last beat, and the
decoders keep filling the other side meanwhile.

Registers
=========

Registers are 32 bits wide at word addresses. Table 2 gives the register
map of the RTL, which releases 1.2 and 1.3 share. An access to an address
not in the table, or a write to a read-only register, gives ``apb_pslverr``
= 1 and changes nothing; a read then returns 0.
``apb_pstrb`` selects the bytes written; ``apb_pprot`` is ignored. A read
returns the register as it stands at the end of its setup phase. Every
transfer completes with no wait state, except while the register file leaves
reset: ``apb_pready`` is low during ``presetn`` and for two ``pclk`` cycles
after it rises, so an access started then waits and completes normally.

Table 2. Register map

=======  ==============  ====  =================================================
address  name            type  fields
=======  ==============  ====  =================================================
0x000    ID              RO    0x57564402
0x004    CONTROL         RW    0 ``ENABLE``
0x008    FORMAT          RW    0 ``BAYER``, 1 ``INTERLACED``
0x00C    GEOMETRY        RW    3:0 ``TILES`` (1 to 8), 27:16 ``ROWS``
0x010    STATUS          RO    0 ``BUSY``
0x014    IRQ_STATUS      W1C   0 ``PAIR_DONE``, 1 ``HEADER_ERROR``,
                               2 ``DECODE_ERROR``, 3 ``ABORT``
0x018    IRQ_ENABLE      RW    3:0, as ``IRQ_STATUS``
0x01C    PAIR_COUNT      RO    15:0, pairs ended (each ``PAIR_DONE``)
0x020    SECTION_COUNT   RO    15:0, sections completed by the level-1 pass
0x024    ERROR_COUNT     WC    15:0, header and decode error events
0x028    INPUT_PACKETS   RO    15:0, input beats with ``s_axis_tlast``
=======  ==============  ====  =================================================

Reset values are 0, except ``GEOMETRY``, which resets to ``TILES`` = 8 and
``ROWS`` = 1080 (0x04380008). Bits outside the named fields read 0 and are
not stored. Counters wrap at 65,535.

``ERROR_COUNT`` is cleared by a write (type WC). Any write to 0x024 clears it
to 0 and completes with ``apb_pslverr`` = 0, whatever ``apb_pwdata`` and
``apb_pstrb`` hold, so the firmware can start a new count without
``presetn``, which would also clear ``FORMAT``, ``GEOMETRY`` and
``IRQ_ENABLE``. The write takes effect at the ``pclk`` edge that ends its
access phase, as every register write does.

Release 1.1 and earlier read ``ID`` as 0x57564401 and refuse a write to
``ERROR_COUNT`` with ``apb_pslverr`` = 1, leaving the count unchanged. The
count is then cleared only by ``presetn``.

Field rules
-----------

- ``FORMAT`` and ``GEOMETRY`` refuse writes with ``apb_pslverr`` = 1 while
  ``ENABLE`` or ``BUSY`` is set, and also when the value that the write would
  leave, with its byte strobes applied, has ``TILES`` 0 or above 8, or
  ``ROWS`` odd or 0. A refused write changes no field.
- ``ROWS`` is the rows of each picture (``R``), per Table 1 of the block
  specification. The core uses ``ceil(ROWS / 8)`` strips.
- ``BUSY`` is high while a pair is in progress or the core still sees
  ``ENABLE``. It follows the core with a delay of up to three ``pclk`` cycles.
- ``irq`` is the OR of ``IRQ_STATUS`` bits whose ``IRQ_ENABLE`` bit is set.
- ``ABORT`` is set when ``rst_core_n`` or ``rst_mem_n`` aborts a pair in
  progress.
- ``INPUT_PACKETS`` counts the input beats with ``s_axis_tlast`` that the
  core has taken from the input FIFO.

Requests that meet
==================

Table 3 gives the outcome wherever two requests can meet on one address or
resource.

Table 3. Meeting requests

==============================================  ===============================
case                                            outcome
==============================================  ===============================
two decoders write one band-buffer macro in     rotating priority; the other
one cycle                                       decoder holds its word and
                                                writes in a later cycle; order
                                                between units is free, as no
                                                two units share a word
a write and a read of one band-buffer, line-    never in one cycle; a read
buffer or output-buffer word                    requested in the cycle after
                                                the write returns the new data;
                                                the prepass reads a unit only
                                                after the unit is written
prepass and level-1 pass on one line buffer     the prepass waits until the
(after a dropped section)                       level-1 pass is done
APB write to ``FORMAT`` or ``GEOMETRY`` while   refused with ``apb_pslverr``;
the core uses it                                the core's copy is unchanged
APB write of ``ENABLE`` = 1 while a pair runs   the new pair waits until the
                                                running pair ends or aborts,
                                                and runs on ``FORMAT`` and
                                                ``GEOMETRY`` as they read when
                                                ``ENABLE`` was written, after
                                                ``presetn`` too
APB write of ``ENABLE`` = 0 while a pair runs   the pair finishes; no new pair
                                                starts unless resynchronization
                                                opens one
W1C write to ``IRQ_STATUS`` in the cycle an     the event wins: the bit stays
event sets the same bit                         set
write to ``ERROR_COUNT`` in the ``pclk`` cycle  the events are not lost: the
in which header or decode error events arrive   count after that cycle equals
                                                the error events that arrived
                                                in it
``presetn`` during a pair                       registers reset; the pair
                                                finishes on its copy, and
                                                ``BUSY`` reads 1 and
                                                ``FORMAT`` and ``GEOMETRY``
                                                refuse writes until it ends;
                                                events during the reset are
                                                lost
``rst_core_n`` during a transfer                ``s_axis_tready`` falls within
                                                two ``clk_mem`` edges; a beat
                                                presented on ``m_axis`` is held
                                                until taken; up to 3 beats
                                                already in the output FIFO may
                                                still leave; the pair aborts
``rst_mem_n`` during a transfer                 both slices clear, both FIFOs
                                                flush, the pair aborts
output backpressure at a side swap              the swap waits for the last
                                                beat of the level-1 pass; no
                                                beat is lost
==============================================  ===============================

After any reset ends, the first transfer on each port is accepted normally:
an APB access in the first ``pclk`` cycle after ``presetn`` rises completes
after the wait states above,
and input beats are accepted from the first ``clk_mem`` cycle in which
``s_axis_tready`` is high.
