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

Clock tree on fitted wire RC
============================

The third routed run built and trimmed the ``clk_core`` tree on the tech
LEF's wire RC. On its extracted SPEF at ss it had 4.715 ns of insertion
delay, 1.016 ns of core group skew and 0.658 ns of SRAM group skew, where the
estimate at the tree had given about 3.2 ns. The tree is now built on the
fitted RC of ``flow/layer_rc.tcl``. Every figure in this section is a
placement estimate with that RC, taken on trees that ``flow/cts.tcl`` or a
variant of it built from the third run's ``stitch.odb``.

Cause
-----

With the fitted RC, the previous ``cts.tcl`` gave the core group a mean
arrival of 3.771 ns at ss before trimming and the SRAM group 3.339 ns. The
offset was -0.43 ns against the planned -1.00 ns, so the trim put two
buffers ahead of the core roots. Every core flop then came about 0.5 ns
later, and insertion delay was 4.588 ns at ss.

A ``clkbuf_16`` at ss adds about 1 ns for every pF that it drives, and the
fitted clock wire carries 0.205 fF/um. A stage that drives 1 to 2 mm of wire
therefore takes 0.7 to 1.1 ns. The SRAM branch had three such stages. Its
root sat at the port on the port buffer's wire, which it reached at
0.55 ns, and it drove 2.1 mm of wire to the four pair buffers. Each of those
drove 1.8 mm to 17 leaves. The path to the earliest SRAM group register was
as follows (late arrivals and slews at ss in ns, locations in um)::

   sram_clock_root/A         arr 0.550  slew 0.353  at 1766   14
   sram_clock_pair_2/A       arr 1.516  slew 0.814  at 1128  734  net 2136 um
   u_bb0_clock_leaf_0/A      arr 2.592  slew 0.757  at  805  732  net 1850 um
   bb_read_data[20]_reg/CLK  arr 3.087

The latest core flop had nine buffers behind the port. Two of them sat
together at the root, because the four decoder clock gates on the port net
made the builder split it into a gate tree and a register tree. The builder
also kept its branch buffers off the macros, so six of them lined up along
the north edge of the channel and the last one reached the north arm
through an 866 um wire.

Fix
---

The SRAM group hangs on the port pin, ahead of the port buffer, through two
roots. Each root drives the macro buffers of its half of the channel, and
each macro buffer sits at the middle of the read edge and drives the
macro's eight leaves. The clock gates leave the port net before the tree is
built, and a buffer beside them is fed from a third root on the pin. The
builder gets the port net and the four gated nets by name and places its
buffers freely, and legalization moves them off the macros. The trim then
runs on legal positions, first for the gated flops against the others and
then for the SRAM group against the core group. Each trim buffer takes the
size from ``clkbuf_1`` to ``clkbuf_16`` that comes closest to plan without
overshooting. The planned offset is scaled by the 5% late derate, and the
window is 0.05 ns. One flop south of the OB1 macro had 0.19 ns of clock
slew at tt on a 615 um branch wire, in the previous tree as well, and now
gets a buffer beside it.

Experiments
-----------

Table 3 lists the trees that were built on the way. It gives the mean late
arrivals at ss before any trim buffer, as the script logs them. Each run
changed one thing against the run in parentheses.

Table 3. Trees before trimming, late arrivals at ss in ns

=====  =========================================  =====  =====  ===========================
run    change                                     core   SRAM   note
=====  =========================================  =====  =====  ===========================
a      previous script                            3.771  3.339
b      SRAM root, halves and macro buffers in     3.770  3.266  root on the port buffer's
       the channel (a)                                          wire
c      sink clusters of 30 within 100 um (b)      3.792  3.266  leaf wire slews up to
                                                                0.97 ns
d      sink clusters of 12 within 40 um (b)       3.867  3.683  SRAM root behind one more
                                                                buffer as well
e      core split into north arm and lower band   4.437  3.311  SRAM root moved to the port
       nets (b)                                                 as well
f      a buffer for each column of two macros,    4.425  2.913  port buffer's wire grew to
       on the port buffer's wire (b)                            2.96 mm
g      one SRAM root on the port pin, driving     3.831  2.709
       the eight macro buffers (b)
h      tree buffers placed freely (g)             3.839  2.709  latest core flop 3.986 ns
                                                                after legalization, 4.178
                                                                in g
i      two SRAM roots on the pin (h)              3.870  2.214
j      clock gates fed by hand (i)                3.741  2.239  gated flops 3.470
k      SRAM roots on the port buffer's wire (j)   3.555  2.777  SRAM group late, trim
                                                                failed (ODB-1200)
l      ``-distance_between_buffers 600`` and                    12 to 13 buffers deep,
                                                                stopped
       ``-branching_point_buffers_distance
       300`` (j)
m      ``flow/cts.tcl`` (j, with the trim and     3.742  2.239  gated flops 3.470
       slew changes)
=====  =========================================  =====  =====  ===========================

A characterization limit of 0.25 ns on slew (``configure_cts_characterization
-max_slew``) built the same tree as run b. Larger or smaller sink clusters,
split regions and evenly spaced buffers all made the core tree slower, so
the builder's own clustering is kept.

Results
-------

Table 4 compares run a with run m at the three corners. Run m was also
taken through ``flow/cts_repair.tcl``, and its figures are given after the
repair. Run a was not repaired. The clock-pin slews were read from the timer
with the tt library on the same databases, and the other figures come from
``scripts/clock_targets.tcl``.

Table 4. ``clk_core`` tree of runs a and m

