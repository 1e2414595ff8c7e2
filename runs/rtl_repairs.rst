.. ===========================================================================
.. rtl_repairs.rst: RTL repairs after release 1.3 and their layout run
.. ===========================================================================

==============================================
Run record: RTL repairs after release 1.3
==============================================

Five faults of the release 1.3 RTL (commit ``37a7c90``) are repaired in
``rtl/stream_front_end.sv``, ``rtl/register_file.sv`` and
``rtl/emporia_wvd.sv``, in commits ``d75eeb6``, ``b960b21``, ``1c1d54a``
and ``b262a35``. Each fault has a bench test that fails on the RTL before
its repair. The repaired RTL needs a new
layout from synthesis on, with the outline, pins, floorplan, spare groups,
clock tree plan and constraints of release 1.3. Run ``deciding_26``
laid it out and signed it off (SIGNOFF PASS) after three changes to the eco
rounds that earlier runs called for (section 4).

1. Faults and repairs
=====================

1.1 Stream close
----------------

The front end held a whole beat back until the next beat arrived whenever
its byte 7 was 0x00. A stream that ends its last section in byte 0, 1 or 2
of the final beat, with the end code 00 00 01 B7 right after it and the rest
of the beat sent with ``s_axis_tkeep`` low, therefore never released the
section. Only the prefix flags of bytes 6 and 7 depend on the next beat. A
beat now enters the word queue at once. Without the next beat, the flags of
bytes 6 and 7 stay open while those bytes could start a prefix, and the
parser waits only at an aligned word that holds an open flag with no prefix
ahead of it. The next beat settles the flags in the queue.

1.2 presetn at a pair start
---------------------------

``presetn`` reset ``FORMAT`` and ``GEOMETRY`` asynchronously while the
``ENABLE`` synchronizer still showed ``ENABLE`` to the core for two
``clk_core`` edges, and the core copied the registers at the first edge at
which it saw ``ENABLE``. The core now copies an image of the registers that
has no reset and follows them only while the configuration lock is open.

The first version of this repair still failed 17 of the 33 offsets of the
bench sweep. ``presetn`` 4 to 24 ns after the ``ENABLE`` write cleared
``ENABLE`` before any ``pclk`` edge had sampled it into the four-cycle
history, so the lock opened at once and the image took the reset values at
the next ``pclk`` edge, before the core's copy. The history now takes the
value that the write leaves (commit ``b960b21``).

1.3 Writes across presetn
-------------------------

The ``BUSY`` synchronizer and the ``ENABLE`` history were reset by
``presetn``, so a ``FORMAT`` write set up in the reset or in the first cycle
after it saw the lock open while a pair ran, and ``STATUS`` read ``BUSY`` 0.
Both now carry no reset and keep tracking the core through ``presetn``.
They are known four ``pclk`` edges after power-up, while the resets are
still asserted.

1.4 Event count under a core reset
----------------------------------

The core reset cleared the request toggles and the held counts of the event
handshake asynchronously, so a count could change under the ``pclk``
adders in the cycle in which they took it. The core side of the handshake
(request toggles, pending and sent counts, acknowledge synchronizer) is now
reset by ``presetn`` alone, through a ``reset_sync`` of ``clk_core``
(``u_event_reset_sync``), at the same time as the ``pclk`` side. A core
reset leaves it alone, so events counted before the reset are still
reported. An assertion in the register file checks at every ``pclk`` edge
that a count being taken equals its value at the previous edge. Synthesis
removes assertions (``chformal -remove``).

1.5 Configuration image after presetn in mid-pair
--------------------------------------------------

With the repair of section 1.2 the image followed the registers only while
the configuration lock was open, and the lock holds ``BUSY``. After
``presetn`` in mid-pair the registers took their reset values while
``BUSY`` kept the image on the configuration from before the reset, and an
``ENABLE`` written while that pair ran closed the lock again, so the next
pair ran on a format and geometry that no register held. The first TH
descriptor of that pair read 0x0004000000C00000 instead of
0x0001000000000000.

