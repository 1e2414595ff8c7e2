.. ===========================================================================
.. crossings.rst: first structure and crossing checks
.. ===========================================================================

=====================================
Run record: structure and crossings
=====================================

``signoff run signoff/emporia_wvd.toml --only structure,crossings`` was run
on the clock-tree database (``-D database=.../cts_repair.odb``) before any
entry existed, to list what the checks find.

Findings
========

The structure check found 15 constant outputs and 20 unread inputs, all of
them bits that the format or the register map never uses: read-data bits 29
and 31, the upper four bits of each zero-extended sample, and APB write-data
bits and ``apb_pprot`` that no register reads. They are allowed in the
configuration with that reason.

The crossing search found 2,859 crossings with no entry. All but one group
fell under six schemes, now listed with their reasons: Gray pointers,
toggles and the ENABLE level through ``sync_cell``, the reset pins, released
resets reaching other domains through ``reset_crossing``, the static
configuration copy, FIFO words, and the event counts. The one real fault was
BUSY::

    scheme = "?"; from = ["core_enable_reg", "u_section_sequencer.pair_active_reg"];
    to = ["u_register_file.u_busy_sync.first_stage_reg"]

BUSY was an OR of two ``clk_core`` flops fed straight into the ``pclk``
synchronizer, which can glitch when one input rises as the other falls. The
section sequencer now drives BUSY from a flop (commit ``cbca221``), and the
bench still passes all twelve runs with ``section_cycles`` = 985.

Results
=======

Table 1 gives the checks on the same database before and after the entries.

================  ==================  ==================================
check             before              after
================  ==================  ==================================
structure         4 of 6 items        7 of 7 items
crossings         2,859 unlisted      2 unlisted (the BUSY OR, fixed
                                      in the RTL but not yet in this
                                      database)
================  ==================  ==================================

The crossing check on a database rebuilt from commit ``cbca221`` has not
been run.
