.. ===========================================================================
.. views.rst: hand-off views of the routed runs
.. ===========================================================================

=========================================
Run record: hand-off views of routed_3
=========================================

The hand-off views were built by ``make views`` from the final database of
run ``routed_3`` (``final.odb``, ``final.gds``, ``final_ss.spef`` and
``final_ff.spef`` of that run, in a flow build folder of their own) with the
scripts ``flow/views.tcl``, ``flow/views.mk``, ``scripts/port_timing.tcl``
and ``scripts/check_views.py``. OpenROAD ran at 2 threads, one corner or one
mode a session. The whole target took 7 min 51 s. Each OpenROAD session
took one to two minutes, most of it reading the database and the SPEF, and
the check took half a minute. Every one of the 28 checks passed. Run ``routed_3`` is not signed off, so these views serve
integration trials, not a release.

Cause and fix
=============

The draft views script had four faults, and the first fix had a fifth.

- The draft gave the inputs an ideal drive with ``set_drive 0`` after the SDC
  had set a ``sky130_fd_sc_hd__buf_2`` on each. The timer keeps a driving cell
  over a drive resistance, so the buf_2 stayed in every arc and in the clock
  latencies. The report of ``s_axis_tdata[0]`` at ss showed the latency of
  its reference register with the buf_2 and then without it::

     1.646    1.646   clock network delay (propagated)
     1.179    1.179   clock network delay (propagated)

  The model sessions now skip ``set_driving_cell`` while the SDC is read.
- ``write_abstract_lef -bloat_occupied_layers`` obstructs each layer with one
  rectangle over the whole bounding box, notch included::

     LAYER met4 ;
      RECT  0 0 3243 2317.44 ;

  ``flow/views.tcl`` now replaces them with the L less the keep-out band,
  found from the database's own keep-out obstruction. A first version also
  gave the L as an ``OVERLAP`` polygon. The kit's technology LEF has no such
  layer, and reading the LEF back into OpenROAD dropped every obstruction::

     [WARNING ODB-0176] error: undefined layer (OVERLAP) referenced
     FAIL LEF reads with the kit's technology LEF: 0 obstructions and 259 pins
          read, 17 and 259 written

  The polygon was removed, so the LEF gives the L through its obstructions
  only.
- The draft copied the SDC, which sources the sign-off installation's
  ``sdc.tcl`` and picks its reference registers from the layout at run time.
  Each mode is now written out by the timer with its reference pins
  resolved.
- The draft had no check. ``scripts/port_timing.tcl`` now times the block's
  own port paths at each corner from the written SPEF, and
  ``scripts/check_views.py`` sets the views against them, the GDS, the kit and
  the pin plan.

Table 1 compares the draft's views with these.

Table 1. Views before and after, run ``routed_3``

=====================================  ===========================  ==========================
figure                                 draft                        now
=====================================  ===========================  ==========================
LEF obstruction in the notch and band  1,227,644.9 um2 a layer      none
input driver in the models             buf_2                        none
SDC                                    copy needing ``sdc.tcl``     one a mode, pins resolved
checks                                 none                         28, all passed
=====================================  ===========================  ==========================

Timing models
=============

Table 2 sets the models beside the block's own paths, the worst port of each
group, from ``check_views.txt``. Setup and hold agreed to 0.0001 ns at every
port. The models' clock-to-output lay 0.034 to 0.060 ns above the block's
paths at ss and 0.015 to 0.028 ns above at ff, because the model takes the
driver's delay into the load without the output wire. The models have no
least clock-to-output, which the table gives from the block alone.

Table 2. Models against block timing, run ``routed_3`` (ns)

