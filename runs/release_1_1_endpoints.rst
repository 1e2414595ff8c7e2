.. ===========================================================================
.. release_1_1_endpoints.rst: endpoint counts of release 1.1 against 1.0
.. ===========================================================================

=============================================
Run record: endpoints of release 1.1 and 1.0
=============================================

Sign-off counts two figures of the constraints. ``timed_endpoints`` is the
number of pins, in each mode, at which the timer ends a path with a
required time at ss. ``excepted_endpoints`` is the number of pins that each
path exception reaches, summed over the exceptions of each mode. Release
1.1 (run ``deciding_14``, commit ``5f08d84``) gave 57,131 and 801, where
release 1.0 (run ``deciding_6``, commit ``bfda012``) had recorded 57,132
and 803. Both releases have the same RTL and constraints, and only the
flow scripts changed. This record finds the endpoints behind the
difference and asks whether any path lost its check.

1. Rebuild of release 1.0
=========================

The database of ``deciding_6`` was not kept, so run ``rebuild_1_0`` built
it again. In a fresh clone checked out at ``bfda012``, ``make gds`` ran
with an empty build folder in 73 min, pinned to eight cores (the detailed
route of that commit asks for 12 threads). Its databases equal those of
``deciding_14`` by MD5 up to the stitched database, and differ from the
clock tree stage on. ``signoff run signoff/emporia_wvd.toml --only timing``
then ran on it in the same clone and gave::

    PASS  exceptions   3 of 3 items passed, 279 s
    PASS  constrained  19 of 19 items passed, 279 s
    figures: period_ns=12.345 setup_slack_ns=0.37128 hold_slack_ns=0.07367 timed_endpoints=57132 exceptions=6 excepted_endpoints=803 max_delays_ns=10

The endpoint figures are those of the release 1.0 record, and the setup
and hold slack (+0.371 and +0.074 ns) are those that the closure record
gives for ``deciding_6`` in section 16 (Table 17). ``deciding_14``'s
sign-off gave::

    figures: ... setup_slack_ns=0.37633 hold_slack_ns=0.096977 timed_endpoints=57131 exceptions=6 excepted_endpoints=801 max_delays_ns=10

2. Comparison
=============

For each mode at ss, sign-off's timing audit lists every timed endpoint by
name, but gives only a count for each exception. The same audit was
therefore run again on both final databases with their sign-off
extractions, with lines added to print every pin that an exception
reaches and the check, launch and capture clock of the worst setup and
hold path at every endpoint. Apart from those lines, its output equals
sign-off's own audit file in both modes and both releases. Table 1 gives
the counts.

Table 1. Endpoints by mode and exception, ss

==========================================  ===============  ===============
figure                                      ``rebuild_1_0``  ``deciding_14``
==========================================  ===============  ===============
timed endpoints, func                       28,570           28,569
timed endpoints, shift                      28,562           28,562
pins under the reset bound, func            22               21
pins under the reset hold cut, func         22               21
pins under the crossing bounds, func        253              253
pins under the crossing hold cuts, func     253              253
pins under the crossing hold cuts, shift    253              253
timed endpoints, both modes                 57,132           57,131
excepted endpoints, both modes              803              801
==========================================  ===============  ===============

Apart from antenna diodes, every endpoint has the same name in both
releases. In func, ``rebuild_1_0`` has 12 diodes among its timed endpoints
and ``deciding_14`` 11, and the same diodes make the difference under the
two reset exceptions. Shift mode has no diode among its endpoints.

3. Cause
========

The endpoint that release 1.1 lacks is ``ANTENNA_1398/DIODE``, a
``diode_2`` on ``net3714``. That net carries ``rst_core_n`` from the buffer
at its port, ``wire3714`` (buf_6), to ``place23452`` (buf_12), which drives
the core reset synchronizer. In func the constraints bound every path from the
reset ports with ``set_max_delay 10.0 -ignore_clock_latency -from`` and cut
their hold check with ``set_false_path -hold -from``. Neither has a
``-to``, so every pin where a reset path ends counts, a diode among them.
That gives one timed endpoint and two excepted endpoints per diode. In
shift the resets are inputs timed against their clocks, and a diode holds
no check there. Table 2 gives the diodes on the ``rst_core_n`` nets.

Table 2. Diodes on the ``rst_core_n`` nets

====================================  ================  ===============
net                                   ``rebuild_1_0``   ``deciding_14``
====================================  ================  ===============
``net3714`` (to ``place23452/A``)     1                 0
``net23451`` (to ``place23451/A``)    11                11
====================================  ================  ===============

``repair_antennas`` of the global route stage inserted the diode. The net
has no diode in the input database of that stage and has one in its output.
Both releases place ``wire3714`` and ``place23452`` at the same points,
but the clock tree of release 1.1 and the repairs after it changed the cells
around the net (371 of the 3,398 cells that both have in a 600 by 240 um
window around it stand elsewhere), and the global router took another route.
In ``rebuild_1_0`` the routed net has 463 um of met3 and 91 um of met4,
and in release 1.1 258 um of met3, 215 um of met1 and 213 um of met2, and
the met3 that reaches the buffer's input through the lower layers is
short. ``check_antennas -net net3714`` on ``rebuild_1_0``'s final database
with the diode disconnected reported::

    Pin:   place23452/A (sky130_fd_sc_hd__buf_12)
    Layer: met3
      Partial area ratio:  750.44
      Required ratio:  400.00 (Side area) (VIOLATED)

and on release 1.1's final database::

    Layer: met3
      Partial area ratio:   33.48
      Required ratio:  400.00 (Side area)

4. Checks kept
==============

No path lost its check. A diode has no timing arc and no check of its own,
and its endpoint only ends a bounded path from ``rst_core_n``. The same
bound still covers the path through ``place23452`` to the reset pins of
``u_core_reset_sync.first_stage_reg`` and ``second_stage_reg``. In both
modes the setup endpoints between each pair of clocks, before and after the
exceptions, are the same pins in both releases, as are the audit's rows
for each port and for the paths inside each clock. The worst hold path of
every hold endpoint has the same check, launch and capture clock in both.
The worst setup path of every endpoint but the diodes has the same check
and capture clock. Only
``pair_strips[7]_reg/D`` in shift changes its worst launch clock (from
``clk_core`` to ``pclk``), and both paths reach it in both releases.

5. Not checked
==============

The rebuild was not compared with ``deciding_6``'s database by MD5, since
that database was not kept. Only the timing group of sign-off was run on
``rebuild_1_0``. The audit runs at ss alone, as sign-off's does, so the tt
and ff corners were not compared. Which nets of the new clock tree moved
the route of ``net3714`` was not traced. The other diodes of the design
changed too (2,142 from the global route stage in ``rebuild_1_0``, 2,209 in
``deciding_14``), but they were not compared, because only the reset
exceptions, which have no ``-to``, count a diode as an endpoint.
