.. ===========================================================================
.. routed.rst: first routed passes and the whole sign-off run
.. ===========================================================================

=====================================
Run record: first routed passes
=====================================

Two flow runs took the frozen RTL from synthesis to GDS, and the whole
sign-off ran on each. Both ran at 8 threads, with detailed routing at 12.
The first (``routed_1``) used the scripts of commit ``9493e1e``. The second
(``routed_2``) restarted from the scan-stitched database of the first with
the scripts of commit ``87653cd``, since nothing before stitching
changed. Slacks are from signoff's own extraction (calibre rules, max RC at
ss and min RC at ff) and its 5% derates. The SRAM has a typical view only,
so every path into or out of a macro, and the power and IR figures, are
estimates.

First routed run
================

Stages and times
----------------

Global routing on met1 to met4 had no overflow and used 17.7%, 17.5%, 17.4%
and 4.7% of met1 to met4. Antenna repair put in 3,965 diodes. Detailed
routing needed 10 passes to reach zero violations (33,480 after the first,
mostly met1 shorts, 1,896 after the fourth). The antenna check then found 52
nets over the rule, and two rounds of repair and routing added 432 diodes,
4,171 s in all. Signal wire was 2.65 m: 838 mm on
met1, 893 mm on met2, 782 mm on met3 and 136 mm on met4.

Figure 1 shows the track use of the routed database
(``scripts/layout_picture.py ... tracks``). Logic sits along the data flow,
in the read channel between the macro rows and in the west half of the
north arm, and the densest routing cell uses 103% of its nominal tracks on
one layer. The east half of the north arm is almost empty.

.. figure:: routed_tracks.png

   Figure 1. Track use of the first routed database

Worst paths by class
--------------------

Table 1 gives the worst path of each class in the func mode.

Table 1. Worst paths, first routed run

============  ======  =========  =================================================================
class         corner  slack ns   path
============  ======  =========  =================================================================
recovery      ss      -0.355     ``u_core_reset_sync.second_stage_reg`` to a band decoder register
clk_core      ss      +0.375     ``u_transform_level1.even_quantizer_q`` to the dequantizer
clk_mem       ss      +0.699     ``m_axis_tready`` to ``m_axis_tdata`` registers
pclk          ss      +0.115     ``apb_penable`` to ``apb_prdata``
crossings     ss      +3.035     ``sent_count`` to ``input_packets`` (10 ns bound)
hold          ff      -0.038     ``decode_error_event`` to ``section_error_reported``
============  ======  =========  =================================================================

Setup in shift mode had 12.6 ns of slack at ss, but the feedthrough from
``rst_mem_n`` to ``s_axis_tready`` missed its port budget by 0.593 ns. Hold
missed at 11 endpoints at ff (0.171 ns in all) and at one at tt.

Sign-off
--------

The whole sign-off took 3,406 s, most of it in the DRC deck. It passed
lock, design, size, structure, bench, coverage, mutants, gatesim,
crossings, placement, antenna, grid, macros, routing, parasitics, corners,
power, ir, exceptions, constrained, lvs and goals. It failed these checks:

- equiv and rtl: scan_en and test_mode were not held in the comparison, so
  the scan muxes and the test-mode reset bypass read as differences. An
  ``[[inserted]]`` entry now holds both at 0.
- slack: the recovery, hold and shift misses above.
- electrical: 7,703 pins over the 0.75 ns slew limit at ss (worst 2.89 ns
  on a 0.08 pF wire driven by an ``a31oi_1``) and 216 over their
  capacitance limit, worst ``u_lb0.u_sram/dout1[27]`` at 110 fF against
  27.6 fF. Repair had last run on placement estimates.
- drc: 84 met4 vertices off the 5 nm grid at the notch corner and one
  npc.2 marker between two abutting cells.
- clocks: the SRAM branch had two leaves a macro, and its clock pins
  reached 0.50 ns of slew at tt against 0.15 ns (229 pins). The scan chains
  end on read capture registers, which run 1 ns early by the skew schedule,
  so scan_out registers lay 1.13 ns from the port registers' mean.
- sdc: the scan ports had func delays but no budget in the configuration.

The project's own checks on the same database:

- check_floorplan.py passed all 9 rules, at 46.93% utilization of the
  L-shaped core.
- clock_targets.tcl stopped: it found 254 of the 256 capture registers,
  because two of BB3's lay behind a repair wire of four buffers and the
  search, like the tree builder's, stopped at four cells.
- The scan flush lost 936 of 6,931 bits with zero cell delays, since flops
  behind a deeper clock branch took data launched on the same edge. With
  one time step per cell all 6,931 bits came through on the 8 chains.
- The four-state simulation failed: scan_out[0] to scan_out[6] stay
  unknown after reset, because those chains end on registers without a
  reset. Every functional control output was known.