=========================  ======  =======  ======  ==============
figure                     corner  run a    run m   limit
=========================  ======  =======  ======  ==============
insertion delay (ns)       ss      4.588    3.720   3.5
insertion delay (ns)       tt      2.667    2.182   3.5
insertion delay (ns)       ff      1.846    1.524   3.5
SRAM offset (ns)           ss      -0.972   -0.957  -1.00 +- 0.15
SRAM offset (ns)           tt      -0.557   -0.566  -0.57 +- 0.15
SRAM offset (ns)           ff      -0.402   -0.406  -0.39 +- 0.15
core group skew (ns)       ss      0.645    0.425   0.6
core group skew (ns)       tt      0.384    0.256   0.6
core group skew (ns)       ff      0.268    0.187   0.6
SRAM group skew (ns)       ss      0.167    0.158   0.6
SRAM group skew (ns)       tt      0.108    0.104   0.6
SRAM group skew (ns)       ff      0.079    0.081   0.6
worst clock-pin slew (ns)  tt      0.196    0.131   0.150
hold buffer share          ss      not run  0.022   0.08
=========================  ======  =======  ======  ==============

Insertion delay at ss is still above its limit, and it is now set by the
core tree alone. Its latest flop is eight buffers behind the pin. The SRAM
branch reaches its group 0.4 ns sooner than the plan needs and takes two
trim buffers for it, so a faster core tree would lower insertion delay with
no change to the branch.

Not checked
-----------

The new tree has not been routed or extracted, so none of these figures
holds for the routed tree yet. Routing is expected to add roughly 0.1 to
0.2 ns, which would take insertion delay at ss to 3.8 or 3.9 ns. The repair
in ``flow/cts_repair.tcl`` estimates its wires with the tech LEF's RC, so
its setup and hold fixes were not made on the fitted RC.

Trunk without the tree's root
=============================

The first build with the fitted RC (commit ``45220b6``, stitched database of
that build) gave 3.706 ns of insertion delay at ss on placement estimates,
with the latest core flop eight ``clkbuf_16`` stages behind the pin. Each
stage takes 0.32 to 0.56 ns at ss. The two stages that drive the trunk were
the slowest, as the clock path to the latest flop shows (late arrivals at
ss in ns, locations in um)::

   clk_core (in)                  arr 0.114  slew 0.149
   clk_core_port_buffer/X         arr 0.648  slew 0.407  at 1766   14  load 263 fF
   clkbuf_0_clk_core/X            arr 1.248  slew 0.265  at 1253  737  load 162 fF
   clkbuf_1_0_0_clk_core/X        arr 1.657  slew 0.154  at  898  737

The builder puts its root at the centre of the flops, 1.2 mm from the pin,
and the port buffer then drives the wire to it. The root is now removed and
the port buffer drives the two first branch buffers directly. The gate
buffer, which feeds the four decoder clock gates, stands where the root
stood and hangs on the same trunk. The trims first try smaller root
buffers, since a single trim buffer moves an offset by 0.15 to 0.2 ns at
ss, and only then add a buffer. The gated flops get a window of 0.10 ns and
the SRAM group one of 0.08 ns.

Table 5 lists the trees that were tried on the stitched database of that
build, with the mean late arrivals at ss before trimming.

Table 5. Trees on the stitched database of the first fitted-RC build, ss

=====  ==========================================  =====  =====  ============================
run    change                                      plain  gated  note
=====  ==========================================  =====  =====  ============================
n      ``flow/cts.tcl`` of ``45220b6``             3.716  3.480  insertion 3.706 ns after trims
o      sink clusters of 30 within 100 um (n)       3.749  3.476  four levels, leaf stage
                                                                 0.63 ns; insertion 3.796 ns
p      sink clusters of 24 within 80 um (n)        3.594  3.495  trims did not converge
q      root removed, gates fed from the pin as     3.369  3.480  gated flops late, trims did
       before (n)                                                not converge
r      gate buffer at the gates, on the trunk (q)  3.526  3.452  its wire loaded the trunk
s      gate buffer where the root stood (q)        3.308  3.476  buffer trims overshot
t      roots behind the clock gates removed as     3.308  3.883  a gate drove eight branches
       well (s)                                                  in 1.14 ns
u      trims resize roots first (s)                3.308  3.476  committed as ``95cb446``
=====  ==========================================  =====  =====  ============================

In run u the gate trim made the two first branch buffers ``clkbuf_8``,
which left the gated flops 0.059 ns late, and the SRAM trim put one
``clkbuf_16`` ahead of the SRAM roots, which left the group 0.068 ns late.
Table 6 gives the targets of runs n and u from ``scripts/clock_targets.tcl``
on placement estimates.

Table 6. ``clk_core`` tree of runs n and u, placement estimates

=========================  ======  ======  ======  ==============
figure                     corner  run n   run u   limit
=========================  ======  ======  ======  ==============
insertion delay (ns)       ss      3.706   3.516   3.5
insertion delay (ns)       tt              2.050   3.5
insertion delay (ns)       ff              1.427   3.5
SRAM offset (ns)           ss      -0.911  -0.930  -1.00 +- 0.15
SRAM offset (ns)           tt              -0.536  -0.57 +- 0.15
SRAM offset (ns)           ff              -0.381  -0.39 +- 0.15
core group skew (ns)       ss      0.477   0.489   0.6
core group skew (ns)       tt              0.277   0.6
core group skew (ns)       ff              0.197   0.6
SRAM group skew (ns)       ss      0.955   0.196   0.6
=========================  ======  ======  ======  ==============

Run n's SRAM group skew counts six capture registers that the capture
search, then eight cells deep, missed behind repair buffers. Its tt and ff
figures were not taken. Insertion delay at ss is still 0.016 ns over its
limit on estimates, and the gated flops are now the latest. Their path
holds the trunk, the gate buffer, the clock gate, the gated tree's root,
one branch and the leaf, and the gate buffer drives 0.9 mm of wire to the
gates. The routed figures of this tree are in the closure record.