Commit ``1c1d54a`` freezes the image only while ``ENABLE`` or its
four-cycle history is set. While ``BUSY`` alone is set, writes are refused
and only ``presetn`` moves the registers. The bench then found one case
left: with ``ENABLE`` set before a ``presetn`` of one ``pclk`` cycle, an
``ENABLE`` written as the first access after the release lands while the
history still holds the old enable, and the image stays frozen. Commit
``b262a35`` also loads the image at the write that sets ``ENABLE``. That
write ends at least two ``pclk`` cycles (50 ns) after ``presetn`` falls,
and the core sees the cleared ``ENABLE`` within three ``clk_core`` edges
(37 ns), so it cannot copy the image while the write changes it.

2. Bench tests
==============

Each test was run on ``37a7c90`` (with the assertion added for the last
one) and on ``b960b21``. Table 1 gives the outcomes. The twelve runs stay
twelve, so the tests join runs of the same theme.

Table 1. Bench tests of the repairs

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - test (run)
     - input
     - ``37a7c90``
     - ``b960b21``
   * - ``stream_close`` (``damage,stream_close``)
     - last section ends in byte 0, 1 or 2 of the final beat; two cuts whose
       0x01 lies in a final beat ending in 0x00
     - 5 of 5 rounds hang, no ``PAIR_DONE`` 40 us after the last beat
     - 5 of 5 pass
   * - ``reset_pair_start`` (``reset_apb,...``)
     - ``presetn`` 4.25 to 36.25 ns after the ``ENABLE`` write, 33 offsets
     - 24 offsets run a pair on the reset configuration
     - 4 no pair, 29 a pair on the written configuration
   * - ``reset_writes`` (``reset_apb,...``)
     - ``FORMAT`` write set up in ``presetn`` or the cycle after it, then
       ``STATUS``, while a pair runs
     - 32 of 32 rounds accept the write and read ``BUSY`` 0
     - every round refused, ``BUSY`` 1
   * - ``reset_next_pair`` (``reset_apb,...``)
     - ``presetn`` while a Bayer interlaced pair is held, then ``ENABLE``
       before it ends; four rounds (``presetn`` over one edge, eight edges
       or between two edges, ``ENABLE`` kept, cleared or written first after
       the release); next pair compared with the model at the reset
       configuration
     - fails in round 1 on ``66fa932``, and in round 3 (``ENABLE`` as the
       first access after one edge of ``presetn``) on ``1c1d54a``
     - passes on ``b262a35``
   * - ``reset_event`` (``reset_core,reset_event``)
     - ``rst_core_n`` 3 ns before the ``pclk`` edge that ends an error's
       arrival cycle
     - the assertion stops the run in round 1
     - passes; the reset falls in the arrival cycle in round 1 of 3

The columns give the outcome on the release 1.3 RTL and on the repair,
except for ``reset_next_pair``, which was run on the commits named in its
row. Its next pair shows a stale format in its first TH descriptor, a stale
``ROWS`` by a missing header error and a stale ``TILES`` by a time-out. A
stale ``TILES`` of 2 or more would not be seen. No test covers ``presetn``
in the pair-start window followed by ``ENABLE`` as the first access, and
the load at the ``ENABLE`` write rests on the clock ratio of section 1.5,
which the bench does not vary in these rounds.

A zero-delay simulation shows the lost count only as an addition of 0, so
``reset_event`` rests on the assertion, and the bench can check through APB
only that each counter moved by the event or not at all.

3. Flow fault
=============

The new netlist made the clock tree builder hang one register of decoder 1
on a branch buffer of its gated clock. The stage that moves such registers
to the nearest leaf buffer matched leaf buffer names with ``string match``,
which reads the escaped brackets of ``g_decoder\[1\]`` as a character class,
and stopped::

    Error: cts.tcl, 190 no leaf buffer of leaf_g_decoder\[1\].u_band_decoder.datapath_clock

