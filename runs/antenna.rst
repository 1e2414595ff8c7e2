.. ===========================================================================
.. antenna.rst: the antenna rule on the GDS, the diode cell's model, run deciding_28
.. ===========================================================================

==================================================
Run record: the antenna rule on the GDS
==================================================

``check_antennas`` judges the routed wires with each pin's antenna values
from the LEF. The GDS can break the technology LEF's rule where those values
are wrong or missing, or where a macro's own metal joins a net. This record
gives the project's check of the rule on the GDS, what it found on the
head's scripts, the cause, the repair in the eco rounds, and runs
``deciding_28`` and ``deciding_29``; the second built the head's layout and
signed it off.

1. The check on the GDS
=======================

``scripts/antenna_gds.py`` (``make antenna-gds``, one of the own checks)
extracts the streamed GDS with KLayout once for each routing layer, li1 to
met5, with the connections that exist when that layer is etched: the
device layers, the layers below and the layer itself. The extraction goes
through the standard cells and the SRAMs, so their own metal, gates and
diffusion count. A gate is poly over diffusion; a diffusion is diffusion
outside poly joined by a contact, as a driver's drain or a diode. For each
connected group with a gate, the side area of the layer's metal (perimeter
times the technology LEF's thickness) over the group's gate area is held to
the technology LEF's ``ANTENNADIFFSIDEAREARATIO``, read at the diffusion
area of the group. A driver or a diode therefore counts for a layer only
when a metal at or below it joins it to the gate. The check names the DEF
nets whose routing on that layer touches the group. It fails on any group
over the rule, and cannot pass on a marker that it cannot read.

``make test-antenna-gds`` (in CI) draws four small layouts: 200 um of met1
on a 0.2 um2 gate with no diffusion (ratio 699 against 400), the same with
a diode joined by met1 (passes), the same with the diode joined only
through met2 (fails on met1), and 1,000 um of met3 with a diode (7,987
against 3,000). The check gives each its expected outcome.

2. What the check found on the head's layout
============================================

The head's scripts (``d99444e``) were run from an empty build folder to
detailed routing (run ``antenna_probe``: synthesis to ``shift_repair`` in
the project's checkout, global and detailed routing in a clone of
``d99444e``). ``check_antennas`` found no violation after detailed routing.
The GDS check of that database (``droute.odb`` written as DEF and streamed
to GDS) found 11 groups over the rule, on met3 and met4. Table 1 gives them
with ``check_antennas -verbose`` on the same database, before and after the
diode cell's gate area is removed from its model (section 3). The check on
the GDS ran in 6 min 34 s with 4 threads.

Table 1. Groups over the rule on the head's ``droute.odb`` (side-area ratios)

.. list-table::
   :header-rows: 1
   :widths: 10 22 6 8 8 10 12 12

   * - net
     - gate
     - layer
     - diodes
     - GDS ratio
     - GDS limit
     - ``check_antennas``, kit model
     - ``check_antennas``, no diode gate area
   * - ``net23479``
     - ``place23479/A``
     - met3
     - 1
     - 3,708
     - 2,774
     - 1,345 (2,774)
     - 3,708 (2,774)
   * - ``net19572``
     - ``_80305_/A``
     - met3
     - 2
     - 4,749
     - 4,017
     - 1,052 (4,017)
     - 4,749 (4,017)
   * - ``net22129``
     - ``place22129/A``
     - met3
     - 11
     - 5,304
     - 4,513
     - 261 (4,513)
     - 5,304 (4,513)
   * - ``net23970``
     - ``place23562/A``
     - met3
     - 11
     - 6,119
     - 5,582
     - 197 (5,582)
     - 6,119 (5,582)
   * - ``net25005``
     - ``g_decoder[3].u_band_decoder.u_clock_gate.u_cell/GATE``
     - met3
     - 11
     - 7,112
     - 5,582
     - 229 (5,582)
     - 7,112 (5,582)
   * - ``lb1_read_data[11]``
     - ``lb1_read_data[12]_reg/SCD``
     - met3
     - 2
     - 4,629
     - 3,130
     - not read
     - 4,629 (3,130)
   * - ``net3728``
     - ``u_stream_front_end.slice_data[64]_reg/D``
     - met4
     - 11
     - 5,255
     - 5,047
     - 169 (5,047)
     - 5,255 (5,047)
   * - ``net3726``
     - ``u_stream_front_end.slice_data[65]_reg/D``
     - met4
     - 11
     - 5,433
     - 5,047
     - 175 (5,047)
     - 5,433 (5,047)
   * - ``net24035``
     - ``scan_out_6_gate/A``
     - met4
     - 11
     - 6,045
     - 5,582
     - 155 (5,582)
     - 6,045 (5,582)
   * - ``net24038``
     - ``scan_out_0_gate/A``
     - met4
     - 11
     - 6,209
     - 5,582
     - 159 (5,582)
     - 6,209 (5,582)
   * - ``net24023``
     - ``ob0_read_data[22]_reg/SCD``
     - met4
     - 11
     - 7,342
     - 5,582
     - 236 (5,582)
     - 7,342 (5,582)

