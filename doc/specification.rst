.. ===========================================================================
.. specification.rst: Emporia-WVD block specification
.. ===========================================================================

===============================
Emporia-WVD block specification
===============================

.. sectnum::

Design
======

Emporia-WVD decodes a wavelet-compressed raw video stream for the monitor
chip. Compressed sections arrive on a 64-bit AXI4-Stream port in the
``clk_mem`` domain and cross into ``clk_core`` through an asynchronous FIFO.
The stream front end finds the start codes, checks each section header and
hands the section's units to a bank of band decoders. The decoders write
quantized coefficients into one side of a ping-pong band buffer. The
dequantizer scales coefficients by the band quantizer as they are read. The
inverse transform runs three levels of the 2/6 integer wavelet, vertical step
then horizontal step, and a temporal Haar step rebuilds two frames (or two
fields) from the temporal-low and temporal-high pictures. The output packer
sends 2x2 sample blocks and row descriptors on a second 64-bit AXI4-Stream
port in ``clk_mem``. An APB4 register file on ``pclk`` sets the format and the
geometry and reports status.

The block is one level, ``emporia_wvd``, in sky130hd at 81 MHz, with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. Ports and registers are given in
the Emporia-WVD interface specification. The number of band decoders is the
parameter ``NUM_DECODERS`` (3 to 6, set to 4, see section 9).

Terms
-----

The following terms are used throughout.

==================  ==========================================================
term                meaning
==================  ==========================================================
channel             one of two full-width sample planes (``c`` = 0 or 1)
temporal band       TL (temporal low, ``t`` = 0) or TH (temporal high, 1)
picture             one channel of one temporal band, ``R`` rows by ``240 T``
                    columns
tile                240 columns of a picture (``T`` tiles, 1 to 8)
strip               8 rows of a tile (``S`` = ceil(R / 8) strips)
section             one strip of one tile of one channel of one temporal band
unit                one row of one wavelet band of a section
pair                all sections of one frame pair or one interlaced frame
==================  ==========================================================

Picture format
==============

Samples are 12 bits, carried in 16-bit containers with the upper four bits
zero. Every format is coded as two channels of full frame width, so that each
channel row is a complete output row. Table 1 gives the channel layout and
the rows ``R`` of each picture, which is the register field ``ROWS``.

Table 1. Formats

============================  ===============================  ============
format                        channels                         ``R`` (1080)
============================  ===============================  ============
4:2:2 progressive pair        luma, CbCr interleaved (NV16)    1080
4:2:2 interlaced frame        luma, CbCr, of each field        540
Bayer progressive pair        even mosaic rows, odd rows       540
Bayer interlaced frame        even rows, odd rows of a field   270
============================  ===============================  ============

The temporal Haar step pairs frame 0 with frame 1 of a progressive pair, and
the top field (field 0) with the bottom field (field 1) of an interlaced
frame. ``R`` must be even. A picture whose ``R`` is not a multiple of 8 is
padded by the encoder to the next multiple of 8 by repeating its last row;
the output packer drops the padded row pairs (section 5.3).

Stream format
=============

Bytes and words
---------------

Stream byte ``k`` of an input beat is ``s_axis_tdata[8k+7:8k]``, so byte 0 is
the earliest. A byte whose ``s_axis_tkeep`` bit is low is read as 0x00. The
bits of the stream are read most significant bit first. A 32-bit word
``W`` of a section is four consecutive stream bytes with the earliest byte in
``W[31:24]``. Words are counted from the first byte of the section's start
code, which can lie at any byte position of a beat.

Start codes
-----------

A start code is the byte-aligned prefix 0x00 0x00 0x01 followed by a type
byte, as in the slice layer of MPEG-2 (ISO/IEC 13818-2, section 6.2.4,
slice start code). Any number of 0x00 stuffing bytes may precede a start
code. The front end searches every byte position of the stream for the
prefix, inside sections too. The prefix is the two 0x00 bytes just before
the 0x01, so earlier zero bytes still belong to the words before it. Only
type 0x01 opens a section. A start code of
any other type is skipped together with the bytes that follow it, up to the
next prefix.

Section layout
--------------

A section is the start-code word, six header words (words 1 to 6), then 22
units. Every
header word and every length word has bit 23 and bit 7 set (the marker bits).

Table 2. Section header

======  ==========  ========================================================
word    bits        field
======  ==========  ========================================================
0       31:0        0x00000101 (start code, type 0x01)
1       31          channel ``c``
1       30          temporal band ``t`` (0 TL, 1 TH)
1       29:27       zero
1       26:24       tile, 0 to 7
1       23, 7       marker bits, 1
1       22:8        strip, 0 to ``S`` - 1
1       6:0         zero
2 to 6  31:24       quantizer of the first band of the word
2 to 6  15:8        quantizer of the second band of the word
2 to 6  23, 7       marker bits, 1
2 to 6  22:16, 6:0  zero
======  ==========  ========================================================

