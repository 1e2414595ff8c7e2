.. ===========================================================================
.. error_clear_crossing.rst: clearing writes met by two arriving errors
.. ===========================================================================

===========================================================
Run record: ERROR_COUNT clear with errors crossing together
===========================================================

1. Cause
========

Every error arrival of the ``error_clear`` test carried one event, so a
clear that loads 1 in place of the arriving count passed the bench. The
mutant was made in a copy of the RTL, in line 426 of ``register_file.sv``::

    -                error_count <= 16'(error_increment);
    +                error_count <= error_increment != '0 ? 16'd1 : 16'd0;

2. Fix
======

The test now ends with twelve rounds in which a header error and a decode
error reach ``pclk`` together. Each round runs ``yuv_single_strip`` with five
beats placed ahead of the TL section of channel 1, where that section is
expected. The beats hold a start code with one header word, cut by the next
start code (a decode error), and the TL header with marker bit 7 of its
header word cleared (a header error). The front end then resynchronizes on
the TL section, so the expected output is the case's own, and the expected
counts gain one error of each kind.

The two errors leave ``clk_core`` eight cycles (98.8 ns) apart, which was
measured with a probe on the core event signals outside the bench. At the
25 ns ``pclk`` they always arrive in different cycles, so the rounds run
``pclk`` at 400 ns. The stream starts 0, 100, 200 or 300 ns into the
``pclk`` period, and for each offset the back-to-back clearing writes start
at three phases. Each clearing write is issued just after the rising edge
before its setup phase and stops once ``irq`` is high. ``IRQ_STATUS`` is
then read at once. Table 1 gives the expected count, which follows from the
rule of the interface specification for a write to ``ERROR_COUNT`` in the
cycle in which errors arrive.

Table 1. Expected ``ERROR_COUNT`` after both errors have arrived

=====================================================  ==================
first arrival, as ``irq`` and ``IRQ_STATUS`` show it   expected
=====================================================  ==================
in the access phase of the last clearing write          2
in the cycle after that access phase                    2
in its setup phase, other error also arrived            0, after one more
                                                        clearing write
in its setup phase, other error not yet arrived         1
=====================================================  ==================

3. Runs
=======

Table 2 gives the runs. The bench runs were ``signoff run
signoff/emporia_wvd.toml --only bench -j 4`` and single runs of the
sign-off build with ``+test=error_clear`` or ``+test=registers,error_clear``.

Table 2. Runs

==================================  ==========  ==========================================
run                                 RTL         result
==================================  ==========  ==========================================
registers,error_clear, old bench    mutant      BENCH PASS
error_clear                         unchanged   BENCH PASS
error_clear                         mutant      BENCH FAIL, 6 checks
registers,error_clear               mutant      BENCH FAIL, 6 checks
bench, all 12 runs                  unchanged   PASS, 17 of 17 items, section_cycles 985,
                                                6.3 s of simulation
mutants                             unchanged   PASS, 29 of 30 over all modules, 17 of 20
                                                in control logic
==================================  ==========  ==========================================

With the unchanged RTL the rounds fell four in each class of Table 1. The
mutant failed the three rounds whose first arrival met an access phase at
offsets 100, 200 and 300 ns::

    case yuv_single_strip: offset 100 ns, first error at pclk edge 71624 in the access phase of a clearing write, last clear at edge 71624, IRQ_STATUS 0x6, ERROR_COUNT 1
    ERROR case yuv_single_strip: ERROR_COUNT reads 1 after header and decode errors from the access phase of a clearing write, expected 2
    errors crossing together: 4 met in an access phase, 4 before, 4 after, both in the cycle after 3
    BENCH FAIL registers,error_clear: 6 checks failed, first: case yuv_single_strip: ERROR_COUNT reads 1 after header and decode errors from the access phase of a clearing write, expected 2

At 0 ns the two errors arrived one cycle apart, and the mutant passed that
round. The ``registers,error_clear`` run grew from 1.2 s to 1.7 s.

4. Not checked
==============

The ports cannot show that both errors arrived in the access cycle, since
``IRQ_STATUS`` is read two cycles later. The bench fails if no first
arrival meets an access phase, or if no read after a clearing write shows
both errors arriving in one cycle, but a change that moved the two errors
more than a ``pclk`` period apart would leave the access-phase rounds
passing without the case that catches the mutant. Several decode errors
that cross in one transfer are counted only at the end of a case, because
the ports place no arrival after the first one. The mutant check ran on the
bench before its last comment edit. Gate simulation and coverage were not
run. The mutant check's four survivors are outside the register file
(``transform_level1.sv:813``, ``output_packer.sv:103``,
``band_decoder.sv:494``, ``sync_cell.sv:18`` in the ``clk_mem`` reset
crossing).