===============  ========  =====================  ========  ========  ========  ========
group            clock     figure                 model ss  block ss  model ff  block ff
===============  ========  =====================  ========  ========  ========  ========
s_axis inputs    clk_mem   setup                  1.670     1.670     0.465     0.465
s_axis inputs    clk_mem   hold                   0.047     0.047     0.119     0.119
m_axis_tready    clk_mem   setup                  3.616     3.616     1.037     1.037
m_axis_tready    clk_mem   hold                   -0.943    -0.943    -0.191    -0.191
apb inputs       pclk      setup                  4.390     4.390     1.221     1.222
apb inputs       pclk      hold                   -0.220    -0.220    -0.018    -0.018
scan_in          clk_core  setup                  -1.093    -1.093    -0.515    -0.515
scan_in          clk_core  hold                   2.299     2.299     0.927     0.927
scan_in          clk_mem   setup                  0.178     0.178     -0.040    -0.040
scan_in          clk_mem   hold                   0.137     0.137     0.105     0.105
scan_in          pclk      setup                  1.434     1.434     0.364     0.364
scan_in          pclk      hold                   -0.897    -0.897    -0.259    -0.259
resets           clk_core  setup                  -1.746    -1.746    -0.652    -0.652
resets           clk_mem   setup                  0.288     0.288     0.087     0.087
resets           pclk      setup                  0.077     0.077     0.024     0.024
s_axis_tready    clk_mem   clock to output        5.203     5.156     1.731     1.712
s_axis_tready    clk_mem   least clock to output  -         3.219     -         1.162
m_axis outputs   clk_mem   clock to output        2.835     2.785     0.999     0.976
m_axis outputs   clk_mem   least clock to output  -         2.124     -         0.768
apb outputs      pclk      clock to output        4.134     4.093     1.438     1.415
apb outputs      pclk      least clock to output  -         1.962     -         0.680
irq              pclk      clock to output        1.887     1.841     0.657     0.638
irq              pclk      least clock to output  -         1.760     -         0.625
===============  ========  =====================  ========  ========  ========  ========

The ``scan_out`` ports are gated by ``scan_en``, which the func constraints
hold at 0, so neither the models nor the block have a path to them in that
mode. The models also carry the ``clk_core`` register latencies, 2.603 to
4.390 ns at ss and 0.925 to 1.646 ns at ff.

Layout views
============

Table 3 sets the LEF beside the GDS and the frozen outline.

Table 3. LEF, GDS and plan, run ``routed_3`` (um)

===============  ================  ========================  ================
figure           LEF               GDS                       plan
===============  ================  ========================  ================
width            3,243.00          3,243.00                  3,243.00
height           2,317.44          2,317.44                  2,317.44
origin           0, 0              0, 0                      0, 0
notch corner     -                 no metal in notch         2,107.95, 1,274.59
keep-out corner  2,087.95,         no metal in band          2,087.95, 1,254.59
                 1,254.59
===============  ================  ========================  ================

All 257 signal pins matched a GDS pin shape and label on their layer, and
the supply pins matched the GDS met4 and met5 pin shapes exactly. Table 4
gives the pins of each stretch of the pin plan.

Table 4. Pins by stretch, run ``routed_3``

==========  ======  ======  ====  ========  ========
stretch     edge    layer   pins  first     last
==========  ======  ======  ====  ========  ========
west_strip  south   met2    109   21.39     308.89
middle_gap  south   met2    2     1,766.17  1,786.41
channel     west    met3    69    481.78    738.14
north_row   west    met3    2     854.42    1,062.50
north_arm   west    met3    75    1,301.18  2,279.70
==========  ======  ======  ====  ========  ========

The streamed ``final.gds`` already held the SRAM layout: its
``sky130_sram_2kbyte_1rw1r_32x512_8`` cell has 7,738,654 shapes on 39 layers
once flattened, as the kit's GDS has, and is placed 8 times. No merge was
needed. Within the notch and band the GDS has no metal, only nwell that
reaches 0.18 um past the keep-out edge from the cell rows beside it.

Fault test
==========

