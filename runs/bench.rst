.. ===========================================================================
.. bench.rst: first testbench runs on the full RTL
.. ===========================================================================

==============================
Run record: first bench runs
==============================

The top-level testbench was run on the full RTL with
``signoff run signoff/emporia_wvd.toml --only design,bench``. Two faults came
out before every run passed.

End of stream
=============

In the smoke runs 11 of 16 cases hung on their last section. The front end
holds a word whose last bytes are 0x00 until it knows that no start-code
prefix begins there, and the generated streams ended in 0x00 stuffing, so the
last section never left the front end. The hardware cannot tell a stream's
end from a pause, so the rule went into the block specification (a stream
closes with a start code of another type) and every case now ends with the
sequence end code 0x000001B7 (commit ``16ac1b6``).

APB access after presetn
========================

``+test=reset_apb`` failed at commit ``a218430`` with the bench's own lines::

    write 0x00000009 to IRQ_ENABLE at 88657.7 ns, completed with PSLVERR 0
    IRQ_ENABLE reads 0x00000000, expected 0x00000009

A write in the first ``pclk`` cycle after ``presetn`` rose was answered while
the reset synchronizer still held the registers, so it was lost. The register
file now holds ``apb_pready`` low until its reset is released, so the access
waits two cycles and completes (commit ``14006ee``). The interface
specification states the wait states, and the bench checks them.

Results
=======

Table 1 gives the bench before and after the two fixes.

=====================  ===============  ===============================
figure                 first run        commit ``54df1fb``
=====================  ===============  ===============================
runs passing           10 of 11         12 of 12
``section_cycles``     985              985
simulated time         not recorded     9.7 s for all runs
line coverage          not run          98.52%
branch coverage        not run          98.45%
=====================  ===============  ===============================