The ``check_antennas`` columns give the worst gate's partial side-area
ratio on that layer and, in brackets, its limit. ``check_antennas -net``
did not find the name ``lb1_read_data[11]``, so its figure without the
diode gate area comes from the whole check's report, and the kit model's
figure was not read.

3. Cause: the diode cell's gate area
====================================

The kit's LEF gives the ``DIODE`` pin of ``sky130_fd_sc_hd__diode_2`` an
``ANTENNAGATEAREA`` of 0.4347 um2, equal to its ``ANTENNADIFFAREA``. The
cell's layout has no gate: no poly crosses its diffusion. ``check_antennas``
adds the pin's gate area to the gates of its net, so each diode that
``repair_antennas`` adds lowers the judged ratio as well as raising the
limit, and the repair stops long before the rule holds. With eleven diodes
on a gate of 0.159 um2, the judged ratio is about a thirty-first of the true
one. With the gate area removed from the model in the database,
``check_antennas`` gives the same ratios and limits as the GDS check on
every net of Table 1, and finds 46 nets over the rule: the 11 of Table 1
and 35 SRAM inputs, which it judges at the 0.06 um2 gate that the flow's
copy of the SRAM LEF gives each input pin. The GDS check passes those SRAM
inputs, since the macro's own gates behind each pin are larger.

The layouts of all 437 cells of the kit's LEF were extracted in the same
way (gates joined through li1 and met1) and each input pin's gate area was
compared with its ``ANTENNAGATEAREA``: the diode's pin is the only one that
differs. Every input pin of the kit's cells has an ``ANTENNAGATEAREA``, and
so has every input pin of the flow's copy of the SRAM LEF.

4. Repair in the eco rounds
===========================

Each eco round resets the antenna model of every antenna cell's pin before
it checks or repairs antennas, which removes the gate area and keeps the
diffusion area, counts the nets over the rule in its need for a round, and
makes up to five antenna repairs after its detailed route, each with
jumpers and diodes (``repair_antennas``) and a detailed route. The round
saves the model with its database, so the finish stage's check uses it too.
The global and detailed route stages still repair with the kit's model; the
first eco round routes the whole block again from its guides and repairs
what they left.

An SRAM input repeater whose half-way point falls inside the pin's own
macro or its halo stands outside the edge that holds the pin, facing the
pin (commit ``93b5a41``). Before, such a point moved to the macro's nearest
edge, which for the data pins on the lower row's south edge, driven from the
channel north of the row, put the repeater beside its driver (section 5).

5. Run ``deciding_28``
======================

Run ``deciding_28`` ran ``make gds`` on ``dae7ab5`` (the diode model of
section 4, without the facing repeaters) in a fresh checkout with a copy of
the build folder of section 2, so only the eco rounds, the finish stage and
the GDS ran (1 h 14 min).

- First round: ``check_antennas`` found 46 nets over the rule on the
  detailed-route database. After the whole block was routed again it found
  93 nets. The first repair added 1,434 diodes and 3 jumpers over its five
  iterations, the route after it left 7 nets, the second repair added 209
  diodes and left 4, and the third added 82 diodes and left none. The
  database went from 2,665 to 4,390 diodes.
- Second round: 25 nets after its route, 1 after a repair of 138 diodes and
  1 jumper, and none after a repair of 5 diodes and 1 jumper; the final
  database holds 4,533 diodes.