``make test-views-check`` took 3 min 49 s. The check passed the views and
failed each of seven planted faults with the expected line: a pin moved onto
the notch edge, an obstruction over the notch, an ``OVERLAP`` outline, a
wrong LEF size, the ss model handed on as the ff model, an empty SRAM cell in
the GDS, and a missing SDC. The pin fault gave::

   FAIL LEF pins on their planned edge and layer: s_axis_tvalid on inside met3
   FAIL no LEF pin on a notch edge or in the keep-out: s_axis_tvalid
   FAIL LEF pins match the GDS pin shapes and labels: s_axis_tvalid
   check_views: 25 passed, 3 failed

and the slow model as the fast one::

   FAIL ff model against block timing: 327 arcs, 327 outside 0.001 ns (checks)
        or 0 to 0.08 ns above (outputs), 0 in no port group, first apb_paddr[0]
        pclk hold: model -0.75755 block -0.2247
   FAIL ff clock-to-output below ss in every group: apb outputs pclk, irq pclk,
        m_axis outputs clk_mem, s_axis_tready clk_mem
   check_views: 26 passed, 2 failed

Open items
==========

- The clock script measured the ``clk_core`` tree of run ``routed_3`` on
  parasitics that the timer never read (insertion delay 2.375 ns at ss). The
  ss model, which reads the written SPEF, has register latencies up to
  4.390 ns. The script now reads its SPEF back and gives 4.715 ns, and the
  skew schedule's measured offsets were taken again that way.
- The models cover the func mode only. Shift mode is handed on as SDC for
  flat timing with the netlist and SPEF.
- The LEF states the bounding box as its size, and with no ``OVERLAP``
  layer in the kit it can't give the L as an outline. A chip placement check
  by size will report the DAC in the notch as an overlap.
- The LEF was not tried in a chip-level placement and route, the models were
  not used in a chip-level timing run, and the GDS was not run through DRC
  with a DAC in the notch.
- The netlist, SPEF and SDC views were checked for presence and their first
  lines only. Their content is the final database's, which sign-off checked.
- No tt view was built, because the flow writes SPEF at ss and ff only.


Views of ``deciding_4``
=======================

``make views`` ran on the final database of ``seeded_4`` (commit ``fe2ebf1``
with ``flow/views.tcl`` of ``e260f03``), which is byte-identical to
``deciding_4``'s. Each hand-off SDC now opens with the ``clk_core`` skew
schedule, its plan and the offsets that the clock script measured on that
database (-1.009, -0.562 and -0.379 ns at ss, tt and ff). All 28 checks
passed. The tables below are the record that ``scripts/check_views.py``
wrote (``views/check_views.txt``), copied unchanged.

Model against block timing (ns, worst port of each group)

===============  ========  ===================  ========  ========  ========  ========
group            clock     figure               model ss  block ss  model ff  block ff
===============  ========  ===================  ========  ========  ========  ========
apb inputs       pclk      hold                 -0.089    -0.089    0.027     0.027
apb inputs       pclk      setup                4.102     4.102     1.104     1.104
apb outputs      pclk      clock to output max  4.189     4.144     1.403     1.384
apb outputs      pclk      clock to output min  -         1.971     -         0.688
clock insertion  clk_core  max clock tree path  3.655     -         1.379     -
clock insertion  clk_mem   max clock tree path  1.299     -         0.508     -
clock insertion  pclk      max clock tree path  0.774     -         0.311     -
irq              pclk      clock to output max  1.927     1.881     0.666     0.648
irq              pclk      clock to output min  -         1.813     -         0.642
m_axis outputs   clk_mem   clock to output max  3.071     3.017     1.082     1.058
m_axis outputs   clk_mem   clock to output min  -         2.175     -         0.788
m_axis_tready    clk_mem   hold                 0.011     0.011     0.091     0.091
m_axis_tready    clk_mem   setup                2.249     2.249     0.587     0.587
resets           clk_core  setup                -2.219    -2.220    -0.855    -0.855
resets           clk_mem   setup                0.215     0.215     0.074     0.074
resets           pclk      setup                0.104     0.104     0.033     0.033
s_axis inputs    clk_mem   hold                 0.606     0.606     0.314     0.314
s_axis inputs    clk_mem   setup                1.531     1.531     0.382     0.382
s_axis_tready    clk_mem   clock to output max  5.415     5.395     1.756     1.747
s_axis_tready    clk_mem   clock to output min  -         3.332     -         1.228
scan_in          clk_core  hold                 2.316     2.316     0.885     0.885
scan_in          clk_core  setup                -0.756    -0.756    -0.424    -0.424
scan_in          clk_mem   hold                 0.166     0.166     0.131     0.131
scan_in          clk_mem   setup                0.193     0.193     -0.029    -0.029
scan_in          pclk      hold                 -0.927    -0.927    -0.269    -0.269
scan_in          pclk      setup                1.464     1.464     0.373     0.373
===============  ========  ===================  ========  ========  ========  ========

