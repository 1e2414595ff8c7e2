.. ===========================================================================
.. spare_cells.rst: spare groups of the base layout, checked and queried
.. ===========================================================================

=======================================
Run record: spare cells and their check
=======================================

The base layout carries 71 spare groups of 17 cells each, 1,207 cells and
12,881.1 um2 in all, which the spares stage places and fixes before global
placement. Run ``spare_1`` built the working tree from synthesis to the
final database, and run ``deciding_19`` built commit ``e722da9`` from an
empty build folder. Each stage database was checked with ``make
spare-report``, the report's fault test was run with ``make
test-spare-report``, and the free spares near the register file were found
with ``make spare-query``.

1. Checks on the stage databases
================================

The report counts the spares by kind and lists each group's place. Its
twelve checks cover the names, the group count against the spares stage's
list, the mix of every group, every input on its own group's tie net of its
level, the tie nets' drivers and loads, unloaded outputs, supply pins,
dont_touch, FIRM placement, the one-site gap beside each tie cell, tie
wires on a routed database, and the flops' clock and chain state. Table 1
gives the verdict on each stage database of run ``spare_1``.

Table 1. Spare report by stage, run ``spare_1``

======================  ==========  ========================================
database                checks      failed
======================  ==========  ========================================
``spares.odb``          12 of 12    -
``place.odb``           12 of 12    -
``repair.odb``          12 of 12    -
``detail.odb``          12 of 12    -
``stitch.odb``          12 of 12    -
``cts.odb``             12 of 12    -
``cts_repair.odb``      12 of 12    -
``shift_repair.odb``    12 of 12    -
``groute.odb``          11 of 12    placement: 6 spare flops PLACED
``droute.odb``          11 of 12    placement: the same 6 flops
``eco.odb``             11 of 12    placement: the same 6 flops
``final.odb``           11 of 12    placement: the same 6 flops
======================  ==========  ========================================

The run's first pass through the spares stage left every dont_touch spare
off the supply nets, because global connection skips dont_touch cells
(ODB-0383). The report and the floorplan check both failed on it::

    FAIL supply: spare_0_inv_0/VGND is not on VGND
    FAIL supply: 4240 more faults

The spares stage now joins the supplies before it marks the cells, and in
the rebuilt database all 4,260 supply pins of those 1,065 cells are on
their nets.

The antenna repair of the global routing stage gave the high tie nets of
groups 56, 57 and 58 ten, six and ten diodes, and ``check_antennas`` still
listed ``spare_56_high`` and ``spare_58_high`` after it. The kit's LEF
gives the ``conb_1`` outputs no diffusion area, which is the likely reason
that the checker keeps these short nets over the rule. The report takes an
antenna diode on a tie net as no load. In the same stage the six flops of
those three groups went from FIRM to PLACED without moving, while every
other spare stayed FIRM::

    FAIL placement: spare_56_flop_0 is PLACED, not FIRM
    PASS tie_wires: every tie net has a routed wire
    spare_report: 11 passed, 1 failed

The flops are not dont_touch and the diodes were legalized beside them, so
the antenna repair is the likely cause. The flow now checks after every
antenna repair that no spare has moved and fixes every spare again
(``flow/spare_nets.tcl``). In run ``deciding_19`` the report passed 12 of
12 on each of the thirteen stage databases from ``spares.odb`` to
``final.odb``::

    spare_report: build/flow/final.odb
    spare_report: 12 passed, 0 failed

2. Fault test
=============

``tests/spare_report_faults.sh`` runs the report on a database, then on a
copy with ``spare_0_nand2_0/B`` taken off its high tie and on a copy with
``spare_1_inv_0/Y`` joined to a logic net that has a driver and a load. On
``place.odb`` the three runs gave what they must::

    PASS clean_database: exit 0
    PASS open_input: exit 1
         FAIL inputs: spare_0_nand2_0/B is an untied input (open), wanted on spare_0_high
    PASS loaded_output: exit 1
         FAIL outputs: spare_1_inv_0/Y is a loaded output (net _00000_ has 2 other pins or ports)
    spare_report_faults: 3 passed, 0 failed

On ``final.odb`` of run ``deciding_19`` the test passed the same three
runs (``spare_report_faults: 3 passed, 0 failed``). CI runs it on the
placed database of its own flow.

3. Release 1.2 in spare cells
=============================

Release 1.2 added the ``ERROR_COUNT`` clear and the new ``ID`` as 27 gates
in an ECO on all layers. Table 2 maps those gates onto the spare kinds with
the same function at every net that leaves the change. The ten-bit address
decode is built again from pairs of bits, and the clear is used in both
polarities, so that half of the sixteen count gates are AND2B cells and half
are MUX2 cells with A0 left on the low tie.