The quantizers ``Q`` follow the band order LL3, LH3 (word 2), HL3, HH3
(word 3), LH2, HL2 (word 4), HH2, LH1 (word 5), HL1, HH1 (word 6). A header
word whose marker bits are not both set, or whose zero fields are not zero, is
a header error.

Units
-----

A unit is a length word followed by ``ceil(L / 32)`` payload words, where
``L`` is the unit's length in bits. The length word holds ``L`` in bits 22:8,
zero in bits 31:24 and 6:0, and the marker bits. The payload is the unit's
codes, most significant bit first, padded with 1 bits to the end of its last
word. Table 3 gives the 22 units of a section in stream order. A band name
gives the horizontal filter first: LH is horizontal lowpass, vertical
highpass.

Table 3. Units and band-buffer word addresses

=======  ======  ====  ============  ===========  ============
unit     band    row   coefficients  first word   words
=======  ======  ====  ============  ===========  ============
0        LL3     0     30            0            15
1        LH3     0     30            15           15
2        HL3     0     30            30           15
3        HH3     0     30            45           15
4, 5     LH2     0, 1  60            60, 90       30
6, 7     HL2     0, 1  60            120, 150     30
8, 9     HH2     0, 1  60            180, 210     30
10-13    LH1     0-3   120           240 + 60 r   60
14-17    HL1     0-3   120           480 + 60 r   60
18-21    HH1     0-3   120           720 + 60 r   60
=======  ======  ====  ============  ===========  ============

Coefficient ``j`` of a unit lies in word ``first + j / 2`` of the band-buffer
side, in bits 15:0 for even ``j`` and 31:16 for odd ``j``, as a 16-bit two's
complement value.

Codebook
--------

Each code gives either one non-zero value or a run of zero coefficients. The
code is identified by its count ``n`` of leading zero bits. Table 4 gives the
fixed codebook. ``s`` is a sign bit (1 for negative), ``m`` a magnitude
offset and ``r`` a run offset, each most significant bit first.

Table 4. Codebook

===  =====================================  ======  ===========================
n    bits                                   length  meaning
===  =====================================  ======  ===========================
0    ``1 s``                                2       value +1 or -1
1    ``01 rr``                              4       run of 1 + r zeros (1-4)
2    ``001 s m``                            5       value +-(2 + m)
3    ``0001 s mm``                          7       value +-(4 + m)
4    ``00001 rrrr``                         9       run of 5 + r zeros (5-20)
5    ``000001 s mmmm``                      11      value +-(8 + m)
6    ``0000001 s mmmmmmm``                  15      value +-(24 + m)
7    ``00000001 rrrrrrr``                   15      run of 21 + r zeros
8    ``000000001 s hhhhhhh 1 llllllll``     26      value +-(h * 256 + l)
===  =====================================  ======  ===========================

Code 8 is the escape. Its bit after ``h`` is always 1, and a 0 there is a
decode error. Nine or more leading zeros are a decode error. A decoder
consumes exactly one code in each cycle of its loop.

Emulation rules
---------------

A valid section never contains the start-code prefix, which needs 23 zero
bits followed by a 1. No code has more than 8 leading or 8 trailing zero
bits, and inside a code no more than 8 zero bits follow its first 1. The
payload is padded with 1 bits, and the marker bits cut every header and
length word into runs of at most 15 zero bits. The longest zero run in a
valid section is therefore 16 bits.

Sections, pairs and their order
-------------------------------

Sections of a pair come in the order channel, tile, strip (top to bottom),
and within a strip TL then TH. A pair therefore holds ``2 x T x S x 2``
sections (4,320 for a 1080p 4:2:2 pair, 2,176 for a 1080i 4:2:2 frame or a
1080-line Bayer pair).

Decoding
========

Unit decoding
-------------

A unit of ``N`` coefficients (30, 60 or 120) is decoded code by code until
``N`` coefficients are produced. The unit's available bits are
``A = min(L, 32 x D)``, where ``D`` is the number of payload words that were
delivered before any cut (section 7.3). A decode error ends the unit, and the
unit's remaining coefficients are zero. The following are decode errors:

- a code whose last bit would lie beyond bit ``A``;
- nine or more leading zeros, or a 0 as the escape's guard bit;
- a run longer than the coefficients left in the unit (the run is cut at
  the end of the unit and the unit ends).

Bits that remain after the ``N``-th coefficient, up to ``L``, are ignored.
Decode errors set ``DECODE_ERROR``; the section is decoded in full with the
zeros above.

Dequantization
--------------

Every coefficient read from a band buffer is multiplied by its band's 8-bit
unsigned quantizer ``Q`` from the section header and saturated to 16 bits:
``c = sat16(q x Q)``, where ``sat16`` limits to -32768 to 32767. A quantizer
of 0 gives 0.

Inverse 2/6 step
----------------