Pins by stretch (um along the edge)

==========  =====  =====  ====  =======  =======
stretch     edge   layer  pins  first    last
==========  =====  =====  ====  =======  =======
west_strip  south  met2   109   21.39    308.89
middle_gap  south  met2   2     1766.17  1786.41
channel     west   met3   69    481.78   738.14
north_row   west   met3   2     854.42   1062.50
north_arm   west   met3   75    1301.18  2279.70
==========  =====  =====  ====  =======  =======

LEF against GDS and outline (um)

===============  ================  ==================  ================
figure           LEF               GDS                 plan
===============  ================  ==================  ================
width            3243.00           3243.00             3243.00
height           2317.44           2317.44             2317.44
origin           0, 0              0, 0                0, 0
notch corner     -                 -                   2107.95, 1274.59
keep-out corner  2087.95, 1254.59  no metal beyond it  2087.95, 1254.59
===============  ================  ==================  ================


Views of ``deciding_5``
=======================

``make views`` ran on the final database of ``deciding_5`` (commit
``4f52f9e``) in the same checkout and build folder, and all 28 checks
passed. It ran again in the checkout of ``deciding_6`` (commit ``bfda012``)
on that run's final database, which equals ``deciding_5``'s, and wrote an
identical record. The hand-off SDC gives the offsets measured on that database,
-1.011, -0.563 and -0.379 ns at ss, tt and ff. The pin stretches and the
LEF against the GDS are those of ``deciding_4``. The model table of the
record follows, copied unchanged. Against ``deciding_4`` only the
``clk_core`` reset setup (-2.221 ns at ss) and the ``clk_core`` scan input
setup (-0.757 and -0.425 ns) moved, by 1 to 2 ps.

Model against block timing (ns, worst port of each group)

===============  ========  ===================  ========  ========  ========  ========
group            clock     figure               model ss  block ss  model ff  block ff
===============  ========  ===================  ========  ========  ========  ========
apb inputs       pclk      hold                 -0.089    -0.089    0.027     0.027
apb inputs       pclk      setup                4.102     4.102     1.104     1.104
apb outputs      pclk      clock to output max  4.189     4.144     1.403     1.384
apb outputs      pclk      clock to output min  -         1.971     -         0.688
clock insertion  clk_core  max clock tree path  3.655     -         1.379     -
clock insertion  clk_mem   max clock tree path  1.299     -         0.508     -
clock insertion  pclk      max clock tree path  0.774     -         0.311     -
irq              pclk      clock to output max  1.927     1.881     0.666     0.648
irq              pclk      clock to output min  -         1.813     -         0.642
m_axis outputs   clk_mem   clock to output max  3.071     3.017     1.082     1.058
m_axis outputs   clk_mem   clock to output min  -         2.175     -         0.788
m_axis_tready    clk_mem   hold                 0.011     0.011     0.091     0.091
m_axis_tready    clk_mem   setup                2.249     2.249     0.587     0.587
resets           clk_core  setup                -2.221    -2.221    -0.855    -0.855
resets           clk_mem   setup                0.215     0.215     0.074     0.074
resets           pclk      setup                0.104     0.104     0.033     0.033
s_axis inputs    clk_mem   hold                 0.606     0.606     0.314     0.314
s_axis inputs    clk_mem   setup                1.531     1.531     0.382     0.382
s_axis_tready    clk_mem   clock to output max  5.415     5.395     1.756     1.747
s_axis_tready    clk_mem   clock to output min  -         3.332     -         1.228
scan_in          clk_core  hold                 2.316     2.316     0.885     0.885
scan_in          clk_core  setup                -0.757    -0.757    -0.425    -0.425
scan_in          clk_mem   hold                 0.166     0.166     0.131     0.131
scan_in          clk_mem   setup                0.193     0.193     -0.029    -0.029
scan_in          pclk      hold                 -0.927    -0.927    -0.269    -0.269
scan_in          pclk      setup                1.464     1.464     0.373     0.373
===============  ========  ===================  ========  ========  ========  ========


