.. ===========================================================================
.. integration.rst: placing and feeding Emporia-WVD in the chip
.. ===========================================================================

===============================
Emporia-WVD integration notes
===============================

.. sectnum::

Design
======

Emporia-WVD is one hard block, ``emporia_wvd``, in sky130hd with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. It is L-shaped, and the display
DAC and its reference sit in the notch at its upper right. The block runs on
three asynchronous clocks, is fed on met4 and met5 straps and is handed on as
GDS, an abstract LEF, Liberty models at ss and ff, a netlist, SPEF and the
SDC of both modes. Ports and registers are given in the Emporia-WVD interface
specification.

Every figure in these notes is from run ``deciding_14``, one ``make signoff``
on commit ``5f08d84`` (release 1.1) from an empty build folder, and from
``make views`` on its final database. Its sign-off passed, and every one of
the project's own checks passed. Release 1.3 is a new layout, and its
section gives each figure that differs, from run ``deciding_19``. Figures
that rest on the typical-only SRAM models are marked as estimates.

Placement
=========

Outline and notch
-----------------

The die is the bounding box of the L, with its origin at the lower left
corner. The notch is 35% of the width by 45% of the height, cut from the upper
right corner and placed on a 10 nm grid. Inside the L the block keeps a band
of 20 um along both notch edges free of its own cells, pins and wires on
every layer from met1 to met5. The DAC may therefore take the whole notch, and
the chip may route over the band. Table 1 gives the figures.

Table 1. Outline

==============================  ==================================
item                            value
==============================  ==================================
die (LEF SIZE, GDS boundary)    3,243.00 x 2,317.44 um
notch corner (x, y)             2,107.95, 1,274.59 um
notch                           1,135.05 x 1,042.85 um
keep-out corner (x, y)          2,087.95, 1,254.59 um
core inset from the die edge    10 um
==============================  ==================================

The LEF gives the bounding box as ``SIZE``. Its obstructions cover, on every
layer where the block has shapes, the L less the keep-out band, so nothing of
the block's abstract lies in the notch or the band. The GDS boundary layer
(235/4) is the bounding rectangle as well, because the DEF die area is a
rectangle. The kit's technology LEF has no ``OVERLAP`` layer, so the LEF
can't state the L as an outline, and a chip flow that checks macro overlap
by ``SIZE`` will report the DAC in the notch. That overlap must be allowed
in the chip's placement check, with the obstructions taken as the block's
extent.

Pins
----

Signal pins sit on the west edge on met3 (1.20 x 0.30 um) and on the south
edge on met2 (0.14 x 0.56 um), and no pin lies on a notch edge or in the
keep-out band. Table 2 gives each stretch of pins as found in the views of
run ``deciding_14``, from the first to the last pin centre along the edge.

Table 2. Pin stretches, run ``deciding_14``

==========  ======  ======  ====  =====================  ==================================
stretch     edge    layer   pins  span (um)              ports
==========  ======  ======  ====  =====================  ==================================
north_arm   west    met3    75    1,301.18 to 2,279.70   ``s_axis_*``
north_row   west    met3    2     854.42 to 1,062.50     ``clk_mem``, ``rst_mem_n``
channel     west    met3    69    481.78 to 738.14       ``m_axis_*``
west_strip  south   met2    109   21.39 to 308.89        ``apb_*``, ``irq``, ``presetn``,
                                                         ``pclk``, ``scan_*``, ``test_mode``
middle_gap  south   met2    2     1,766.17 to 1,786.41   ``clk_core``, ``rst_core_n``
==========  ======  ======  ====  =====================  ==================================

Power
=====

Straps
------

The block has met1 rails of 0.48 um under the cell rows, vertical met4 straps
and horizontal met5 straps, each 1.6 um wide at a pitch of 54.4 um per net.
VGND and VPWR alternate 27.2 um apart, with the first met5 straps at
y = 38.08 um (VGND) and y = 65.28 um (VPWR). The met5 straps also run over
the macros and are joined there to the macros' own met4 supply rails. The
LEF supply pins ``VPWR`` and ``VGND`` are the met4 and met5 strap shapes.

Feed points
-----------

