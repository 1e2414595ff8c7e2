.. ===========================================================================
.. num_decoders.rst: first synthesis count and the decoder count
.. ===========================================================================

===================================
Run record: number of band decoders
===================================

The first synthesis of the full RTL was run with the flow's own Yosys script
(``flow/synth.tcl``, sky130_fd_sc_hd at ss_100C_1v60, delay-oriented ABC with
buffering) at ``NUM_DECODERS`` = 4 and 5, on the RTL of commit ``2bd3ce6``.
The script was run from a scratch copy that added ``-G NUM_DECODERS=N`` and
``-Wno-undefined-param-override`` to ``read_slang``.

Table 1 gives the counts from the ``stat`` report of each run.

Table 1. First synthesis

================  =========  ==============  ======================  =====
``NUM_DECODERS``  cells      flops           standard-cell area      rate
================  =========  ==============  ======================  =====
4                 51,291     9,452           466,990 um2             full
5                 54,165     10,298          502,517 um2             full
================  =========  ==============  ======================  =====

Cells include the eight macros and the buffers that ABC inserts; area is the
report's chip area less 8 x 284,538 um2 of macros. The generic count before
mapping was 37,635 cells at four decoders. Six decoders were not synthesized,
since each decoder adds about 2,900 cells and six would lie further from
35,000 than four or five.

"Full rate" rests on the dispatch model (block specification, Table 10):
every count from four up fills a side within 547 cycles at 5:1, so all keep
full rate, and three decoders are excluded by the requirement of at least
four. The value nearest 35,000 cells among those that keep full rate is
therefore four, and ``NUM_DECODERS`` stays at 4. The testbench's workload run
at four decoders gives ``section_cycles`` = 985 against the limit of 1,018.

The count is well above the plan's estimate of 35,500 cells because the
level-1 pass and the prepass came to 12,800 and 7,500 mapped cells against
4,500 and 3,000, mostly in operand registers, read-return queues and
pipeline registers that hold them at two samples per cycle through output
stalls. The locked planned size (``cells`` = 70,000) allows 105,000.
