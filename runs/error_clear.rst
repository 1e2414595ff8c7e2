.. ===========================================================================
.. error_clear.rst: ERROR_COUNT clear change on release 1.1
.. ===========================================================================

======================================================
Run record: the ERROR_COUNT clear change (release 1.2)
======================================================

Release 1.2 makes ``ERROR_COUNT`` clear on a write and reads ``ID`` as
0x57564402, as the interface specification gives them. The change is an
ECO on release 1.1's final database. The RTL and bench edits are patches in
``eco/error_clear``, which make applies to a copy under
``build/error_clear``. The release's synthesis script synthesizes that
copy, and its netlist is what sign-off's equivalence check compares the
edited database with. The edit itself is written at gate level in
``eco/error_clear/edit.tcl``.

Runs ``error_clear_1`` to ``error_clear_3`` ran the ECO stages in the
working tree on a build folder that held ``deciding_14``'s stages, so
every one of them started from release 1.1's final database.

1. Gate-level edit
==================

Table 1 lists the cells that the edit adds. Each one is found a place on
the fill sites nearest the pins of its nets, from the last cell made to the
first, so that each follows the cells it feeds. No start cell moves.

Table 1. Cells of the change

=====================  =========  ===============================================
cells                  master     function
=====================  =========  ===============================================
``address_high``,      nor4_4     ``apb_paddr[11:8]`` and ``apb_paddr[7:6,4:3]``
``address_middle``                are zero
``address_low``        nor2_1     ``apb_paddr[1:0]`` are zero
``address_common``     and3_1     the three above
``address_error``      and3_1     address 0x024
``id_read``            nor4b_2    a read of address 0x000
``clear_n``            or2b_4     low in the access phase of an accepted write to
                                  0x024, from the register file's write strobe
``count_0`` to         and2_1     each ``error_count`` bit to the adder and the
``count_15``                      read-back, forced to 0 by the clear
``refused``            and2b_1    no ``apb_pslverr`` for a write to 0x024
``accepted``           a21o_1     a write to 0x024 is accepted
``id_bit_0``,          and2b_1,   ``ID`` bits 0 and 1 in the read data
``id_bit_1``           or2_1
=====================  =========  ===============================================

A clearing write loads the counter with the events that arrive in the same
``pclk`` cycle, since the adder then adds them to zero. The read-back
captures in the setup phase, when the clear is low, and the scan path stays
on the register outputs.

2. Builds
=========

``error_clear_1`` placed the first-level decode with nor4_1 and nor4b_1
cells near the APB input buffers, about 60 um from the cells that they
feed. The repair stage stopped on eleven pins over the slew margin, the
worst at ss::

    repair: through the new cells setup 3.611 ns at ss, hold 0.232 ns at ff, 11 pins over the slew margin
    repair: eco_error_clear.address_high/Y at 1.273940 ns

The decode cells were made larger (nor4_4, nor4b_2) in
``error_clear_2``, whose new paths then met every limit (setup 4.338 ns,
hold 0.235 ns, no slew pin over the margin). Its final report showed the
worst ``pclk`` setup slack at 0.295 ns at ``apb_prdata[19]``, against
0.419 ns in release 1.1. The path was the same, but its first stage was
slower: the edit's new AND4 write strobe put a third pin and more wire on
the buffered ``apb_penable`` net, which also gates the read data.

Table 2. ``apb_prdata[19]`` at ss

============================  ===========  =============
figure                        release 1.1  error_clear_2
============================  ===========  =============
``input23466/X`` load (pF)    0.022        0.034
``input23466/X`` delay (ns)   0.279        0.346
``_53729_/Y`` delay (ns)      0.358        0.404
slack (ns)                    0.419        0.295
============================  ===========  =============

``error_clear_3`` leaves the APB control nets alone. The register file
already has a write strobe, a NAND3 on ``write_accepted_q``,
``presetn_synced`` and the AND of ``apb_psel`` and ``apb_penable``, and
the clear is now an OR with an inverted input of that strobe and the
address decode. The edit finds the NAND3 by its inputs and stops if their
structure is not as expected. Its worst ``pclk`` setup slack came back to
0.413 ns.

3. Sign-off of error_clear_3
============================

``signoff run signoff/error_clear.toml`` ran every group but the bench's
(design, bench, coverage, mutants and gate simulation), since the bench
patch was not yet written. Every check that ran passed except goals, which
missed the bench figure, and record, which had no row for the change yet.
The project's own checks passed on the change's database, and the clock
targets read as release 1.1's (Table 3), since the tree is frozen.

Table 3. Figures of release 1.1 and of error_clear_3

================================  =====================  =====================
figure                            release 1.1            error_clear_3
================================  =====================  =====================
setup, func at ss (ns)            +0.419                 +0.413
setup, shift at ss (ns)           +0.376                 +0.374
hold, func at ff (ns)             +0.132                 +0.132
hold, shift at ff (ns)            +0.097                 +0.097
power (mW, estimate)              103.029                103.029
cell area (um2)                   635,238                635,452
insertion delay, ss/tt/ff (ns)    3.351 / 1.907 / 1.246  3.351 / 1.907 / 1.246
cells added, removed, moved       -                      27, 0, 0
nets routed again                 -                      129
================================  =====================  =====================

Sign-off does not count fill cells as start cells: the edit removed 51 of
them and refilled the gaps with 45 new ones, and ``cells_removed`` read 0.
The change's LEF, written by ``make eco-views``, equals release 1.1's byte
for byte, and its views passed the view check 28 of 28.

4. Release 1.2
==============

Run ``deciding_17`` ran ``make signoff`` on commit ``b8d80f4`` in a fresh
checkout with an empty build folder, in 1 h 51 min. Release 1.1's
configuration gave SIGNOFF PASS (29 groups), and its final database and DEF
equal ``deciding_14``'s by MD5. The change's configuration gave SIGNOFF
PASS (30 groups, the bench's among them)::

    SIGNOFF PASS emporia_wvd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    own checks: passed
    SIGNOFF PASS error_clear: 30 passed; not applicable: lock, rebuilt, levels, faults
    own checks of error_clear: passed

The change's final database and GDS equal ``error_clear_3``'s by MD5, so
the figures of Table 3 are this run's too. Lock is not applicable in a
checkout outside the project's own folder, where ``signoff lock`` passes.

Both GDS files of the run are written without timestamps, and
``scripts/gds_compare.py`` compared them with the date words read as zero.
Of release 1.1's 344 structures, 343 are equal byte for byte, and only the
top cell differs. The change adds the structures of three masters that
release 1.1 does not use (and2b_1, nor4b_2, or2b_4). Of the top cell's
1,583,678 elements in release 1.1, 1,582,334 are equal. The 1,344 that
release 1.2 lacks (512 references, 826 paths, 6 boundaries) and its 1,901
new ones (793, 1,106 and 2) are the new cells and fill, and the wires and
vias of the nets routed again.

5. Not checked here
===================

The bench gives each error arrival one event, so a clear that loads 1 in
place of the arriving count would pass it (a hand-made mutant of the
patched RTL showed this). Sign-off's ``gatesim`` group ran the bench,
the ``registers,error_clear`` run among them, on the change's synthesized
and final netlists, and every run passed. The change's paths were judged
only at the corners that sign-off and the repair stage time.