Met5 is the top layer of the kit, so the chip grid cannot cross the block on
it. The chip grid meets the block at the ends of the met5 straps, and the
static IR run of the block fed every met5 strap at both ends, 1 um inside
each end. The straps run from x = 10.12 um to x = 3,232.88 um in the lower
band and to x = 2,086.35 um in the north arm, which is 1.6 um short of the
keep-out band, so the chip grid reaches the arm's east ends across the band.
If it cannot, the arm is fed from the west alone and its drop must be run
again. Table 3 gives the feed points, 84 for each net.

Table 3. Feed points assumed by the IR run, run ``deciding_14``

===================================  ==================  ====================
straps                               x (um)              y (um)
===================================  ==================  ====================
VGND, lower band (23 straps)         11.12 and 3,231.88  38.08 to 1,234.88
VPWR, lower band (22 straps)         11.12 and 3,231.88  65.28 to 1,207.68
VGND, north arm (19 straps)          11.12 and 2,085.35  1,289.28 to 2,268.48
VPWR, north arm (20 straps)          11.12 and 2,085.35  1,262.08 to 2,295.68
===================================  ==================  ====================

IR drop
-------

The block's limit is 3% static drop per rail between its feed points and its
cells, with each macro held at its Liberty power. Run ``deciding_14`` had
13.9 mV (0.77%) on VPWR and 13.2 mV (0.73%) on VGND, at 103.0 mW in all, of
which the macros took 36.0 mW (estimates). Drops add across the levels, so
the chip's own budget for its grid up to the feed points is its limit less
the block's drop.

Clocks and resets
=================

Clocks
------

The three clocks are asynchronous to each other, and every crossing is
synchronized inside the block. Insertion delays are counted from an ideal
edge at the clock pin. Table 4 gives the clocks and the insertion delays
that the timing models of run ``deciding_14`` carry, from the least to the
greatest register latency. The pin load is the greater of the two models'
pin capacitances.

Table 4. Clocks, run ``deciding_14``

========  =========  ==============  ===============  ==========  ==============  ==============
clock     frequency  period func /   setup / hold     pin load    insertion ss    insertion ff
                     shift (ns)      uncertainty      (fF)        (ns)            (ns)
========  =========  ==============  ===============  ==========  ==============  ==============
clk_core  81 MHz     12.345 / 50     0.371 / 0.05     31.8        1.61 to 2.90    0.60 to 1.08
clk_mem   100 MHz    10.0 / 50       0.30 / 0.05      9.0         1.40 to 1.59    0.55 to 0.62
pclk      40 MHz     25.0 / 50       0.75 / 0.05      34.1        0.75 to 0.78    0.30 to 0.31
========  =========  ==============  ===============  ==========  ==============  ==============

The ``clk_core`` spread includes the read capture registers of the skew
schedule's SRAM group, which are clocked about 1 ns early at ss on purpose
(section 6). The chip's driver
of each clock pin must be sized for the pin load. A weak driver adds its own
delay and a slow edge at the root, which the models do not capture.

Port budgets
------------

Each interface has a share of its clock period outside the block, counted in
the SDC from the mean clock arrival at the block's port registers. Table 5
gives the budgets of the functional mode. In shift mode every port has
22.5 ns of the 50 ns period. The SDC drives every input with a
``sky130_fd_sc_hd__buf_2`` and loads every output with 10 fF.

Table 5. Port budgets, func mode

==============================  ========  =========================  ========
ports                           clock     delay outside the block    period
==============================  ========  =========================  ========
``s_axis_*``, ``m_axis_*``      clk_mem   4.5 ns in each direction   10.0 ns
``apb_*``, ``irq``              pclk      11.0 ns in each direction  25.0 ns
``scan_in``, ``scan_out`` 0-5   clk_core  5.555 ns (45%)             12.345 ns
``scan_in``, ``scan_out`` 6     clk_mem   4.5 ns                     10.0 ns
``scan_in``, ``scan_out`` 7     pclk      11.0 ns                    25.0 ns
==============================  ========  =========================  ========

Table 6 gives the block's own figures at each input group, as the timing
models of run ``deciding_14`` state them. Setup and hold are counted from an
ideal clock edge at the clock pin, and each is the worst port of its group.
The reset pins have setup arcs only, since they have no hold check.

Table 6. Input timing of the models, run ``deciding_14`` (ns)