One inverse step turns a lowpass sequence ``s[0..M-1]`` and a highpass
sequence ``d[0..M-1]`` into ``2M`` values. ``s[-1]`` is the history value
where the step has one (section 4.4), and ``>>`` is an arithmetic shift
(a floor division by a power of two). The prediction is:

=====================  ================================  ==============================
position               with history                      without history
=====================  ================================  ==============================
``M`` = 1              ``(-s[-1] + s[0] + 2) >> 2``      0
``n`` = 0, ``M`` > 1   ``(-s[-1] + s[1] + 2) >> 2``      ``(-s[0] + s[1] + 2) >> 2``
0 < ``n`` < ``M`` - 1  ``(-s[n-1] + s[n+1] + 2) >> 2``   as with history
``n`` = ``M`` - 1      ``(-s[n-1] + s[n] + 2) >> 2``     as with history
=====================  ================================  ==============================

The outputs are computed without limits and then saturated:

.. code-block:: text

   diff     = d[n] - p[n]
   odd      = s[n] - (diff >> 1)
   even     = odd + diff
   x[2n]    = sat16(even)
   x[2n+1]  = sat16(odd)

In the lossless case this inverts the forward step of the encoder,
``s = (x0 + x1) >> 1`` and ``d = x0 - x1 + p``, with ``p`` from the forward
``s`` by the same rules.

Levels and history
------------------

Each level ``k`` (3, then 2, then 1) takes four bands of ``rk`` rows by
``wk`` columns (``r3`` = 1, ``w3`` = 30; ``r2`` = 2, ``w2`` = 60;
``r1`` = 4, ``w1`` = 120) and gives ``LL(k-1)`` of ``2 rk`` rows by
``2 wk`` columns. ``LL3`` comes from the band buffer and ``LL0`` is the
picture strip.

1. Vertical step, on every column ``j``: ``s`` is column ``j`` of LLk and
   ``d`` of LHk give column ``j`` of the ``L`` rows; ``s`` of HLk and ``d`` of
   HHk give the ``H`` rows. ``M`` = ``rk``. The step has history when the
   strip is not strip 0 of its tile: ``s[-1]`` is then row ``rk - 1`` of LLk
   (for ``L``) or HLk (for ``H``) of the previous strip of the same channel,
   tile and temporal band, as dequantized or computed.
2. Horizontal step, on every row ``i`` of ``L`` and ``H``: ``s`` is row ``i``
   of ``L`` and ``d`` row ``i`` of ``H``, ``M`` = ``wk``, never with history.
   Tile edges use the one-sided rules.

Temporal Haar step
------------------

With ``l`` a sample of the TL picture and ``h`` the sample at the same place
of the TH picture, both as given by level 1:

.. code-block:: text

   b = l - (h >> 1)
   a = b + h
   frame 0 sample = clip(a, 0, 4095)
   frame 1 sample = clip(b, 0, 4095)

For an interlaced frame, "frame 0" is the top field and "frame 1" the bottom
field. The encoder's forward step is ``h = a - b``, ``l = (a + b) >> 1``.

Output stream
=============

Beats
-----

Every output beat carries one 2x2 block of one frame. With ``r`` the channel
row of the strip's row pair (``8 x strip + 2 n`` for row pair ``n``) and
``x = 240 x tile + 2 i``:

=================  =====================================
bits               sample
=================  =====================================
15:0               row ``r``, column ``x``
31:16              row ``r``, column ``x + 1``
47:32              row ``r + 1``, column ``x``
63:48              row ``r + 1``, column ``x + 1``
=================  =====================================

``m_axis_tdest`` is the frame (0 or 1), ``m_axis_tuser`` is 0, and each
sample is zero-extended from 12 bits.

Descriptors
-----------

Each row pair opens with one descriptor beat for each frame
(``m_axis_tuser`` = 1, ``m_axis_tdest`` = frame). The descriptor gives where
the row pair lands in the output frame. With ``c`` the channel and ``f`` the
frame, the output row of the pair's first row and the step to its second row
are:

=========================  ============================  ====
format                     output row                    step
=========================  ============================  ====
4:2:2 progressive          ``r`` (plane ``c``)           1
4:2:2 interlaced           ``2 r + f`` (plane ``c``)     2
Bayer progressive          ``2 r + c``                   2
Bayer interlaced           ``2 (2 r + c) + f``           4
=========================  ============================  ====

=========  ===============================================
bits       field
=========  ===============================================
15:0       output row
18:16      tile
20         channel ``c``
21         frame ``f``
22         Bayer (``FORMAT.BAYER``)
23         interlaced (``FORMAT.INTERLACED``)
47:32      first output column, ``240 x tile``
51:48      row step
others     zero
=========  ===============================================

Order and padded rows
---------------------

