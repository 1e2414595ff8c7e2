.. ===========================================================================
.. routed.rst: first routed passes and the whole sign-off run
.. ===========================================================================

=====================================
Run record: first routed passes
=====================================

Three flow runs took the frozen RTL from synthesis to GDS, and the whole
sign-off ran on each. All ran at 8 threads, with detailed routing at 12.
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

Third routed run
================

The third run (``routed_3``) was one ``make signoff`` from an empty build
folder in a fresh checkout of commit ``00c7ca9``. It started at 16:24 and
reached the sign-off run at 20:15. ``flow/eco.tcl`` was replaced in that
checkout by the version of commit ``4756624`` while the first detailed
route ran, before make reached the eco stage, because a trial of the stage
on the second run's database had stopped on DRT-1231. The run changed these
things, each from a figure of the second run:

- Synthesis maps register arrays to flops first and keeps every flop until
  mapping, so that no RTL register is merged into another or renamed. The
  netlist has 51,191 cells and 9,484 flops, 31 more than before.
- The eco stage repairs design, setup and hold on parasitics extracted from
  the routed database, in a session apart from the extraction, and routes
  the design again from its global routes.
- Each SRAM clock pin has a leaf buffer of its own.
- Hold repair keeps 0.3 ns of setup margin after the tree and on the global
  routes, where its margin is now 0.1 ns.
- The notch edges lie on a 10 nm grid, and and2_0 is padded against npc.2
  like conb_1.
- scan_out is gated with scan_en.

Table 4 gives the stage times, at 8 threads with both detailed routes at 12.

Table 4. Stage times, routed_3

==================  ========
stage               time s
==================  ========
synthesis           145
placement           1,217
tree and repairs    476
global route        531
detailed route      5,318
extraction          100
eco                 5,765
finish and GDS      about 140
==================  ========

Global routing had no overflow, and its repair resized 228 cells for 325
slew and 51 capacitance misses. Hold repair after the tree put in 1,277
buffers, and global routing found no hold miss. The first detailed route
reached zero violations and needed two rounds of antenna repair.

The eco stage read 7,598 slew and capacitance violations at ss on the
extracted wires, against 325 slew misses seen on the global routes. Its
repair resized 1,743 cells and added 58 buffers for 1,971 slew, 115
capacitance and 14 fanout misses, and took the worst setup slack (the
recovery path of the core reset) from -0.577 to +0.055 ns. It found no hold
miss at its 0.05 ns margin. 1,803 cells were new, resized or moved. The
second detailed route started from 37,447 violations, ended with none, and
two rounds of antenna repair added 188 diodes. Signal wire was 2.64 m: 922 mm
on met1, 897 mm on met2, 703 mm on met3 and 115 mm on met4. The flow's own
timing of the final database (extraction with the calibre rules) gave +0.959
ns of setup at ss and -0.075 ns of hold at ff (-2.217 ns in all). The
routes of the second pass differ from those that the hold repair saw.

The project's own checks on the final database all passed. Their scripts
were run by hand on the database beside the sign-off run, with the capture
search of commit ``ceccee5``: the eco repair had buffered seven SRAM
read-data nets with ``clkdlybuf4s15_1``, and the first clock-target run
stopped on its count guard at 249 of 256 capture registers. The own
checks that ``make signoff`` ran after the sign-off used the checkout's
older search, so its clock-target step stopped the same way.

- check_floorplan.py: 9 rules passed, 47.21% of the L-shaped core.
- clock_targets.tcl: met at ss, tt and ff (Table 5).
- sram_timing.tcl (scaled views, estimates): +3.034 ns out of the macros at
  ss, +0.601 ns of hold into them at ff.
- four-state simulation: passed, no control output unknown in 200 pclk
  cycles after reset.
- scan flush: passed, 6,900 bits checked on the 8 chains.

Table 5. ``clk_core`` tree, routed_3

=======================  =========  =========  =========  ============
figure                   ss         tt         ff         limit
=======================  =========  =========  =========  ============
insertion delay          2.375      1.342      0.921      3.5 ns
SRAM group offset        -1.132     -0.629     -0.427     plan +-0.15
core group skew          0.184      0.132      0.102      0.6 ns
SRAM group skew          0.072      0.046      0.032      0.6 ns
hold buffers             2.1%       2.1%       2.1%       8%
=======================  =========  =========  =========  ============

Figure 2 shows the track use of the final database.

.. figure:: routed_3_tracks.png

   Figure 2. Track use of the third routed database

Table 6 gives the worst path of each class in the sign-off's timing, with
its own extraction and derates.

Table 6. Worst paths, routed_3

============  ======  =========  =================================================================
class         corner  slack ns   path
============  ======  =========  =================================================================
clk_mem       ss      +0.042     ``m_axis_tready`` to ``m_axis_tdata[48]_reg``
clk_core      ss      +0.490
pclk          ss      +0.675
recovery      ss      +1.082     core reset to ``g_decoder[1].u_band_decoder.buffer_read_pointer``
hold          ff      +0.087     ``decoder_write_data[109]_reg`` to ``bb_write_data[45]_reg``
shift setup   ss      +0.457
============  ======  =========  =================================================================

Table 7 compares the second and third runs.

Table 7. Routed runs compared (ns unless stated)

==============================  ============  ============
figure                          ``routed_2``  ``routed_3``
==============================  ============  ============
setup, clk_mem, ss              -0.372        +0.042
recovery, ss                    -0.393        +1.082
hold, ff, func and shift        +0.096        +0.087
slew misses at ss (pins)        7,206         1,407
capacitance misses at ss        140           92
clock-pin slew at tt            381.7 ps      156.38 ps
clock-pin slew misses           31            4
rtl, registers differing        2,429         0
four-state simulation           failed        passed
==============================  ============  ============

The whole sign-off ran within ``make signoff``. It took 3,579 s in the DRC deck and ended
in FAIL with 23 checks passed, electrical and clocks open, and record
failed (setup slack moved from the -0.393 ns that was recorded for
``routed_2``). Each is listed with its figure in ``signoff/pending``. The slack check
failed only on its two pending rows, which no longer had a miss under them
and were removed. The rtl check and the drc check failed the same way: rtl
found no difference, and the DRC deck found no marker.
The lock check was not applicable in the fresh checkout, which has no lock
beside it. Static IR drop was 13.7 mV (0.76%) on VPWR and 12.9 mV (0.72%)
on VGND, and total power on the bench workload was 102.2 mW (estimates).

What to fix first
=================

The misses of the third run, in the order they should be taken:

1. Electrical limits. The eco repair had parasitics only for the nets that
   existed before it, and none for the nets it made (EST-0027), so some of
   its buffers drive long wires that it never saw. The worst pin,
   ``u_bb2.u_sram/din0[31]`` at 5.959 ns, lies behind ``load_slew9920``, a
   ``clkbuf_1`` that the repair added. The changed nets need global-route
   estimates before the repair judges them, or a second round of extraction
   and repair after the second route. Setting the layer resistance and
   capacitance of the estimates from the calibre rules (``set_layer_rc``)
   would leave less to the eco stage.
2. Clock-pin slew at tt: 4 pins of 9,484 over 150 ps, worst 156.38 ps.
3. Hold after the second route. The eco stage repairs hold on the wires of
   the first route, and the flow's own timing of the final database shows
   -0.075 ns at ff. The sign-off's slack check passed, but the margin is
   thin.
4. Run time. The eco stage routes the whole design a second time, which
   took 5,765 s.