Table 2. Cells of release 1.2 and their spare cells

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - cells of release 1.2
     - masters
     - spare cells
     - connection
   * - ``address_high``, ``address_middle``, ``address_low``,
       ``address_common``
     - nor4_4 (2), nor2_1, and3_1
     - 6 nor2, nand3, nand2
     - nor2 on the address bit pairs 11-10, 9-8, 7-6, 4-3 and 1-0, nand3 on
       the first three, nand2 on the last two, and a nor2 of both gives
       ``address_common``
   * - ``address_error``
     - and3_1
     - nand3, inv
     - nand3 on ``address_common`` and address bits 5 and 2 gives
       ``address_error_n``, and the inv gives ``address_error``
   * - ``id_read``
     - nor4b_2
     - 2 nor2, nand2
     - nor2 on address bits 5 and 2, nand2 of it and ``address_common``,
       nor2 of that and the buffered ``apb_pwrite``
   * - ``clear_n``
     - or2b_4
     - or2b, inv, 2 buf
     - or2b as before, the inv gives ``clear``, and a buf_4 repeats each of
       the two, since each reaches eight cells
   * - ``refused``
     - and2b_1
     - nand2, inv
     - nand2 of ``address_error_n`` and the former ``slverr_q`` D net
   * - ``accepted``
     - a21o_1
     - aoi21, inv
     - same inputs, inverted once more
   * - ``id_bit_0``
     - and2b_1
     - nor2, inv
     - nor2 of the A_N net and the inverted B net
   * - ``id_bit_1``
     - or2_1
     - nor2, inv
     - same inputs, inverted once more
   * - ``count_0`` to ``count_7``
     - and2_1 (8)
     - 8 and2b
     - A_N on ``clear``, B on the count bit
   * - ``count_8`` to ``count_15``
     - and2_1 (8)
     - 8 mux2
     - S on ``clear_n``, A1 on the count bit, A0 on its low tie

The buffers are not part of the function. Release 1.2 drove all sixteen
count gates from one or2b_4, and a ``_2`` spare with eight loads on about
200 um of wire would sit near the flow's slew margin. Table 3 sums the
spare cells that the mapping takes. A first mapping kept ``id_bit_0`` as an
and2b and wanted nine and2b cells, one more than lie within 200 um of the
register file, so ``id_bit_0`` is a nor2 with an inverter (section 4).

Table 3. Spare cells wanted

=======  =====
kind     cells
=======  =====
inv      6
nand2    3
nor2     10
nand3    2
and2b    8
or2b     1
aoi21    1
mux2     8
buf      2
total    41
=======  =====

4. Spare cells near the register file
=====================================

The query ran on ``final.odb`` of run ``deciding_19`` (commit ``e722da9``,
MD5 ``d76a72fa``), the database of release 1.3. It measures the Manhattan
distance from each spare's centre to the nearest centre of the cells named
``u_register_file.*``. Those are the register file's 196 flops, since the
combinational cells of the flat netlist carry no hierarchical name::

    make spare-query CHECK_DB=build/flow/final.odb NEAR='u_register_file.*' LIMIT=200 \
        WANT='inv 6 nand2 3 nor2 10 nand3 2 and2b 8 or2b 1 aoi21 1 mux2 8 buf 2'

Eight of the 71 groups lie within 200 um by their tie cells: the six
register-file groups 56 to 61, group 0 below them and group 11 above them.
Table 4 gives the result, and every kind is met::

    spare_query: every kind met within 200 um

Table 4. Free spares within 200 um of the register file, run ``deciding_19``

=======  ======  ====================  =====  ==============================
kind     wanted  free within 200 um    met    distances of the cells (um)
=======  ======  ====================  =====  ==============================
inv      6       16                    yes    5.4 to 9.1
nand2    3       16                    yes    5.9 to 7.8
nor2     10      16                    yes    3.2 to 13.8
nand3    2       8                     yes    3.9 and 6.2
and2b    8       8                     yes    2.7 to 139.2
or2b     1       8                     yes    5.9
aoi21    1       8                     yes    5.5
mux2     8       8                     yes    5.5 to 146.5
buf      2       8                     yes    6.2 and 6.6
=======  ======  ====================  =====  ==============================

The first mapping, with ``id_bit_0`` as an and2b, ran on ``spare_1``'s
final database and was short of one and2b::

    spare_query: 8 of 9 kinds met, short: and2b by 1

Every and2b and every mux2 within 200 um is taken, so the two single-cell
AND kinds have no cell left near the register file. A larger clear than
release 1.2's would take inverters with nand2 or nor2 cells, of which
half are left, or cells from groups farther away.

5. Not checked
==============

The mapping was checked by hand against the gate-level edit of release 1.2,
not by an equivalence run, and its timing, slew and routing were not
estimated. The distances are between cell centres and are not wire
lengths. The report ran on every stage database of runs ``spare_1`` and
``deciding_19``, and the fault test on ``place.odb``, ``droute.odb`` and
``final.odb`` of ``spare_1`` and on ``final.odb`` of ``deciding_19``. The cause of
the PLACED flops was not isolated beyond the antenna repair.