==================  ========  ========  ========  ========  ========
group               clock     setup ss  hold ss   setup ff  hold ff
==================  ========  ========  ========  ========  ========
``s_axis_t*``       clk_mem   1.323     0.781     0.302     0.379
``m_axis_tready``   clk_mem   1.976     0.275     0.482     0.191
``apb_*``           pclk      4.067     -0.092    1.100     0.026
``scan_in`` 0-5     clk_core  -0.276    1.838     -0.233    0.716
``scan_in`` 6       clk_mem   -0.125    0.492     -0.145    0.251
``scan_in`` 7       pclk      1.467     -0.929    0.374     -0.270
resets              clk_core  -1.551    -         -0.602    -
resets              clk_mem   -0.099    -         -0.041    -
resets              pclk      0.115     -         0.036     -
==================  ========  ========  ========  ========  ========

Table 7 gives the clock-to-output figures at a 10 fF load. The models hold
the latest clock-to-output only, so the least one is given from the block's
own paths on the extracted database, for the chip's hold checks.

Table 7. Output timing, run ``deciding_14`` (ns)

==================  ========  ==========  ==========  ==========  ==========
group               clock     latest ss   least ss    latest ff   least ff
                              (model)     (block)     (model)     (block)
==================  ========  ==========  ==========  ==========  ==========
``s_axis_tready``   clk_mem   5.452       3.626       1.837       1.333
``m_axis_t*``       clk_mem   3.336       2.477       1.197       0.902
``apb_*``           pclk      4.175       1.972       1.400       0.688
``irq``             pclk      1.915       1.799       0.662       0.636
==================  ========  ==========  ==========  ==========  ==========

``apb_prdata`` and ``apb_pslverr`` also depend on ``apb_psel`` and
``apb_penable`` within the same cycle, which the models give as combinational
arcs of up to 1.75 ns at ss and 0.58 ns at ff.

Resets
------

``rst_core_n``, ``rst_mem_n`` and ``presetn`` are active low. Each is
asserted asynchronously and released through a synchronizer in every domain
that it reaches, so the chip may release it at any time. In the functional
mode the wire from each pin to its synchronizers is bounded to 10 ns and has
no hold check. In shift mode the tester drives the resets on the shift
clocks and they are timed as inputs of their domains. The interface
specification states what a reset of one domain alone does.

Test
====

Every flop is a scan flop. Table 8 gives the eight chains of run
``deciding_14``. Chains stay within one clock domain and never end on the first
stage of a synchronizer.

Table 8. Scan chains, run ``deciding_14``

=====  ========  ==========
chain  clock     flops
=====  ========  ==========
0-5    clk_core  1,425 each
6      clk_mem   776
7      pclk      158
=====  ========  ==========

``scan_en`` and ``test_mode`` must both be 0 in functional operation and 1
while chains shift. ``scan_en`` opens every clock gate and selects the scan
inputs. ``test_mode`` takes the flop resets straight from the reset pins,
which must stay deasserted while chains shift. The tester drives all three
clocks at 20 MHz from one source. Chains 1 to 5 end on read capture
registers of the SRAM group, which run about 1 ns ahead of the core flops, so
``scan_out[1]`` to ``scan_out[5]`` change earlier than the port registers of
``clk_core`` would. Chain 0 holds no read capture register and ends on a core
flop.

Skew schedule
=============

The ``clk_core`` tree has two groups of sinks with planned arrivals. The
hand-off SDC of each mode (``make views``) opens with the same table, filled
from the clock script's reports on the same final database, and the source
SDC in ``constraints/`` gives the plan only. Offsets are from the mean
arrival at the core group, and Table 9 gives the plan and the offsets that
the clock script measured on the routed tree of run ``deciding_14``.

Table 9. Skew schedule of ``clk_core`` (ns)

=====  ===================================  ======================  ========================  =====================================
group  members                              plan ss / tt / ff       deciding_14 ss / tt / ff  reason
=====  ===================================  ======================  ========================  =====================================
core   every ``clk_core`` register but the  0 / 0 / 0               0 / 0 / 0                 reference
       read capture registers
SRAM   ``clk0`` and ``clk1`` of the eight   -1.00 / -0.57 / -0.39   -0.972 / -0.539 / -0.359  the stage after each read capture
       macros and their 256 ``dout1``                                                         gains 1 ns at ss
       capture registers
