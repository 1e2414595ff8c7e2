.. ===========================================================================
.. design_review.rst: review findings, fixes and their tests
.. ===========================================================================

=====================================
Emporia-WVD design review findings
=====================================

.. sectnum::

Findings
========

The implementation plan was reviewed against the requirements before design
work, by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, clock and power
plans, and the design's own hazards. Table 1 gives each fault that was shown
with a failing case, the fix now in the specification, and the test or run
that would fail if the fault came back. Findings 1 to 8 are serious.
Findings 19 to 21 came from the first build of the base layout with spare
cells, and each has a failing case of its own.

Table 1. Plan review

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - ``m_axis_tvalid`` high with ``m_axis_tready`` low when
       ``rst_core_n`` falls: an asynchronous FIFO reset drops TVALID without
       a handshake. A memory reset in mid-pair flushed the FIFOs but left the
       front end reading the next header as payload.
     - serious
     - Foreign resets reach ``clk_mem`` logic only through a synchronizer in
       ``clk_mem``; the output slice is reset by ``rst_mem_n`` alone and holds
       its beat; either reset flushes both FIFOs, aborts the pair and is
       reported; the front end waits for the next pair start.
     - bench runs ``reset_core`` and ``reset_mem`` (each reset alone in
       mid-traffic with the output stalled), with the bench's AXI4-Stream
       hold assertion on ``m_axis``
   * - 2
     - ``presetn`` alone in mid-section: format and geometry take their
       reset values while the synchronized enable is still high, so the core
       reads changing multi-bit values.
     - serious
     - The core copies the configuration when a pair starts and uses only
       the copy. It copies an image of the registers that has no reset, is
       frozen while ``ENABLE`` or its four-cycle history is set and is
       loaded by the write that sets ``ENABLE``, so ``presetn`` at a pair
       start cannot change it under the copy, and a pair that an ``ENABLE``
       after ``presetn`` starts runs on the registers as they read then.
       The specification states what ``presetn`` does to a running pair.
     - bench run ``reset_apb``: output equals the model for the
       configuration copied at the pair's start, and ``presetn`` swept
       across the first three ``clk_core`` edges after an ``ENABLE`` write
       gives no pair or a pair on the written configuration
       (``reset_pair_start``)
   * - 3
     - Pictures of 540 or 270 rows leave a last strip of 4 or 6 rows that
       the 22-unit section cannot carry.
     - serious
     - The encoder pads to a multiple of 8 rows; ``ROWS`` is a register; the
       packer drops padded row pairs.
     - bench run ``formats`` (4:2:2 interlaced and Bayer with ``ROWS`` not a
       multiple of 8)
   * - 4
     - A 4-word decoder unit FIFO with in-order dispatch spaces level-1 units
       about 72 cycles apart, so a side takes 1,218 to 1,760 cycles to fill
       against 960.
     - serious
     - Each decoder's unit buffer holds 512 bits, the largest unit at 5:1;
       the specification gives the dispatch model's limit in codes per
       coefficient.
     - bench run ``workload`` (``section_cycles`` at most 1,018) and the
       dispatch model in the specification, section 9
   * - 5
     - A missing TH section puts the level-1 pass and the next prepass on one
       line buffer, overwriting LL1 before it is read; a TH without its TL
       reads the wrong strip.
     - serious
     - The front end checks every header against the expected section,
       reports a mismatch and drops sections until the next tile start; the
       prepass starts only when its line buffer is free.
     - bench run ``malformed`` (missing TH, missing TL, repeated section)
   * - 6
     - The throughput figure taken from the first to the last beat of 16
       sections spans about 15 periods, so 1,085 cycles per section read as
       1,017.
     - serious
     - ``section_cycles`` is measured from the first beat of TH section
       ``k`` to the first beat of TH section ``k + m``, divided by ``2m``.
     - bench run ``workload``, against the locked goal
   * - 7
     - Planned offsets of -0.70 and -0.50 ns at tt and ff do not follow the
       clock buffers' scaling from -1.00 ns at ss, using the whole 0.15 ns
       tolerance.
     - serious
     - Planned offsets of -1.00, -0.57 and -0.39 ns, built from clock buffers
       only.
     - ``scripts/clock_targets.tcl`` at ss, tt and ff (first tree, estimated
       parasitics: met)
   * - 8
     - Sizing by cell count alone could choose three decoders, which need
       about 1,188 cycles per section.
     - serious
     - ``NUM_DECODERS`` is the value nearest 35,000 cells among those that
       keep full rate at 5:1, never below four.
     - bench run ``workload`` at the chosen value
   * - 9
     - A TH section sends 968 beats in 960 core cycles.
     - minor
     - The burst is stated in the interface specification.
     - none needed
   * - 10
     - Utilization left out about 60,000 um2 of taps.
     - minor
     - Taps counted in the core area.
     - floorplan check in CI
   * - 11
     - Read addresses leave the macro on its side and write edges; 50 um gaps
       are narrower than SRAM gaps that have routed on this kit.
     - minor
     - 60 um gaps, with the read-address wires planned through them.
     - floorplan check in CI
   * - 12
     - Level 3 has one row pair per strip, which is both first and last, so
       the two boundary rules disagree.
     - minor
     - A single row pair takes the row above from history with its own row.
     - every bench run (the model applies the rule)
   * - 13
     - With even and odd words in different macros, the five band-buffer
       reads of one word column fall in one macro.
     - minor
     - The level-1 pass works on two adjacent word columns at a time.
     - bench run ``workload`` (full rate)
   * - 14
     - The sign-off power adds its macro figure to the SRAM Liberty's own
       power, so a plain 3 mW setting gives 7.5 mW per macro.
     - minor
     - The IR run adds no macro figure. signoff accepts none below zero,
       so each macro runs at its Liberty power on the bench workload (4.50
       to 4.57 mW), which bounds the drop at 3 mW from above.
     - signoff ir, fed at the met5 strap ends (runs/routed.rst)