The stage now groups the leaf buffers by clock root and finds a net's root
by string comparison (commit ``634edfe``). The register moved 47 um to
``clkbuf_leaf_1_g_decoder\[1\].u_band_decoder.datapath_clock``.

4. Layout run
=============

Run ``deciding_22`` ran ``make signoff`` on ``b960b21`` in a fresh checkout
with an empty build folder, from 21:00. Synthesis gave 51,579 cells (51,391
in release 1.3). Table 2 gives the figures of the stages it finished.

Table 2. Run ``deciding_22``, stage figures

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - stage
     - figure
     - value
   * - global route (estimate)
     - setup at ss, hold at ff
     - +0.164 ns, +0.099 ns
   * - detailed route
     - router violations
     - 0, after 3,538 s
   * - extraction after detailed route
     - setup at ss, hold at ff
     - +0.275 ns, +0.039 ns
   * - extraction after detailed route
     - slew and capacitance misses, pins within the slew margin
     - 60, 205

The first eco round made six clock buffers ``buf_16``, buffered one SRAM
read-data net, made four drivers larger and changed 64 cells in all. It
routed 352 nets again and the nets of 48 slew pins, and lifted the guides
of 289 of them (78,439 um) to met3 and met4. Two attempts stopped on a pin
without access (``RESET_B`` of two flops) and cleared the wires around it.
The third attempt ended with 4,088 violations, unchanged over its last
iterations, and the antenna rerouting that followed started from 5,397::

    Viol/Layer        met1    via   met2   via2   met3   via3   met4
    Metal Spacing       88      0     25      0    198      0      6
    Short              251      1    145      6   2881      2    485

Of the 2,881 met3 shorts, 2,878 are between two signal nets, and 1,553 of
them lie in a band across the core between y = 1,000 and 1,200 um, from
x = 1,000 to 2,800 um. The round lifts to met3 and met4 the guides of 289
of the nets that it routes again (352 changed nets and the nets of 48 slew
pins), so the number of lifted nets is the first suspect. The cause was not traced further in this run. The database
after detailed routing meets setup and hold and has no router violation,
but it still has the 60 slew and capacitance misses that the eco round
exists to repair.

The round cleared every wire whose shapes overlapped a changed cell, on
any layer. Commit ``02d090e`` clears only wires on li1 and met1 and vias
down to them, since only those can meet a cell. ``deciding_22`` was then
resumed on ``02d090e`` in the same build folder, from the eco round on (the
stages before it have the same inputs). The round now routed 93 nets again
in place of 352 and lifted the guides of 124 nets in place of 289, but its
route again stopped on the same two ``RESET_B`` pins and then stayed at
2,207 violations (1,580 of them met3 shorts). Of these, 1,283 lie between
y = 1,100 and 1,200 um, at the top edge of the north macro row
(1,166.90 um) and below the notch (1,274.59 um), which points at the guides
lifted across that edge rather than at the cleared wires alone.

A trial in a copy of that build folder (``eco_try3``, not committed) also
kept the long nets that only cross a changed cell on their own guides, and
lifted 86 nets. Its route stopped on the same two pins and then stayed at
1,730 violations.

Each of these routes stopped improving by the fifth iteration, and the
iterations after it took no time. The round did not stop there: it saved
``eco_1.odb`` with 2,207 router violations, and the second round's route,
which judges only the regions that it routes, then reported none. The round
now stops on any router violation left (commit ``7359400``).

Three more trials ran in copies of the build folder, each from
``deciding_22``'s ``droute.odb``:

Table 3. Trials of the first eco round

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - trial
     - change
     - router violations
   * - ``eco_room``
     - guides lifted one global-route cell at a time, only where met3 or
       met4 keeps 30% of its tracks free (``flow/guide_room.tcl``, commits
       ``7359400`` and ``75790fd``); 117 nets lifted, 23,888 um of guides
       moved and 20,521 um kept for lack of room
     - 3,448 after the first iteration, then 1,398 from the fifth on
   * - ``eco_e1``
     - no signal guide lifted (clock trunks only)
     - 3,178 after the first iteration, then 1,295 from the fifth on
   * - ``eco_e2``
     - the room-aware lift, then every wire of the block removed and the
       block routed again from its guides
     - 35,268, 14,088, then 0; the route after the first antenna repair
       (191 diodes) also ended at 0, and the trial was stopped in the
       second (15 diodes)