=====  ===================================  ======================  ========================  =====================================

Paths from registers into the macros give up the same 1 ns of the 12.345 ns
period. The capture registers share their macro's arrival because ``dout1``
holds only until shortly after the next rising edge of ``clk1``.

The measured offsets are those of the clock script on the final database of
run ``deciding_14`` with its extracted parasitics, each within its window.
The same measurement gives 3.351 ns of insertion delay at ss, which meets the
3.5 ns target, with 0.321 ns of core group skew and 0.309 ns of SRAM group
skew. The insertion delay is 1.907 ns at tt and 1.246 ns at ff, and both
corners meet every target. The script applies the SDC's 5% late derate and
drives the clock pin with its ``buf_2``. From an ideal edge at the pin, as
the ss timing model counts it, the latest ``clk_core`` register is reached at
2.90 ns (Table 4).

SRAM views
==========

The kit has a typical view only of the macro (tt, 1.8 V, 25 C). The sign-off
constraints derate the macro's arcs by 10% at every corner, and the project's
SRAM timing script also times every macro arc with delays, setup and hold
scaled by 1.8 at ss and 0.7 at ff. Table 10 gives that result for run
``deciding_14``. Its figures are estimates.

Table 10. SRAM paths at scaled views, run ``deciding_14`` (estimates)

======  =====  ========  ========  ==================================
corner  check  path      slack     worst end
======  =====  ========  ========  ==================================
ss      setup  into      2.422 ns  ``u_lb0.u_sram/din0[31]``
ss      setup  out of    4.019 ns  ``bb_read_data[116]_reg/D``
ff      hold   into      0.463 ns  ``u_ob0.u_sram/addr1[2]``
ff      hold   out of    6.383 ns  ``bb_read_data[1]_reg/D``
======  =====  ========  ========  ==================================

The SRAM power in the IR figure is the typical view's own and is an estimate
as well.

Views
=====

``make views`` builds the views from the final database of the flow build
folder (``FLOW_BUILD``, by default ``build/flow``) into its ``views``
folder, then checks them, and fails if a check fails. The folder is emptied
first. ``make views-check`` repeats the check alone, and
``make test-views-check`` plants faults in copies of the views and expects
the check to fail on each. Table 11 lists the views.

Table 11. Hand-off views

===================================  ==================================================
file                                 contents
===================================  ==================================================
``emporia_wvd.gds``                  layout with the kit's cell and SRAM layouts
``emporia_wvd.lef``                  abstract, obstructions over the L less the band
``emporia_wvd__ss_100C_1v60.lib``    timing model at ss, func mode
``emporia_wvd__ff_n40C_1v95.lib``    timing model at ff, func mode
``emporia_wvd.v``                    gate-level netlist
``emporia_wvd_ss.spef``              parasitics, max RC, for ss
``emporia_wvd_ff.spef``              parasitics, min RC, for ff
``emporia_wvd_func.sdc``             func mode constraints, reference pins resolved
``emporia_wvd_shift.sdc``            shift mode constraints, reference pins resolved
``check_views.txt``                  record of the views check
===================================  ==================================================

Each timing model is written in a session with its corner alone loaded, from
the func constraints without the input drivers and without derates, so the
chip applies its own drivers and its own OCV. ``scan_en`` and ``test_mode``
are held at 0 in them and have no arcs, and ``scan_out`` is gated by
``scan_en``, so it has none either. Setup and hold are scalar, and
clock-to-output is a table of the load. The models' output tables include the
driver's delay into the load but not the block's output wire, which put them
0.011 to 0.055 ns above the block's own paths in run ``deciding_14``.

The SDC views are for flat timing with the netlist and the SPEF. Their input
and output delays use ``-reference_pin`` on a register clock pin inside the
block, at the mean arrival of the port registers, so they can't be used with
the timing models. With the models, the chip times its own paths to the
block's pins, and the figures of Tables 6 and 7 take the place of the port
budgets.