Only TH sections produce output. For each row pair ``n`` = 0 to 3 of the
section, the packer sends the frame 0 descriptor, the frame 1 descriptor,
and then, for ``i`` = 0 to 119, the frame 0 beat and the frame 1 beat of
block column ``i``. A row pair whose first row ``r`` is ``R`` or more is
padding: its descriptors and beats are dropped. ``m_axis_tlast`` marks the
last beat sent for each TH section. A full TH section sends 968 beats.

Data flow and memories
======================

Pipeline
--------

Each accepted section passes three overlapping stages. While the level-1
pass drains section ``n`` from one band-buffer side, the decoders fill section
``n + 1`` into the other side, and the prepass runs levels 3 and 2 of
section ``n + 1`` as soon as its units 0 to 9 are written. The sides swap
when the fill of ``n + 1``, the prepass of ``n + 1`` and the level-1 pass of
``n`` are all complete. The prepass of a section writes ``LL2``, ``LL1`` and
the level-3 and level-2 history into the line buffer of its temporal band
(LB0 for TL, LB1 for TH); the level-1 pass reads ``LL1`` and the level-1
history from it. The prepass starts only when its line buffer is free of the
level-1 pass, which after a dropped section can be the same line buffer.

The level-1 pass of a TL section writes its 1,920 samples into the output
row buffers. The level-1 pass of the TH section of the same strip reads them
back in the same order, and the temporal Haar step gives both frames. Section
7 gives the rules that keep every TH section paired with its own TL section.

Memory map
----------

Every macro port 0 is used for writes only and every port 1 for reads only.
Table 5 gives the contents of each macro.

Table 5. Memories

=========  ===============================  ================================
macro      contents                         addresses
=========  ===============================  ================================
BB0, BB1   band-buffer side 0               side word ``w`` at address
                                            ``w >> 1`` of BB0 (even ``w``)
                                            or BB1 (odd ``w``), 480 each
BB2, BB3   band-buffer side 1               as side 0
LB0, LB1   line buffer of TL, TH            0-209 history, 210-269 LL2,
                                            270-509 LL1
OB0, OB1   TL strip for the Haar step       row ``2n`` in OB0 and row
                                            ``2n + 1`` in OB1, address
                                            ``120 n + i`` for block column
                                            ``i``, columns ``2i`` (15:0)
                                            and ``2i + 1`` (31:16)
=========  ===============================  ================================

Each line-buffer word holds two horizontally adjacent values, the even
column in bits 15:0. Table 6 gives the line-buffer regions.

Table 6. Line-buffer regions

=============  ==========  =====================================
first address  words       contents
=============  ==========  =====================================
0              60          level 1 history, LL1 row 3 (120 values)
60             60          level 1 history, HL1 row 3
120            30          level 2 history, LL2 row 1 (60 values)
150            30          level 2 history, HL2 row 1
180            15          level 3 history, LL3 row 0 (30 values)
195            15          level 3 history, HL3 row 0
210            60          LL2, rows 0 and 1 (30 words a row)
270            240         LL1, rows 0 to 3 (60 words a row)
=============  ==========  =====================================

A macro writes on the falling edge of the cycle in which its write was
requested. A read of a word requested in the cycle after its write returns
the new data; a read requested in the same cycle as a write of the same
word is never made. The capture register of every ``dout1`` bit lies in the
``sram_512x32`` wrapper at the macro edge, so read data is usable two cycles
after the request.

Band decoders
-------------

The front end hands units out in stream order, each to the lowest-numbered
idle decoder with space in its unit buffer. A decoder's unit buffer holds
sixteen 32-bit payload words (512 bits), which holds a level-1 unit at 5:1,
so the front end can move on to the next unit while a decoder still works on
its own. A longer unit streams through the buffer, and the front end waits
for space. Decoders write one word of two coefficients per cycle at most. Two
decoders that want the same band-buffer macro in one cycle are served in a
rotating order; the other waits with its word held. The order of the writes
of different units is free, because no two units share a word.

Errors and synchronization
==========================

Expected section
----------------

The front end keeps the expected next section (channel, tile, strip, temporal
band). At the start of a pair it expects channel 0, tile 0, strip 0, TL, and
drops every other section without reporting it, including sections with
damaged headers (after a reset or an abort the stream is usually in mid-pair).
Each accepted section advances the expectation in the order of section 3.7.
Once the pair's last section has been read, the front end reads no more input
until the next pair starts. The pair ends when the level-1 pass of its last
section (channel 1, tile ``T`` - 1, strip ``S`` - 1, TH) has handed its last
beat to the output packer; ``PAIR_DONE`` is then set, and a new pair starts if
``ENABLE`` is still set.

Header errors
-------------