``eco_e1`` shows that lifting is not the cause: with the other wires kept,
the router left the same kind of shorts between two signal nets on met1 and
met3 without lifting any guide. With every wire removed, the route behaves
as the detailed route stage does from its global route. The eco round now
does that (commit ``59356cc``), with the room-aware lift kept, and runs on
twelve threads like the detailed route stage.

Run ``deciding_23`` ran ``make signoff`` on ``7359400`` in a fresh checkout
with an empty build folder from 01:00. Its ``groute.odb`` and
``droute.odb`` are equal by MD5 to ``deciding_22``'s. Its first eco round
stopped at the guides of the first room-aware lift (DRT-0229, mended in
``75790fd``), and the run was resumed in the same build folder on
``59356cc`` from the eco round on at 02:55. Table 4 gives its figures.

Table 4. Run ``deciding_23``, eco rounds and sign-off

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - stage
     - figure
     - value
   * - first eco round
     - changes
     - six clock buffers made ``buf_16``, one SRAM read-data net buffered,
       four drivers larger, 64 cells in all; 117 nets lifted
   * - first eco round
     - router violations, run time
     - 35,268 in the first iteration, 0 after the route and after each
       of two antenna repairs (191 and 15 diodes); 4,041 s
   * - extraction after the first round
     - slew and capacitance misses, pins within the slew margin, setup
       at ss, hold at ff
     - 7, 38, +0.286 ns, +0.107 ns
   * - second eco round
     - changes, router violations, run time
     - one clock buffer made ``buf_16``, nine drivers larger; 0 after
       the route and after two antenna repairs (63 and 3 diodes); 2,888 s
   * - final database (flow's own report)
     - slew and capacitance misses, setup, hold
     - one capacitance miss, +0.264 ns, +0.111 ns
   * - sign-off
     - verdict
     - SIGNOFF FAIL: ``crossings``, ``electrical`` and ``record`` fail,
       26 groups pass (see below)

The first two failures:

- ``crossings``: the reset entry still named
  ``u_pclk_reset_sync.second_stage_reg``, whose reset no longer crosses
  into another domain since the core side of the event handshake takes
  ``presetn`` through ``u_event_reset_sync``. Commit ``6c7e011`` removes the
  name. ``signoff run --only crossings`` on the same build folder with that
  configuration passed 8 of 8 items.
- ``electrical``: ``u_ob1.u_sram/dout1[6]`` drives 67.13 fF at ss against
  its limit of 27.56 fF, in both modes and at every corner (64.58 fF at tt,
  56.36 fF at ff). Its capture flop stands 16 um above the pin, but the
  route leaves the pin on met3 west along the macro's top edge for 108 um,
  climbs on met2 and comes back east on met3, and eleven antenna diodes
  sit on it. The route and the diodes are there already in ``droute.odb``,
  so the global route found no vertical room above the pin. The eco rounds
  buffer an SRAM read-data net only when a load is 60 um or more from the
  pin, and upsize drivers of other capacitance misses, so neither round
  touched this net. The miss is not repaired in this run.

The project's own checks on ``deciding_23``'s final database all passed:
the floorplan rules (9 of 9, utilization 47.95% of the L-shaped core), the
clock targets (SRAM offset -0.946 ns at ss against -1.00 +- 0.15 ns), the
SRAM paths, the four-state reset simulation, the scan flush (6,885 bits on
8 chains) and the spare report (12 of 12). Of the sign-off groups, 24
passed (``slack``, ``routing``, ``lvs``, ``antenna``, ``ir`` and
``gatesim`` among them), then ``drc`` and ``goals``: 26 in all, with
``levels`` and ``faults`` not applicable. The verdict was SIGNOFF FAIL, on
``crossings``, ``electrical`` and ``record``. ``record`` compares with the
figures recorded for release 1.3 and found 865 excepted endpoints against
791; the figures of a new layout are recorded only by a release run after
it signs off. The resumed ``make signoff`` took 3 h 6 min of wall time.

Each eco round now also buffers a ``dout1`` pin that the extraction finds
over a slew or capacitance limit, whatever the distance to its loads
(commit ``cfa8c7a``). A trial (``eco_e4``, not committed, eight threads in
place of twelve) ran the second round with it on ``deciding_23``'s
``eco_1.odb``. The round found the one pin, placed a ``buf_4`` 14 um above
it, and routed to no violation, also after antenna repair::

    eco: dout1 pins over a limit: 1
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

On the extraction of its ``eco.odb`` the pin drives 0.01 pF, and
``report_check_types -max_slew -max_capacitance -violators`` at ss lists
no pin. The earlier trial ``eco_e3`` of the same change ended with the
session before its round finished.

Run ``deciding_24`` started on ``1c1d54a`` and was stopped in global
route for the second image repair (``b262a35``). Run ``deciding_25`` ran
``make droute`` on ``b262a35`` in a fresh checkout with an empty build
folder from 07:39, then ``make gds`` in the same build folder on
``5e1c231``, which changes only documents, and then ``make own-checks``,
``make views`` and ``signoff run --record`` on ``1f7fce5``, whose new bench
test changes ``design.json``. That made synthesis run again, and its
netlist was the same, so no later stage ran again. The flow reached GDS at
11:18, in 3 h 39 min. Table 5 gives its figures.

Table 5. Run ``deciding_25``

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - stage
     - figure
     - value
   * - detailed route
     - router violations
     - 0
   * - first eco round
     - changes, router violations, run time
     - three clock buffers made ``buf_16``, one SRAM read-data net buffered,
       eleven drivers of slew misses larger, 60 cells in all; 113 nets
       lifted; 0 after the route and after antenna repair (186 diodes);
       56 min
   * - extraction after the first round
     - slew and capacitance misses, pins within the slew margin
     - 1 (``u_bb0.u_sram/addr1[6]``, 0.75 ns at ss), 34
   * - second eco round
     - changes, router violations, run time
     - three cells changed, 16 nets lifted; 0 after the route and after
       antenna repair (57 diodes); 60 min
   * - final database (flow's own report)
     - setup and hold at ss and ff, slew misses
     - setup +0.425 ns (ss), hold +0.148 ns (ff); one slew miss,
       ``u_bb3.u_sram/addr0[4]`` at 0.75 ns against 0.75 ns at ss
   * - own checks
     - floorplan, clock targets, SRAM paths, four-state, scan flush, spares
     - all passed: 9 of 9 (utilization 47.87%), SRAM offset -0.906 ns at
       ss, 6,885 bits on 8 chains, 12 of 12
   * - views
     - ``make views``, ``make test-views-check``
     - 28 of 28 checks, 8 of 8 planted faults found
   * - sign-off (``signoff run --record -j 8``)
     - verdict, groups, run time
     - SIGNOFF FAIL: 27 groups passed, ``electrical`` failed on
       ``u_bb3.u_sram/addr0[4]`` (0.7541 ns at ss in both modes); 1 h 4 min

The slew misses lie on SRAM address nets that a single ``buf_16`` drives
over about 860 to 1,040 um. ``u_bb3.u_sram/addr0[4]`` is driven from
(1,767, 1,100) um and its pin lies near (2,539, 1,013) um, and
``u_bb0.u_sram/addr1[6]`` is driven from (1,770, 973) um to a pin at
(1,003, 1,099) um. The eco rounds make such a driver larger and route its
net again on met3 and met4, but a ``buf_16`` is the largest size, and each
round routes the whole block again, so a net that the first round brought
under the limit can come back over it in the second. Such a net needs a
second repeater on its way, which neither round places. Sign-off reads
the same miss::

    FAIL  electrical   17 of 19 items passed, 2442 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst u_bb3.u_sram/addr0[4] 0.7541 ns (at most 0.75)

The sign-off run took 1 h 4 min at eight cores. Every other group passed:
27 in all (``drc``, ``lvs``, ``gatesim``, ``ir``, ``clocks``, ``mutants``
and ``rtl`` among them), with ``lock``, ``frozen``, ``rebuilt``,
``levels`` and ``faults`` not applicable and ``record`` writing the run's
figures without comparing them. The verdict was SIGNOFF FAIL on
``electrical`` alone. The figures that it wrote to ``runs/signoff.csv``
are not committed, since the layout did not sign off. Figure 1 shows the
logic gathered west of the macro rows, far from the eastern SRAMs.

.. figure:: rtl_repairs_deciding_25.png

   Figure 1. Run ``deciding_25``, final database: cell density, macros and
   the 71 spare groups (magenta), drawn by ``scripts/layout_picture.py``.

SRAM input repeaters and run deciding_26
----------------------------------------

On ``deciding_25``'s final database, 127 of the 456 SRAM input pins lay
more than 600 um from their drivers, and the slowest stood at 0.60 to
0.75 ns at ss behind ``buf_12`` and ``buf_16`` drivers, so each full
reroute of an eco round could push one of them over the limit. Each eco
round now puts a ``buf_16`` half-way between the driver and each SRAM
input pin that lies more than 400 um from its driver or above 0.6 ns on the
extraction, unless a repeater of this kind already drives the pin
(``b4e40ef``, with the test for an existing repeater stated in
``7045b34``). The repeater drives the pin and the loads nearer the pin than
itself, the pin's antenna diodes among them, and is built in the database
as the clock leaf copies are. A point inside a macro or its halo moves out
past the nearest edge.

Run ``deciding_26`` ran ``make gds`` on ``b4e40ef`` in a fresh checkout
with a copy of ``deciding_25``'s build folder. The stages from synthesis to
detailed route have the same inputs, so only the two eco rounds, their
extractions, the finish stage and the GDS ran again, from 14:42 to 17:13
(2 h 31 min). The own checks, ``make views``, ``make test-views-check`` and
``signoff run --record -j 8`` then ran on the same checkout, with run
``deciding_27`` beside them from 16:27. Table 6 gives the figures.

Table 6. Run ``deciding_26``

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - stage
     - figure
     - value
   * - first eco round
     - changes, router violations, run time
     - 204 SRAM input repeaters, three clock buffers made ``buf_16``, one
       SRAM read-data net buffered, one new-net driver made larger; 236
       cells new, resized or moved; 48 nets of slew pins lifted; 0 router
       violations after the route and after each of three antenna repairs,
       with two antenna nets (``bb_write_data[12]`` and
       ``bb_write_data[27]``, met1 side-area ratio) left to the second
       round; 76 min
   * - extraction after the first round
     - slew and capacitance misses, pins within the slew margin
     - 0, 29; setup +0.421 ns, hold +0.148 ns
   * - second eco round
     - changes, router violations, run time
     - no repeater (the 128 pins still beyond 400 um all lie behind a
       first-round repeater), two ``buf_4`` drivers made ``buf_6``, four
       nets lifted; 0 after the route, 0 antenna nets; 67 min, beside
       ``deciding_27``
   * - final database (flow's own report)
     - setup and hold at ss and ff, slew and capacitance misses
     - setup +0.429 ns (ss), hold +0.148 ns (ff); none
   * - own checks
     - floorplan, clock targets, SRAM paths, four-state, scan flush, spares
     - all passed: 9 of 9 (utilization 47.97%); insertion 3.365 / 1.928 /
       1.273 ns and SRAM offset -0.916 / -0.514 / -0.344 ns at ss / tt /
       ff, core skew 0.401 ns and SRAM skew 0.324 ns at ss, hold buffers
       1.0% of cell area; SRAM paths +3.061 ns into the macros at ss and
       +0.461 ns at ff (estimates); no control output unknown; 6,885 bits
       on 8 chains; 12 of 12
   * - views
     - ``make views``, ``make test-views-check``
     - 28 of 28 checks, LEF equal to ``deciding_25``'s byte for byte; 8 of
       8 planted faults found
   * - sign-off (``signoff run --record -j 8``)
     - verdict, groups, run time
     - SIGNOFF PASS: 28 groups passed, ``lock``, ``frozen``, ``rebuilt``,
       ``levels``, ``faults`` and ``record`` not applicable (``record``
       wrote the figures); 1 h 31 min

Sign-off's worst slew is now 0.5501 ns at ss, at
``u_ob1.u_sram/addr1[7]``, against 0.7541 ns in ``deciding_25``::

    PASS  electrical   19 of 19 items passed, 2842 s
    PASS  drc          3 of 3 items passed, 5422 s
    SIGNOFF PASS emporia_wvd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures are setup +0.429 ns at ss and hold +0.150 ns at ff,
power 103.28 mW (an estimate), IR drop 0.79% on VPWR and 0.74% on VGND
(estimates), and 873 excepted endpoints of 57,209; ``runs/signoff.csv``
holds them. Figure 2 shows the final database; the repeaters stand in a row
above the upper macro row.

.. figure:: rtl_repairs_deciding_26.png

   Figure 2. Run ``deciding_26``, final database: cell density, macros and
   the 71 spare groups (magenta), drawn by ``scripts/layout_picture.py``.

Commit ``7045b34`` changes only the SRAM input repeater step's test for an
existing repeater, which now names every such repeater, and its comment.
In ``b4e40ef`` the test named the repeaters of the current round, but in
the second round its pattern ``sram_repeater_eco_*`` also matched the first
round's ``sram_repeater_eco_1_*``, so both versions select the same pins.
Run ``deciding_27`` ran ``make eco`` on ``7045b34`` in a fresh checkout
with a copy of ``deciding_25``'s build folder: its ``eco_1.odb`` is equal
by MD5 to ``deciding_26``'s (``0aa37f5e``). Its second round, from that database, ended at 18:51 with an ``eco.odb`` equal by MD5 to ``deciding_26``'s (``822a0d84``), and ``make gds`` then gave
a ``final.odb`` (``b20482e5``) and a ``final.gds`` (``93c9352f``) equal by
MD5 to ``deciding_26``'s. So ``7045b34`` builds the signed-off layout.

5. Not run
==========

``signoff run --release`` was not run on ``deciding_26``'s signed-off
layout. It needs the figures of a ``--record`` run committed first (they
are, in ``13feac5``), and then a run of its own as long as the sign-off
run, 1 h 31 min here, which did not fit before this record was written. So
no release after 1.3 is declared. Run ``deciding_27`` is a check that
``7045b34`` rebuilds ``deciding_26``'s layout, not a sign-off of its own. The bench,
coverage and mutation checks ran on the repaired RTL: in ``deciding_26``'s
sign-off (coverage 98.8% of lines and 98.6% of branches, mutants 29 of 30
and 17 of 20), on ``b960b21``
(coverage 98.8% of lines and 98.6% of branches, mutants 29 of 30 and 16 of
20, with mutant 93 surviving), in the CI rehearsal on ``44e1b8f``, whose
case ``short_last_unit`` catches mutant 93 (29 of 30 and 17 of 20), and in
the CI rehearsal on ``2a0d716`` with ``reset_next_pair`` (the same
figures). The survivors left are mutants 3, 90,
94 and 97, of the same kinds as those of release 1.3.

The head's layout of the repaired RTL is now that of run ``deciding_29``,
whose eco rounds repair antennas with the diode cell's gate area removed
from its model and place the SRAM input repeaters that face their pin
across its macro; ``antenna.rst`` records it. ``deciding_26``'s GDS was not
held to the project's GDS antenna check.