Views of ``deciding_14``
========================

``make views`` ran on the final database of ``deciding_14`` (commit
``5f08d84``, release 1.1) in the same checkout and build folder, and all 28
checks passed. It ran on ``deciding_13``'s final database, which is equal
by MD5, and wrote the same record but for the run's name.
``make test-views-check`` failed the check on each of its seven planted
faults, on both. The hand-off SDC gives the offsets measured on that
database, -0.972, -0.539 and -0.359 ns at ss, tt and ff. The pin stretches
and the LEF against the GDS are as for ``deciding_5``. Against
``deciding_5`` the new tree moved the clock insertion of the models
(``clk_core`` 3.655 to 2.901 ns at ss, ``clk_mem`` 1.299 to 1.592 ns, the
latter behind its new port buffer) and with it every port figure of those
clocks. The model table of the record follows, copied unchanged.

Model against block timing (ns, worst port of each group)

===============  ========  ===================  ========  ========  ========  ========
group            clock     figure               model ss  block ss  model ff  block ff
===============  ========  ===================  ========  ========  ========  ========
apb inputs       pclk      hold                 -0.092    -0.092    0.026     0.026
apb inputs       pclk      setup                4.067     4.067     1.100     1.101
apb outputs      pclk      clock to output max  4.175     4.130     1.400     1.381
apb outputs      pclk      clock to output min  -         1.972     -         0.688
clock insertion  clk_core  max clock tree path  2.901     -         1.085     -
clock insertion  clk_mem   max clock tree path  1.592     -         0.616     -
clock insertion  pclk      max clock tree path  0.775     -         0.311     -
irq              pclk      clock to output max  1.915     1.869     0.662     0.644
irq              pclk      clock to output min  -         1.799     -         0.636
m_axis outputs   clk_mem   clock to output max  3.336     3.281     1.197     1.172
m_axis outputs   clk_mem   clock to output min  -         2.477     -         0.902
m_axis_tready    clk_mem   hold                 0.275     0.275     0.191     0.191
m_axis_tready    clk_mem   setup                1.976     1.976     0.482     0.482
resets           clk_core  setup                -1.551    -1.551    -0.602    -0.602
resets           clk_mem   setup                -0.099    -0.099    -0.041    -0.041
resets           pclk      setup                0.115     0.115     0.036     0.036
s_axis inputs    clk_mem   hold                 0.781     0.780     0.379     0.379
s_axis inputs    clk_mem   setup                1.323     1.323     0.302     0.302
s_axis_tready    clk_mem   clock to output max  5.452     5.432     1.837     1.825
s_axis_tready    clk_mem   clock to output min  -         3.626     -         1.333
scan_in          clk_core  hold                 1.838     1.838     0.716     0.716
scan_in          clk_core  setup                -0.276    -0.276    -0.233    -0.234
scan_in          clk_mem   hold                 0.492     0.492     0.251     0.251
scan_in          clk_mem   setup                -0.125    -0.125    -0.145    -0.145
scan_in          pclk      hold                 -0.929    -0.929    -0.270    -0.270
scan_in          pclk      setup                1.467     1.467     0.374     0.374
===============  ========  ===================  ========  ========  ========  ========