A section whose header has a marker or zero-field error, or whose channel,
tile, strip or band is not the expected one, sets ``HEADER_ERROR`` once. The
front end then drops sections silently until a TL section at strip 0 with a
good header and a tile below ``TILES`` (the erroneous section itself if it is
one) whose channel and tile come after those of the last accepted section in
pair order. That section is accepted and the expectation continues from it. If
the section found is channel 0, tile 0, strip 0, TL, the current pair ends
with ``PAIR_DONE`` and the section opens the next pair on the same
configuration copy, whatever ``ENABLE`` holds, even when it repeats the first
section of the current pair. Because every TH section is accepted only
directly after its own TL section, the output of a dropped strip is missing
and every strip that is sent is correct. A TL section that is followed by a
dropped TH section produces no output.

Cut sections and length errors
------------------------------

A start-code prefix found before the end of a section cuts it. A word is
delivered only if all four of its bytes lie before the prefix. The unit in
transfer keeps the payload words delivered so far, units not yet started are
decoded with no bits (all zero), and ``DECODE_ERROR`` is set. A length word
with a marker error or a nonzero zero field, or a cut in the header, is also a
decode error: a cut or damaged header drops the section, and a damaged length
word ends the section as a cut does. A cut header leaves the expected section
unchanged, and is a decode error only after the pair's first section has been
accepted and outside the recovery from a header error. Header fields are
checked once all six header words have arrived. Parsing then goes on at the
next start code. A stream that stops inside a section leaves the front end
waiting for more bytes. Every byte reaches the parser with its beat, but when
the last two bytes of a beat could still start a prefix (byte 7 is 0x00, and
for byte 6 also byte 6), the parser waits at them until the next beat
arrives. A stream should therefore close with a start code of another type
(the sequence end code 0x000001B7 of MPEG-2), which releases the last section
wherever it ends in the final beat. Bytes after the end code can be sent with
``s_axis_tkeep`` low.

Each section with one or more decode errors counts once in ``ERROR_COUNT``,
as does each header error.

Clocks, crossings and resets
============================

Clocks
------

``clk_core`` (81 MHz) runs the decoders, the buffers and the transform.
``clk_mem`` (100 MHz) runs the two stream register slices and the far sides
of the two asynchronous FIFOs. ``pclk`` (40 MHz) runs the register file. The
three clocks are asynchronous to each other, and every clock runs while any
reset is asserted.

Crossings
---------

Every crossing is one of the following:

- an asynchronous FIFO with Gray-coded pointers (input: 8 words of 73 bits,
  ``clk_mem`` to ``clk_core``; output: 16 words of 67 bits, ``clk_core`` to
  ``clk_mem``);
- a two-flop ``sync_cell`` on a level (``ENABLE``, ``BUSY``) or on a toggle
  that carries an event count (section done, pair done, errors, input
  packets). The count is held until the acknowledge toggle returns, and its
  core side is reset only by ``presetn``, at the same time as the ``pclk``
  side, so it never changes while ``pclk`` adds it;
- the register file's image of ``FORMAT`` and ``GEOMETRY`` (section 8.3),
  which changes only while ``ENABLE`` and its four-cycle history are clear
  or at the write that sets ``ENABLE``, and is copied by the core only while
  its synchronized enable is high and no pair is in progress.

Each crossing is bounded in the constraints by ``set_max_delay
-ignore_clock_latency`` of at most 10 ns with ``set_false_path -hold``.

Configuration copy
------------------

The core takes a copy of ``FORMAT`` and ``GEOMETRY`` when ``ENABLE`` starts
a pair and uses only that copy until the pair ends. A pair starts only while
the synchronized ``ENABLE`` is high and no pair is in progress, or when
resynchronization opens it (section 7.2) on the running pair's copy. Clearing
``ENABLE`` lets the running pair finish. ``STATUS.BUSY`` is high while a pair
is in progress or the core still sees ``ENABLE``, and the configuration
registers refuse writes while ``ENABLE`` or ``BUSY`` is set and for four
``pclk`` cycles after ``ENABLE`` falls, which covers a pair that starts before
``BUSY`` has crossed. A new enable therefore waits for the running pair to
finish or abort, and always comes with the configuration that was written
before it.

The core copies an image of the registers that the register file keeps in
``pclk``. The image has no reset. It is frozen while ``ENABLE`` or its
four-cycle history is set, follows the registers at every other ``pclk``
edge, and is loaded from them by the write that sets ``ENABLE``.
``presetn`` clears ``ENABLE`` and returns the registers to their reset
values, but the core may start a pair on the enable for up to three
``clk_core`` edges after that, and then copies the image, which still holds
the written configuration. A write that sets ``ENABLE`` again ends at least
two ``pclk`` cycles after ``presetn`` falls, when the core no longer sees
the old enable, and the pair that it starts runs on the configuration that
the registers hold at that write. This needs three ``clk_core`` edges
within two ``pclk`` cycles, which 81 MHz and 40 MHz give with 13 ns to
spare. The ``BUSY`` synchronizer and the four-cycle history of
``ENABLE`` also have no reset, so the lock and ``STATUS.BUSY`` keep showing
a pair that runs on through ``presetn``.

