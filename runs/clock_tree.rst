.. ===========================================================================
.. clock_tree.rst: first clock tree with the skew schedule
.. ===========================================================================

======================================
Run record: first clock tree and route
======================================

The placed database of the flow run just before commit ``55d6882`` (whose
scripts that commit holds after a last rerun) was taken through scan stitching,
the clock trees, post-tree repair and global routing with the back-end
stages (``flow/stitch.tcl``, ``cts.tcl``, ``cts_repair.tcl``,
``groute.tcl``) at 8 threads. Figures after the tree use estimated
parasitics, so they are estimates until the routed tree is extracted.

Scan chains
===========

Eight chains were stitched by location: six of 1,420 or 1,421 flops in
``clk_core``, 774 flops in ``clk_mem`` and 157 in ``pclk``. The scan flush
simulation (``tests/scan_flush``, Icarus, netlist of the stitched database)
shifted a pseudo-random pattern through all eight and checked 23,316 bits
with no error.

Clock targets
=============

``scripts/clock_targets.tcl`` measured the ``clk_core`` tree at each corner.
Table 1 gives the figures.

Table 1. ``clk_core`` tree after repair

=======================  =========  =========  =========  ============
figure                   ss         tt         ff         limit
=======================  =========  =========  =========  ============
insertion delay          3.202      1.852      1.284      3.5 ns
SRAM group offset        -0.921     -0.505     -0.344     plan +-0.15
core group skew          0.403      0.271      0.200      0.6 ns
SRAM group skew          0.303      0.199      0.151      0.6 ns
=======================  =========  =========  =========  ============

The planned offsets are -1.00, -0.57 and -0.39 ns, so every corner lies
within its tolerance, but the ss offset uses 0.08 of the 0.15 ns. The
distance from each macro's ``clk1`` to its read capture registers was 0.108
to 0.194 ns at ss against the 0.5 ns limit. Hold buffers took 3,120 um2, 0.5%
of the 576,482 um2 of standard cells.

Timing
======

Table 2 gives the worst slacks in ns after the tree and after global
routing.

=====================  ===============  ===============
check                  after the tree   global route
=====================  ===============  ===============
setup, ss              +0.553           +0.455
hold, ss               +0.459           +0.464
setup, ff              +1.671           +1.633
hold, ff               +0.100           +0.074
=====================  ===============  ===============

The macro paths with the SRAM view scaled by 1.8 at ss and 0.7 at ff
(``scripts/sram_timing.tcl`` on ``cts_repair.odb``, propagated clocks,
estimates) kept +5.411 ns of setup into the macros and +3.310 ns out of them
at ss, and +0.527 and +6.434 ns of hold at ff. A first run of the script
before it set ``::clock_tree_built`` timed ideal clocks and gave +6.548,
+3.097, +0.274 and +6.494 ns.

Global routing on met1 to met4 had no overflow, with 17% of the met1 to met3
resources used and 5% of met4, and the antenna check after it found no
violation.

Not finished
============

Detailed routing was started and was still removing violations (14,419 at
the second optimization pass) when this record was written. Fill, GDS, the
extracted timing and the whole sign-off run are still to come.
