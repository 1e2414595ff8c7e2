.. ===========================================================================
.. release_1_3.rst: base layout with spare cells, builds and sign-off
.. ===========================================================================

==============================================
Run record: the base layout of release 1.3
==============================================

Release 1.3 is a new base layout. The ``ERROR_COUNT`` clear of release 1.2
is now in the RTL, and 71 spare groups are placed and fixed before global
placement (``flow/spares.tcl``). The outline, pins, floorplan, clock tree
plan and constraints are those of release 1.2. Run ``spare_1`` built the
working tree between commits ``39fad2b`` and ``7c26562`` in the build
folder ``build/spare1``, stage by stage, and stopped three times on faults
of the flow. Its sign-off failed on two clock items, whose causes were
fixed in ``e722da9``. Run ``deciding_18`` on ``7c26562`` was stopped at
global routing once those causes were known, and run ``deciding_19`` built
``e722da9`` from an empty build folder.

1. First build
==============

The first pass of the place stage stopped in the flow's own constraint
check, because the spare flops have their clock tied low::

    Warning: There are 142 unclocked register/latch pins.
      spare_0_flop_0/CLK
    Error: place.tcl, 23 check_setup found 143 problems after place

The check now counts the clock pins of the spare flops apart and fails on
any other unclocked register pin. The second pass reached the stitch stage,
where the log showed the spares without supplies::

    [WARNING ODB-0383] spare_66_inv_0 is marked do not touch and will be skipped in global connections.

Global connection skips dont_touch cells, so the 1,065 spares other than
the flops had no supply pin on a net. The spares stage now joins the
supplies before it marks the cells. The third pass stopped in the antenna
repair of the global route stage::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net spare_56_high
    Error: groute.tcl, 69 ODB-0373

The tie nets are now released around every antenna repair and held again
after it (``flow/spare_nets.tcl``). The repair gave the high tie nets of
groups 56, 57 and 58 (register file) 26 diodes, and it turned the six
spare flops of those groups from FIRM to PLACED without moving them. The
same procedure now checks that no spare moved and fixes every spare again.

2. Checks with spare cells before a full run
============================================

Sign-off's ``structure``, ``equiv`` and ``rtl`` ran on the stitched
database of ``spare_1``, the first netlist with both the spare cells and
the scan chains. All three passed, so the unloaded spare flops and gates
need no entry in the configuration::

    PASS  structure    7 of 7 items passed, 14 s
    PASS  equiv        6 of 6 items passed, 20 s
    PASS  rtl          7 of 7 items passed, 242 s

On the detailed-placement database before stitching, ``equiv`` and ``rtl``
failed on the open scan inputs of 9,481 registers, which says nothing
about the spares. The timing groups need extracted wires, so they were
first judged in the sign-off of the routed database.

3. Sign-off of the first build
==============================

``signoff run`` on ``spare_1``'s final database passed 27 groups and failed
``clocks``, ``electrical`` and ``record``::

    fail slew/func/ss_100C_1v60: 3 pins over; worst u_bb3_clock_macro/A 0.7567 ns (at most 0.75), u_lb1_clock_macro/A 0.7541 ns (at most 0.75)
    fail port_skew/func/ss_100C_1v60/clk_mem: 0.61665 ns (at most 0.5), u_output_packer.u_output_fifo.read_binary[3]_reg/CLK at 1.103, mean 1.72; 1 of 154 port registers over

The two macro buffers hang on the net of SRAM column root 3, 1.4 mm long.
Release 1.2 routed it with 1,121 um of met3, ``spare_1`` with 1,072 um of
met1. The net took an antenna diode in the antenna repair after detailed
routing, which routed it again globally on the lower layers, and the
detailed router followed those guides. The trunk guides are now lifted to
met3 and met4 again after each antenna repair of the detailed-route and
eco stages.

The port register is fed from ``m_axis_tready`` in ``clk_mem``. The tree
builder hung it on the second-level buffer ``clkbuf_2_2_0_clk_mem``, 740 um
away, beside 13 branch buffers, where it arrived at 1.10 ns against a mean
of 1.72 ns. The clock-tree stage now moves a register on a buffer that
drives more tree buffers than registers to the nearest leaf buffer of its
tree. On ``spare_1``'s stitched database it moved three registers::

    cts: u_output_packer.u_output_fifo.read_binary\[3\]_reg moved from clkbuf_2_2_0_clk_mem to clkbuf_leaf_37_clk_mem, 125 um away

``record`` failed on the cell area and the excepted endpoints, which the
new base changes and which ``--record`` renews.