Resets
------

Each reset is active low and asserted asynchronously. In its own domain it is
released through a ``reset_sync``. A reset that reaches another domain is
synchronized there on assertion as well as on release, through a
``sync_cell`` that latches a short pulse and holds it for at least eight
cycles of the receiving clock. The one exception is the core side of the
event handshake, which ``presetn`` resets directly through a ``reset_sync``
of ``clk_core``, so that it clears together with the ``pclk`` side. Table 7
gives what each reset alone does.

Table 7. Resets

==============  ============================================================
reset           effect
==============  ============================================================
``rst_core_n``  Resets the ``clk_core`` logic and its configuration copy, so
                the pair in progress is aborted. The core side of the event
                handshake is left alone, so events counted before the reset
                are still reported. Both FIFOs are flushed. The
                input slice is cleared, so beats accepted before the flush
                ends are dropped. ``s_axis_tready`` is low from the second
                ``clk_mem`` edge after assertion until the flush ends. The
                output slice keeps a beat that it presents until the beat is
                taken. ``ABORT`` is set if a pair was in progress. After
                release the core waits for the synchronized ``ENABLE`` and
                starts a new pair.
``rst_mem_n``   Resets the ``clk_mem`` logic, both slices included, and
                reaches the core as a core reset: both FIFOs are flushed,
                the pair in progress is aborted and ``ABORT`` is set.
``presetn``     Resets the registers to their reset values, which clears
                ``ENABLE``. A running pair finishes on its copied
                configuration, and ``ENABLE`` starts no new pair. ``BUSY``
                and the configuration lock keep their state. The next
                write that sets ``ENABLE`` starts a pair on the reset values
                or on what was written after the reset (section 8.3).
                Events from the core during the reset are lost.
==============  ============================================================

No port accepts a transfer while the logic behind it is in reset:
``s_axis_tready`` is low while the input slice or the core is in reset,
``m_axis_tvalid`` is low while ``rst_mem_n`` resets the output slice, and
``apb_pready`` is low while the register file is in reset.

FIFO flush
----------

Each side of an asynchronous FIFO takes both resets of the crossing: its own
through its ``reset_sync`` and the other domain's through a stretching
``sync_cell``. A side stops transfers in the first cycle in which it sees
either reset (the write side reports full, the read side reports empty). Its
pointers carry no asynchronous reset. They are cleared by a synchronous clear
that starts four cycles after the side stopped, and that is held while the
reset lasts. The other side sees a reset at most three of its own cycles
after the first side does, so it has stopped before a cleared pointer can
reach it through its two-flop synchronizer, and no stale or partial beat
passes. Both sides resume only after both resets have been released and
both clears have ended.

Throughput
==========

At two samples per cycle a section takes 960 cycles of the level-1 pass, and
a 1080p 4:2:2 pair of 4,320 sections takes 4,147,200 cycles against the
limit of 4.4 M (54 ms). This leaves 58 cycles per section for side swaps,
header parsing, descriptors and pipeline gaps. The testbench's workload
prints ``FIGURE section_cycles N``: the cycles from the first output beat of
TH section ``k`` to the first output beat of TH section ``k + m``, with ``m``
at least 8, divided by ``2m``. The limit is 1,018.

Band decoders
-------------

The decoders must fill a side within the 960 cycles of the level-1 pass.
Every code of the codebook gives at least one coefficient, so a section never
needs more than 1.0 code per coefficient. The cycle-stepped dispatch model
(``python3 -m model.wvd.dispatch``) steps the front end at one word per
cycle, the decoders at one code and at most one word per cycle, and the two
write ports with rotating priority. Table 10 gives its fill cycles per
section, from the start-code word to the last band-buffer write, as mean and
maximum over the sections of each content.

Table 10. Fill cycles per section

=========================  ===========  ========  =========  =========  =========
content                    codes/coef   ``N`` 3   ``N`` 4    ``N`` 5    ``N`` 6
=========================  ===========  ========  =========  =========  =========
mixed, 5:1                 0.344        592/599   525/530    523/534    509/514
gradient, 5:1              0.397        607/615   537/545    540/549    514/526
edges, 5:1                 0.267        583/593   520/528    514/520    510/519
all values +-1, 5:1 rate   1.000        691/691   547/547    550/550    506/506
mixed, 2:1                 0.921        750/772   637/686    599/651    587/639
mixed, 1.25:1              0.993        988/1048  963/1028   963/1028   963/1028
=========================  ===========  ========  =========  =========  =========

At 5:1 four decoders fill every side within 547 cycles at any code density
the codebook allows, so the codebook sets no limit in codes per coefficient
at 5:1. The floor of 480 cycles is the two write ports (960 words). Four
decoders first miss 960 cycles near 2,230 bytes per section (1.29:1), where
the front end's one word per cycle and the unit buffers limit.

