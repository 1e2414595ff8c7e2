.. ===========================================================================
.. placement.rst: first placement of the full design
.. ===========================================================================

===========================
Run record: first placement
===========================

The flow was taken from synthesis to detailed placement on the full RTL
(``make flow`` at commit ``55d6882``, 8 threads): 51,093 cells with 9,452
flops, all flops replaced by their scan twins, on the L-shaped floorplan.

Floorplan
=========

``flow/outline.tcl`` derived a die of 3,243.00 x 2,317.44 um (1.3994:1) and
an L-shaped core of 6,237,534 um2 from 528,449 um2 of cells with scan and
2,276,308 um2 of macros. Utilization of the L-shaped core was 45.96% at the
floorplan and 46.26% after detailed placement. The south macro row stands
42.6 um above the core edge and the north row ends 87.7 um below the notch
keep-out, with a channel of 280.36 um between their read edges. A scratch
global route showed no overflow, so no soft blockages were added at the
channel mouths.

Timing
======

Table 1 gives the worst slack of each path group at ss after detailed
placement (estimated wires from the technology LEF, ideal clocks).

=============  ============  ===================================================
group          worst slack   worst path
=============  ============  ===================================================
pclk           +0.553 ns     ``apb_psel`` to ``apb_pslverr``, 11 ns in, 11 out
clk_mem        +1.38 ns      ``s_axis_tready`` output
clk_core       +2.62 ns      front-end ``token_data``
resets         +2.92 ns      reset recovery
crossings      +3.48 ns      within the 10 ns bound
=============  ============  ===================================================

Total negative slack is 0, the worst hold slack +0.065 ns and the worst setup
slack at ff +1.67 ns. The placement bar (placed setup at ss within 5% of the
period, -0.62 ns) is met with margin, and no path class is left unexplained.
An earlier placement, made while the flow scripts were still changing, had
a worst slack of -0.072 ns on the recovery check of line-buffer address
registers behind the core reset; that group is met in this run, and the
change that cleared it was not isolated.

Stage times
===========

Timing-driven global placement took 1,147 to 1,331 s, which is too long for
CI, so CI places without timing-driven reweighting (147 to 202 s) and the full
flow keeps it. Synthesis took 93 to 143 s, repair 54 to 68 s and detailed
placement 20 to 29 s.

Not checked
===========

Shift mode is not repaired by the flow: ``rst_mem_n`` to ``s_axis_tready``
misses by 0.08 ns at ss, and reset removal at the pclk reset synchronizer by
0.43 ns at ss and 0.15 ns at ff. Wire estimates use the technology LEF's
resistance and capacitance rather than the calibre rules, so all slacks
above are estimates.