The check sets each model beside the block's own port paths at the same
corner, read in a session of their own with the SPEF. Setup and hold must
agree within 0.001 ns, and clock-to-output must not be optimistic and may be
at most 0.08 ns pessimistic. It also checks the LEF against the GDS, the
outline and the pin plan of the flow settings: size and origin, a read of
the LEF with the kit's technology LEF, obstructions clear of the notch and
its band, every pin
on its planned edge and layer and matched by a GDS pin shape and label, the
supply pins against the GDS, and the SRAM cell of the GDS against the kit's
layout.

Release 1.2
===========

Release 1.2 is release 1.1 with one functional change: a write to
``ERROR_COUNT`` clears it, and ``ID`` reads 0x57564402 in place of
0x57564401, as the interface specification gives them. The change is an
ECO on release 1.1's final database. Its 27 new cells stand on former fill
sites between the APB pins and the register file, no cell of release 1.1
moved, changed size or was removed, and 129 nets were routed again. The
clock tree, the power grid, the pins and the outline are those of release
1.1, so the figures of the sections above hold for both releases. Table 12
lists what changes for the chip, from the views that ``make views`` and
``make eco-views`` built from run ``deciding_17`` on commit ``b8d80f4``,
which holds the change's scripts.

Table 12. Release 1.2 against release 1.1

=======================  ======================================================
view or figure           release 1.2
=======================  ======================================================
GDS                      new cells and wires in the register file area; top
                         cell only, every other cell as in 1.1
LEF                      equal to release 1.1's byte for byte
netlist                  27 cells named ``eco_error_clear.*`` added, register
                         names as in 1.1
``ID``                   0x57564402
input setup at ss        ``apb_paddr`` 6.86 to 7.84 ns (3.58 to 4.07 ns in
                         1.1), ``apb_psel`` 7.20 ns (3.65), ``apb_penable``
                         7.26 ns (3.71), ``apb_pwdata``, ``apb_pstrb`` and
                         ``apb_pwrite`` 0.16 to 0.35 ns more than in 1.1
input setup at ff        ``apb_paddr`` 2.09 to 2.39 ns (0.93 to 1.10),
                         ``apb_psel`` 2.13 ns (0.89), ``apb_penable`` 2.15 ns
                         (0.92), the other APB inputs 0.04 to 0.10 ns more
input hold               every APB input still needs none: the largest
                         requirement is -0.35 ns at ss and -0.02 ns at ff
                         (``apb_pwrite``, -0.49 and -0.07 ns in 1.1)
``apb_prdata`` output    -0.07 to +0.02 ns against 1.1 at ss, -0.02 to +0.01
                         ns at ff
SDC views                delays as in 1.1; the ``pclk`` reference pin is
                         ``u_register_file.section_count[15]_reg/CLK``
=======================  ======================================================

The address now reaches the error counter through the clear and the
counter's adder, which sets the new setup times of ``apb_paddr``,
``apb_psel`` and ``apb_penable``. The specification's port budget lets
the APB inputs arrive up to 11 ns after the ``pclk`` edge, which leaves
14 ns, and the block's paths through the new cells meet it with 4.09 ns to
spare at ss. Ports, pin places, clocks, resets, insertion
delays, the skew schedule, the supply straps and feed points and the IR
drop are as in release 1.1. Software that reads ``ID`` can tell the two
releases apart.

Release 1.3
===========

Release 1.3 is commit ``041aa9f``, built and signed off by run
``deciding_21``. It is a new base layout with release 1.2's function. The
register file that release 1.2 patched in at gate level is now synthesized
from the RTL, and 71 groups of spare cells are placed and fixed before the
logic is placed, so that a later change can be made in metal alone. The
whole block was placed, built and routed again, so the GDS, the netlist, the
SPEF and the timing models are new. Table 13 lists what changes for the
chip, from the views that ``make views`` built from run ``deciding_19``;
those of ``deciding_21`` are byte-equal to them but for the SPEF dates and
the SDC headers that name the run.

Table 13. Release 1.3 against release 1.2

=======================  ======================================================
view or figure           release 1.3
=======================  ======================================================
GDS                      a new layout: every cell placed and routed again,
                         with 71 spare groups; the SRAM cell as in 1.2
LEF                      equal to release 1.2's byte for byte
netlist                  the register file synthesized from the RTL in place
                         of the 27 cells ``eco_error_clear.*``, and 1,207
                         spare cells ``spare_*``; register names as in 1.2