A TH section sends 968 beats in about 960 core cycles. The output port then
runs at about 82% of ``clk_mem`` for 11.9 us and idles through the next TL
section.

Clock tree and skew schedule
============================

Schedule
--------

The ``clk_core`` tree has two groups of sinks with planned arrivals. Offsets
are relative to the mean arrival at the core flops, and Table 8 gives the
plan at each corner.

Table 8. Skew schedule of ``clk_core``

.. list-table::
   :header-rows: 1
   :widths: 10 34 20 36

   * - group
     - members
     - offset ss / tt / ff
     - reason
   * - core
     - every ``clk_core`` register but the read capture registers
     - 0
     - reference
   * - SRAM
     - ``clk0`` and ``clk1`` of the eight macros, and the ``dout1`` capture
       registers of each wrapper
     - -1.00 / -0.57 / -0.39 ns
     - the stage after each read capture (dequantizer, line-buffer and
       output-buffer data) gains 1 ns at ss

The read capture registers share their macro's arrival because ``dout1`` is
valid only from the falling-edge access until shortly after the next rising
edge of ``clk1``; the Liberty view has only the falling-edge arc, so static
timing would not see a capture register clocked 1 ns after its macro. The
macro model drives ``dout1`` unknown 1 ns after the rising edge, which is
taken as the minimum output hold of the macro. The capture register's clock
must therefore arrive no later than 1 ns minus its own hold time after the
macro's ``clk1``, at every corner. The offsets at tt and ff follow the scaling
of clock-buffer delay (55 to 58% and 37 to 41% of ss), so the offset is built
from clock buffers only and never from delay cells.

Targets
-------

The routed tree meets the following, measured by the project's clock script
at each corner:

- insertion delay of ``clk_core`` of 3.5 ns or less, offsets included;
- skew of 0.6 ns or less within each group;
- each group's offset within 0.15 ns of Table 8, and no offset beyond 1.5 ns;
- from each macro's ``clk1`` to its capture registers, at most 0.5 ns;
- hold buffers under 8% of the standard-cell area.

``clk_mem`` and ``pclk`` have plain balanced trees.

SRAM timing views
-----------------

The macro has only a typical view, which sign-off derates by 10%. Logic
between tt and ss slows by about 1.75 times, so the project's own timing
script also times every macro arc at ss with its delays, setup and hold
scaled by 1.8 (1/0.55), and at ff by 0.7, and reports those results as
estimates.

Floorplan
=========

Outline
-------

The core area is (standard cells + taps + macros) / 0.46. The outline is an
L with a 1.4:1 bounding box whose upper-right notch, 35% of the width by 45%
of the height, holds the display DAC and its reference. The L keeps
1 - 0.35 x 0.45 = 84.25% of its box. Table 9 gives the planned figures and
those of the first synthesis, which are fixed at RTL freeze.

Table 9. Outline

==============================  ==================  ====================
item                            plan                first synthesis
==============================  ==================  ====================
standard cells                  455,000 um2         469,299 um2
macros                          8 x 284,538 um2     8 x 284,538 um2
core area at 46%                6.07 mm2            6.24 mm2
die (bounding box)              3,176 x 2,269 um    3,243.00 x 2,317.44 um
notch corner (x, y)             -                   2,107.95, 1,274.59
notch                           1,112 x 1,021 um    1,135.05 x 1,042.85 um
==============================  ==================  ====================

The first-synthesis outline comes from ``flow/outline.tcl``, which solves for
the die width with the core 10 um inside the die and the taps counted as a
share of the rows, and places the die edges on the site and row grid.

No cell, pin or signal wire lies on the notch edges or within 20 um of them.

Macros and pins
---------------