4. Release build
================

Run ``deciding_19`` ran ``make signoff`` on ``e722da9`` in a fresh checkout
with an empty build folder, in 1 h 51 min. The clock-tree stage moved the
same three registers as on ``spare_1``, and the antenna loop after detailed
routing lifted the guides of three trunk nets, so the column root's net
took met3 again (1,120 um of met3, 335 um of met4). Every own check
passed, and sign-off failed only ``record``, whose figures were release
1.1's::

    fail cell_area_um2: 6.5105e+05, recorded as 6.3524e+05 (within 1.27e+04)
    fail excepted_endpoints: 791, recorded as 801 (within 0.02)
    SIGNOFF FAIL emporia_wvd (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The excepted endpoints count antenna diodes on the reset nets, as in
release 1.1. Run ``record_19`` ran ``signoff run --record`` on a copy of
the same build folder and gave SIGNOFF PASS with 28 groups, and its
``runs/signoff.csv`` is commit ``91f6dbd``. Run ``release_19`` ran
``signoff run --release`` on ``91f6dbd`` with a copy of the same build
folder::

    SIGNOFF PASS emporia_wvd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``make views`` passed 28 of 28, the LEF equals release 1.2's byte for
byte, and the views fault test found each of its seven planted faults.
Table 1 compares the build with release 1.2 and with the first build.

Table 1. Release 1.3 build against release 1.2 and ``spare_1``

===================================  ===============  ===============  ===============
figure                               ``deciding_17``  ``spare_1``      ``deciding_19``
                                     (release 1.2)
===================================  ===============  ===============  ===============
setup, ss, func / shift (ns)         +0.413 / +0.374  +0.474 / +0.652  +0.474 / +0.678
hold, ff (ns)                        +0.097           +0.090           +0.128
worst slew pin, ss (ns)              0.6511           0.7567 (over)    0.7191
``clk_mem`` port skew, ss (ns)       0.120            0.617 (over)     0.113
clock-pin slew, tt (ps)              119.9            121.9            129.1
cell area (um2)                      635,452          651,257          651,053
power (mW, estimate)                 103.03           103.14           102.98
wire length (mm)                     2,698            2,728            2,727
sign-off groups failed               none             3                ``record``
===================================  ===============  ===============  ===============

The port register now arrives at 1.721 ns against a mean of 1.608 ns.
The clock-pin slew at tt rose by 9 ps, within the 150 ps limit, and its
worst pin is ``u_lb1.read_pending_reg/CLK``, one of the three registers
that the tree stage moved, 264 um from its new leaf buffer. The core
group's skew at ss rose by 0.17 ns to 0.495 ns, within the 0.6 ns target.
That rise was not traced further.

5. Release 1.3 decided
======================

Run ``deciding_20``, a ``make signoff`` on ``91f6dbd`` in a fresh checkout,
ended in the eco stage's first round when its session ended. It left no
verdict. Its global-route and detailed-route databases were equal by MD5 to
those of ``deciding_19`` (``droute.odb`` ``9ba8b862``).

Run ``deciding_21`` ran ``make signoff`` on commit ``041aa9f`` in a fresh
checkout with an empty build folder, from 09:00 to 10:31 (1 h 30 min) on
15 cores, and exited with 0::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS emporia_wvd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    own checks: passed

``041aa9f`` differs from ``e722da9`` in ``runs/signoff.csv``, the documents
and the removal of an unused wire-length script. Its ``groute.odb``,
``droute.odb`` and ``final.odb`` are equal by MD5 to those of
``deciding_19`` (``final.odb`` ``d76a72fa``). The sign-off figures in its
``report.json`` equal ``deciding_19``'s in every entry but the RTL
simulation's run time (7.9 s against 8.3 s), and its own-check log differs
only in the run's folder name. The figures of Table 1 are therefore those
of release 1.3.

``make views`` on ``deciding_21``'s build folder passed 28 of 28, and
``make test-views-check`` passed 8 of 8: the clean copy and its seven
planted faults. Every view is byte-equal to ``deciding_19``'s but the two
SPEF files, which carry their date, and the two SDC files, whose header
names the run. The LEF equals release 1.2's byte for byte.

Run ``release_21`` ran ``signoff run --release`` on ``041aa9f`` with a copy
of ``deciding_21``'s build folder::

    SIGNOFF PASS emporia_wvd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

6. Not run
==========

The first build's sign-off was not repeated after the fixes, since
``deciding_19`` built them from an empty folder.