Second review
=============

A second review of the plan worked four more cases. Each held for the plan,
and Table 2 gives the fix now in the specification and its test.

Table 2. Second review

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 15
     - With the macro clocked 1.00 ns before the mean flop, a ``dout1``
       capture register can sample 1.45 ns after the macro's rising edge,
       after the macro has dropped its read data. The Liberty view has only
       the falling-edge arc, so static timing shows a large hold margin.
     - serious
     - The capture registers share their macro's scheduled arrival, and the
       macro-to-capture clock distance is held to 0.5 ns at every corner.
     - ``scripts/clock_targets.tcl``, clk1 to capture at most 0.5 ns at each
       corner (first tree: 0.10 to 0.19 ns)
   * - 16
     - A 10% derate on the typical SRAM view understates the slow corner,
       where logic is about 1.75 times slower than at tt.
     - serious
     - The project's timing script also times the macro arcs scaled by 1.8
       at ss and 0.7 at ff, and reports them as estimates.
     - ``scripts/sram_timing.tcl`` (first tree: met at ss and ff, estimates)
   * - 17
     - Enabling again during a running pair (after ``presetn``, or after a
       disable) makes the core copy a new configuration in mid-pair.
     - serious
     - A pair starts only when no pair is in progress; the configuration
       registers refuse writes while ``ENABLE`` or ``BUSY`` is set.
     - bench run ``reset_apb`` (configuration write refused after
       ``presetn`` in mid-pair, pair completes on its copy)
   * - 18
     - ``rst_core_n`` just before a ``clk_mem`` edge with the output FIFO
       empty: an asynchronous reset changes ``clk_mem`` logic between edges,
       or the read side sees a cleared write pointer before its own reset and
       passes a stale beat.
     - serious
     - Foreign resets are synchronized on assertion, with short pulses
       latched and stretched; FIFO pointers carry no asynchronous reset and
       are cleared four cycles after both sides have stopped.
     - bench runs ``reset_core`` and ``reset_mem``
   * - 19
     - Spare cells that are marked dont_touch before the supplies are
       joined: global connection skips dont_touch cells (ODB-0383), so all
       1,065 such spares of the first base build had no supply pin on a
       net, and no metal change could have used them.
     - serious
     - The spares stage joins the supplies before it marks the cells.
     - ``scripts/spare_report.tcl`` supply check, run by ``make
       own-checks``; sign-off ``grid`` and ``lvs``
   * - 20
     - The tree builder hangs a register on a branch buffer that mostly
       drives other tree buffers: a ``clk_mem`` port register 740 um from
       its second-level buffer arrived 0.62 ns ahead of the other port
       registers, over the 0.5 ns port skew limit.
     - serious
     - The clock-tree stage moves such a register to the nearest leaf
       buffer of its tree.
     - sign-off ``clocks`` (port skew at every corner)
   * - 21
     - Antenna repair on routed wires routes a net with a new diode again
       globally on the lower layers: an SRAM column root's 1.4 mm trunk took
       1,072 um of met1 and its macro buffers saw 0.757 ns of slew at ss,
       over the 0.75 ns limit.
     - serious
     - The trunk guides are lifted to met3 and met4 again after every
       antenna repair of the detailed-route and eco stages.
     - sign-off ``electrical`` (slew at ss)