All eight macros sit in the lower band in two rows of four, 60 um apart.
The south row (OB0, OB1, LB0, LB1 from the west) stands about 40 um above
the south edge in orientation R0, so that its read port (``dout1`` on the
macro's top edge) faces north. The north row (BB0 to BB3 from the west) is
mirrored (MX), so that its read port faces south, and ends at least 50 um
below the notch keep-out. The read edges face a central channel of about
280 um, which holds the dequantizer, both transform passes, the Haar step and
the packer. Write data, write addresses and the read addresses that the LEF
puts on the macro's side edges are reached through the 60 um gaps. The north
arm holds the front end and the decoders above the band buffers they write.

Pins follow the data flow: ``s_axis_*`` on the west edge of the north arm,
``m_axis_*`` on the west edge at the channel's height, ``clk_mem`` and
``rst_mem_n`` between them, ``apb_*``, ``irq``, ``presetn``, ``pclk`` and the
scan ports on the south edge west of the south row, and ``clk_core`` and
``rst_core_n`` on the south edge through the middle gap of the south row.

Signals route on met1 to met4. The grid has met1 rails, met4 vertical and
met5 horizontal straps that tie to the chip grid, and met5 straps over the
macros joined to their met4 supply pins. Static IR drop is at most 3% per
rail with 3 mW per macro. The chip grid meets the met5 straps at the block
edges, so the IR run feeds each strap at both ends. The SRAM Liberty gives
each macro 4.50 to 4.57 mW on the bench workload at 81 MHz, almost all of it
clock-pin power, and a negative macro figure is not accepted, so the run
takes each macro at that power. The drop scales with the current, so a run
that meets 3% this way also meets it at 3 mW.

Spare cells
-----------

Spare cells let a late change be made in metal alone. They stand in groups
of one fixed mix, each group with its own ``conb_1`` tie cell, and Table 11
gives the mix. Late changes mostly fix a polarity, add or gate a term of a
decode or an enable, select or hold a register's input, or add a state bit,
so the mix is weighted towards inverters and two-input gates. The AND and OR
with one inverted input gate a signal with an active-low or clear term
without an inverter, and the AOI21 and OAI21 build a register's set, clear
or enable term in one cell. The MUX2 also serves as an AND or OR with one
input tied, the XOR2 takes parity, compare and toggle logic, and the buffer
repeats a long new wire. The flops are the design's reset scan flop, so that
a new register has the same reset and scan pins as its neighbours.

Table 11. Spare group

==========  ==========================  =====  ================================
kind        cell                        count  inputs tied
==========  ==========================  =====  ================================
inv         ``inv_2``                   2      low
nand2       ``nand2_2``                 2      high
nor2        ``nor2_2``                  2      low
nand3       ``nand3_2``                 1      high
and2b       ``and2b_2``                 1      high
or2b        ``or2b_2``                  1      low
aoi21       ``a21oi_2``                 1      high
oai21       ``o21ai_2``                 1      low
buf         ``buf_4``                   1      low
mux2        ``mux2_2``                  1      low
xor2        ``xor2_2``                  1      low
flop        ``sdfrtp_2``                2      ``RESET_B`` high, others low
tie         ``conb_1``                  1      -
==========  ==========================  =====  ================================

A spare must drive about 100 um of new wire and a few inputs, about 30 fF.
At ss with a 0.3 ns input slew, the ``_1`` sizes of ``nor2``, ``nand3``,
``a21oi``, ``o21ai`` and ``xor2`` then reach 0.73 to 1.02 ns, over the
0.675 ns that the flow holds pins to, while every ``_2`` size stays at
0.61 ns or below. The buffer is a ``buf_4`` (0.15 ns), so that it can also
split a heavy net. A group is 17 cells and 181.4 um2 in two rows of about
34 um.

The groups lie on a grid of 300 um by 300 um over the core. Its rows pass
through the centres of the strip under the south macro row, the read
channel and the strip between the north row and the notch keep-out, and
continue at the same pitch over the north arm. The grid's columns start at
the centre of the west strip. A grid place that falls on a macro, its 10 um
halo or the notch keep-out has no rows and is dropped, and no group lies
within 20 um of the south row's middle gap up to 60 um above that row,
where the ``clk_core`` feed, the SRAM column roots and the clock gates
stand. Extra groups stand where functional changes land: six in the
register file, three each in the section sequencer and in the control of
the stream front end and of the output packer. Their places are the median
places of each unit's registers in release 1.1. With 56 grid groups and 15
extra ones, the 71 groups take about 2% of the standard-cell area.

The groups are placed and fixed before global placement, so that the logic
is placed around them. Every input is tied to its group's tie cell through
a routed wire, and the tie cell stands one site away from its neighbours,
so that a metal change can cut any tie. Spare flops have their clock tied
low and their reset inactive, are on no clock tree and in no scan chain,
and no spare output is connected. Every spare cell but the flops, and
every tie net, is marked dont_touch, so repair, the tree and the eco rounds
leave them alone. The flops stay unmarked, since the tree builder stops on
a dont_touch flop, and no repair step touches an unloaded flop with a tied
clock. Antenna repair may give a tie net a diode, which a metal change
leaves on the tie. Cells are named ``spare_N_KIND_INDEX``, and the tie cell
of group ``N`` is ``spare_N_tie`` with the nets ``spare_N_low`` and
``spare_N_high``.

Test
====

Every flop is a scan flop. The spare flops are in no chain. Chains do not cross clock domains, are balanced
within each domain and never end on the first stage of a synchronizer. Chains
0 to 5 are in ``clk_core``, chain 6 in ``clk_mem`` and chain 7 in ``pclk``.
Clock gates are ``sky130_fd_sc_hd__sdlclkp`` with the test enable on
``scan_en``, so they are transparent in shift. ``test_mode`` takes the flop
resets straight from the reset pins. In the functional mode ``scan_en`` and
``test_mode`` are held at 0, and in shift mode at 1, with all three clocks at
20 MHz from one tester source. The reset pins stay deasserted while chains
shift, so no value crosses between clock domains in shift mode and paths
between the clocks have no hold check there.