``ID``                   0x57564402, as in 1.2
input setup at ss        ``apb_*`` 4.23 ns at most (7.84 in 1.2),
                         ``s_axis_*`` 1.70 ns (1.32), ``m_axis_tready``
                         1.93 ns (1.98)
input setup at ff        ``apb_*`` 1.31 ns (2.39), ``s_axis_*`` 0.47 ns
                         (0.30), ``m_axis_tready`` 0.49 ns (0.48)
input hold               ``apb_*`` -0.11 ns at ss and 0.03 ns at ff (-0.09
                         and 0.03), ``s_axis_*`` 0.78 and 0.38 ns (0.78 and
                         0.38), ``m_axis_tready`` 0.16 and 0.14 ns (0.28
                         and 0.19)
clock to output at ss    ``apb_prdata`` 3.82 ns (4.18), ``m_axis_*`` 3.21 ns
                         (3.34), ``s_axis_tready`` 5.67 ns (5.45), ``irq``
                         1.90 ns (1.92)
clock tree paths at ss   ``clk_core`` 2.92 ns (2.90), ``clk_mem`` 1.62 ns
                         (1.59), ``pclk`` 0.77 ns (0.78)
``clk_core`` schedule    insertion 3.373 / 1.897 / 1.248 ns at ss / tt / ff,
                         SRAM offset -0.953 / -0.522 / -0.346 ns, core skew
                         0.495 ns at ss
power and IR drop        102.98 mW, 0.77% on VPWR and 0.74% on VGND
                         (estimates)
=======================  ======================================================

Each spare group holds two ``inv_2``, two ``nand2_2``, two ``nor2_2``, one
each of ``nand3_2``, ``and2b_2``, ``or2b_2``, ``a21oi_2``, ``o21ai_2``,
``buf_4``, ``mux2_2`` and ``xor2_2``, and two ``sdfrtp_2`` flops, with a
``conb_1`` tie cell. Cell ``spare_N_KIND_INDEX`` of group ``N`` has every
input on ``spare_N_low`` or ``spare_N_high``, the tie cell's outputs, by a
routed wire, and no output connected. The flops have ``CLK``, ``D``,
``SCD`` and ``SCE`` low and ``RESET_B`` high, and are in no scan chain.
The spare cells draw leakage only. A chip-level tool that reads the
netlist sees unloaded cells with tied inputs, which need no constraint,
and a metal change that uses one cuts its ties and routes the new nets.

Pins and their places, the outline, ``ID`` (0x57564402), the registers and
their behaviour, the clocks and resets, the skew schedule, the port
budgets, the supply straps and feed points and the scan chains' ports are
as in release 1.2. The port timing of the models is new, and Table 13
gives the worst port of each group against release 1.2, in parentheses.
The APB inputs need about half the setup time of release 1.2, because the
clear's decode is now synthesized with the register file. Every group stays
within its port budget.

Repairs after release 1.3
=========================

The RTL after release 1.3 repairs five of its faults and needs a new layout
from synthesis on, with the outline, pins, floorplan, spare groups, clock
plan and port budgets of release 1.3. The head's layout is that of run
``deciding_29``; no release run has been made on it, so it is not a
declared release, and the views of release 1.3 do not have the repairs.
The eco rounds add 204 repeaters (``sram_repeater_eco_1_*``) on the SRAM
input nets, 141 of them outside the macro edge that holds their pin, and
repair antennas with the diode cell's gate area removed from its model,
since the kit's LEF gives that pin a gate that its layout does not have.
The block's GDS is held to the antenna rule by the project's own check on
the GDS (``make antenna-gds``), which ``deciding_29``'s GDS passes. The
earlier layout of the repairs, run ``deciding_26``, was not checked on its
GDS. Run ``deciding_29`` gave SIGNOFF PASS with 28 groups. Table 14 gives
the port timing of the views that ``make views`` built from
``deciding_29`` (28 of 28 checks passed), against release 1.3 in
parentheses; every group stays within its port budget. For the chip, the functional changes are these:

- A stream may close with the end code in any byte of its final beat and
  the rest of the beat sent with ``s_axis_tkeep`` low. The last section is
  then released without further input.