- The scaled SRAM timing held: +3.174 ns of setup out of the macros at ss,
  and +0.534 and +6.353 ns of hold into and out of them at ff.

Repair of the routed database
-----------------------------

A hold repair on the routed database with extracted parasitics put in 44
hold buffers, but its detailed routing stopped on DRT-1010 (a non-orthogonal
wire) on 68 nets that the repair had not touched. The repair was moved
ahead of routing (a 0.2 ns hold margin after the tree and again after global
routing) and the stage was not kept. The third run found the cause:
extraction in the same session rewrites the wires that it reads, and the
router then refuses them.

Second routed run
=================

The second run changed four things, each from a figure of the first:

- the capture-register search goes eight cells deep, so the SRAM group
  holds all 256 capture registers;
- the SRAM branch has six leaves a macro instead of two;
- hold is repaired with a 0.2 ns margin after the tree, and design, setup
  and hold are repaired again on the global routes, with incremental
  routing of the changes;
- shift-mode setup is repaired with a 1 ns margin.

Hold repair after the tree put in 1,192 buffers, and the repair on the
global routes resized 204 cells for 331 slew and 58 capacitance misses and
added 73 hold buffers. Detailed routing reached zero violations, and after
antenna repair there was no antenna violation. The densest routing cell used
101% of its nominal tracks.

Table 2 compares the two runs.

Table 2. Routed runs compared (ns unless stated)

==============================  ============  ============
figure                          ``routed_1``  ``routed_2``
==============================  ============  ============
setup, clk_core, ss             +0.375        +0.478
setup, clk_mem, ss              +0.699        -0.372
setup, pclk, ss                 +0.115        +0.056
recovery, ss                    -0.355        -0.393
hold, ff, func and shift        -0.038        +0.096
shift feedthrough setup, ss     -0.593        +0.656
slew misses at ss (pins)        7,703         7,206
capacitance misses at ss        216           140
clock-pin slew at tt            496.4 ps      381.7 ps
clock-pin slew misses           229           31
read capture registers found    254           256
==============================  ============  ============

The clock targets, measured by ``scripts/clock_targets.tcl`` on the routed
tree with extracted parasitics, were all met (Table 3). Hold buffers took
12,715 um2, 2.2% of the 588,926 um2 of standard cells.

Table 3. ``clk_core`` tree, routed_2

=======================  =========  =========  =========  ============
figure                   ss         tt         ff         limit
=======================  =========  =========  =========  ============
insertion delay          2.361      1.335      0.915      3.5 ns
SRAM group offset        -0.932     -0.522     -0.356     plan +-0.15
core group skew          0.183      0.131      0.101      0.6 ns
SRAM group skew          0.088      0.052      0.038      0.6 ns
=======================  =========  =========  =========  ============

Static IR drop, with the supplies fed at both ends of each met5 strap and
each SRAM at its Liberty power, was 13.7 mV (0.76%) on VPWR and 13.0 mV
(0.72%) on VGND, against 3%. Total power on the bench workload was
102.1 mW, of which the eight macros took 36.3 mW (estimates).

The own checks on the second run: check_floorplan.py passed its 9 rules at
47.11% utilization of the L-shaped core, the clock targets were met at all
three corners, the scaled SRAM timing held (+3.010 ns out of the macros at
ss, +0.467 ns into them at ff), and the scan flush passed 6,931 bits on all
8 chains. The four-state simulation failed as in the first run.

The whole sign-off of the second run took 3,782 s, most of it in the DRC
deck. It passed 24 checks, equiv and lvs
among them. It failed rtl, drc, slack, clocks and electrical, each listed
with its figure in ``signoff/pending``. The rtl check found the final
netlist different from the RTL at two outputs and 2,429 register next
states in its random runs, while equiv against the synthesised netlist and
every gate-level bench run passed. Its cause is not found yet. The drc
markers are the 84 off-grid met4 vertices at the notch corner and one npc.2
marker, as in the first run.

What to fix first
=================

The misses of the second run, in the order they should be taken:

1. Electrical limits. Placement, tree and global-route estimates sit well
   below the extracted wire loads: repair on the global routes saw 331 slew
   misses where extraction shows 7,206. Layer resistance and capacitance for
   the estimates should be set from the calibre rules (``set_layer_rc``),
   and the SRAM read data buffered at the macro pins.
2. The core reset tree (recovery, -0.393 ns). It needs a buffered tree of
   its own after the clock tree, since timing repair does not act on it.
3. The ``m_axis_tready`` fan-out into the output registers (-0.372 ns).
4. The SRAM clock leaves that still exceed 150 ps at tt, and the notch
   corner, which must be put on the 5 nm grid in ``outline.tcl`` and in
   ``check_floorplan.py`` together.
5. scan_out in functional mode: gate it with ``scan_en``, or end the chains
   on registers with a reset, so that no output is unknown after reset.