- Both rounds ended with no router violation. The flow's report on the final
  database gives setup +0.424 ns at ss and hold +0.148 ns at ff.
- The GDS check (``make antenna-gds``) found no group over the rule.
- Three SRAM data pins broke the slew limit at ss: ``u_lb1.u_sram/din0[23]``
  0.97 ns, ``din0[31]`` 0.90 ns and ``din0[21]`` 0.81 ns, against 0.75 ns.
  Their nets carried 66, 66 and 55 diodes. Each pin's repeater
  (``sram_repeater_eco_1_129``, ``_137``, ``_127``) stood at the macro's
  north edge, 30 to 100 um from its driver, and the route ran round
  ``u_lb1`` to the pin on the south edge, where the repair put the diodes.

A ``signoff run --record -j 8`` on that checkout was stopped after 11
groups, once ``electrical`` had failed on those pins (0.9651 and 0.9041 ns
named): ``design``, ``size``, ``structure``, ``equiv``, ``bench``,
``crossings``, ``placement``, ``parasitics``, ``corners`` and ``slack``
passed. ``drc``, ``lvs`` and the other groups did not finish.

6. Run ``deciding_29``
======================

Run ``deciding_29`` ran ``make gds`` on ``93b5a41`` (the diode model and
the facing repeaters) in the same way, from a copy of the same build folder
(1 h 11 min).

- First round: 204 SRAM input repeaters, 141 of them facing their pin
  across its macro. After the whole block was routed again,
  ``check_antennas`` found 77 nets over the rule; the first repair added
  714 diodes and 1 jumper and left 1 net, and the second added 5 diodes and
  1 jumper and left none. The database went from 2,665 to 3,384 diodes.
- Second round: 25 nets after its route, none after a repair of 108 diodes
  and 3 jumpers; the final database holds 3,492 diodes, 1,041 fewer than
  ``deciding_28``'s.
- Both rounds ended with no router violation. The flow's report on the final
  database gives setup +0.424 ns at ss, hold +0.148 ns at ff, and no slew or
  capacitance miss.
- The GDS check (``make antenna-gds``) found no group over the rule
  (6 min 51 s).

On the same checkout, every own check passed (floorplan 9 of 9 with
47.98% of the L-shaped core, clock targets with insertion 3.328 ns and
SRAM offset -0.896 ns at ss, SRAM paths, four-state simulation, scan flush
of 6,885 bits, spares 12 of 12, and the GDS antenna check), ``make views``
passed its 28 checks, ``make test-views-check`` found its 8 planted faults,
and ``signoff run --record -j 8`` gave SIGNOFF PASS with 28 groups in
42 min: ``antenna``, ``electrical`` (worst slew 0.5868 ns at ss, on
``u_bb2.u_sram/addr0[5]``), ``drc`` and ``lvs`` among them, setup +0.424 ns
and hold +0.150 ns. Its figures are in ``runs/signoff.csv``.

.. figure:: antenna_deciding_29.png

   Figure 1. Run ``deciding_29``, final database: cell density and macros,
   drawn by ``scripts/layout_picture.py``.

7. Not done and open
====================

- The GDS check was not run on the layouts of releases 1.0 to 1.3 or on
  ``deciding_26``'s; they were built with the kit's diode model, and run
  ``antenna_probe`` shows that the same flow left groups over the rule.
- The global and detailed route stages still judge and repair antennas with
  the kit's diode model, and their reports count the diodes' gate area.
- The SRAM input pins are judged at the 0.06 um2 gate of the flow's copy of
  the SRAM LEF. The macro's own layout gives 0.600 um2 behind ``din0[2]``,
  ``din0[22]``, ``din0[31]``, ``addr0[3]`` and ``csb0`` and 0.222 um2
  behind ``clk0`` (the SRAM's GDS extracted alone, met4 and below), so
  ``check_antennas`` asks for more diodes on those nets than the rule does.
- An eco round saves its database with antenna violations left after its
  five repairs; the GDS check and sign-off's ``antenna`` group then fail.
- ``check_antennas -net`` does not find a net whose name holds escaped
  brackets (``lb1_read_data[11]``).