- ``presetn`` no longer resets the core's image of ``FORMAT`` and
  ``GEOMETRY``, the ``BUSY`` synchronizer or the ``ENABLE`` history. A pair
  that runs through ``presetn`` keeps ``STATUS.BUSY`` at 1 and the
  configuration registers locked until it ends. An ``ENABLE`` written while
  that pair runs starts the next pair on the configuration that the
  registers show, the reset values.
- The core side of the event handshake takes ``presetn`` through its own
  ``reset_sync`` of ``clk_core`` (``u_event_reset_sync``) and ignores
  ``rst_core_n``, so events that the core counted before a core reset still
  reach the counters.

Table 14. Head's layout (run ``deciding_29``) against release 1.3

=======================  ======================================================
view or figure           head, run ``deciding_29``
=======================  ======================================================
input setup at ss        ``apb_*`` 4.40 ns at most (4.23), ``s_axis_*``
                         1.43 ns (1.70), ``m_axis_tready`` 2.08 ns (1.93)
input setup at ff        ``apb_*`` 1.28 ns (1.31), ``s_axis_*`` 0.35 ns
                         (0.47), ``m_axis_tready`` 0.50 ns (0.49)
input hold               ``apb_*`` -0.09 ns at ss and 0.03 ns at ff (-0.11
                         and 0.03), ``s_axis_*`` 0.62 and 0.33 ns (0.78 and
                         0.38), ``m_axis_tready`` 0.26 and 0.19 ns (0.16
                         and 0.14)
clock to output at ss    ``apb_prdata`` 2.64 ns (3.82), ``m_axis_*`` 3.52 ns
                         (3.21), ``s_axis_tready`` 5.47 ns (5.67), ``irq``
                         1.90 ns (1.90)
clock tree paths at ss   ``clk_core`` 2.88 ns (2.92), ``clk_mem`` 1.58 ns
                         (1.62), ``pclk`` 0.78 ns (0.77)
``clk_core`` schedule    insertion 3.328 / 1.906 / 1.260 ns at ss / tt / ff,
                         SRAM offset -0.896 / -0.503 / -0.339 ns, core skew
                         0.398 ns at ss
power and IR drop        103.25 mW, 0.79% on VPWR and 0.74% on VGND
                         (estimates)
=======================  ======================================================

What was run
============

Run ``deciding_14`` ran ``make signoff`` on commit ``5f08d84`` from an
empty build folder in a fresh checkout, and the verdict was SIGNOFF PASS,
with timing passing in both modes at every corner. The groups ``lock``,
``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to check in
this configuration. Every one of the project's own checks passed on the
final database. ``make views`` ran on that database, and its check passed
28 of 28, and the fault test of the views (``make test-views-check``)
failed the check on each of its seven planted faults.
``signoff run --release`` on the same database passed with the release
bars.
Run ``deciding_17`` ran ``make signoff`` on commit ``b8d80f4`` (release
1.2) from an empty build folder in a fresh checkout. It built release 1.1's
database again, equal by MD5 to that of ``deciding_14``, and the change on
it, and both configurations gave SIGNOFF PASS with every own check passing
on both databases. The views of both databases passed their check 28 of 28,
and the change's LEF equals release 1.1's byte for byte.
Run ``deciding_13`` on commit ``dbd205e``, whose flow scripts are the same,
wrote a final database equal by MD5. Not checked by the project are the
LEF in a chip-level placement and route, the models in a chip-level timing
run, and the GDS in a DRC run with the DAC in the notch.
Run ``deciding_19`` ran ``make signoff`` on commit ``e722da9`` (the release
1.3 build) from an empty build folder in a fresh checkout. Every check but
``record`` passed, which compared the figures with those recorded for
release 1.1, and every own check passed. ``make views`` passed 28 of 28 on
its database, and ``signoff run --release`` on commit ``91f6dbd``, which
records the new figures, gave SIGNOFF PASS with the release bars on the same
database (run ``release_19``). Run ``deciding_21`` ran ``make signoff``
on commit ``041aa9f`` (release 1.3) from an empty build folder in a fresh
checkout: SIGNOFF PASS with every own check passing, and a final database
equal by MD5 to that of ``deciding_19``. ``make views`` passed 28 of 28 on
it, and ``signoff run --release`` on ``041aa9f`` passed with the release
bars (run ``release_21``).
