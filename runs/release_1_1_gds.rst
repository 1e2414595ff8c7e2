.. ===========================================================================
.. release_1_1_gds.rst: GDS bytes of two streams of one DEF
.. ===========================================================================

====================================
Run record: GDS dates of release 1.1
====================================

The GDS stage streams ``final.def`` to ``final.gds`` with KLayout 0.30.8
and ``flow/stream_gds.py``. Runs ``deciding_13`` (``dbd205e``) and
``deciding_14`` (``5f08d84``, release 1.1) gave final databases and DEFs
that are equal by MD5, yet their GDS files, both 118,612,950 bytes long,
differed in 2,070 bytes. This record finds those bytes, removes their cause
from the stage and streams one DEF twice to show that the output now
depends on the DEF alone.

1. Comparison
=============

Both files were read record by record with a short Python reader. They hold
the same 11,621,594 records, with the same lengths and types in the same
order. Only the library header (BGNLIB) and the 344 cell headers (BGNSTR)
differ, and every differing byte lies in their twelve date words, which give
the time of modification and of last access. ``deciding_13`` wrote
2026-12-22 15:38:25 into each of them and ``deciding_14`` 17:39:35, the
times at which each run streamed its file. The reader reported::

    sizes 118612950 118612950
    records 11621594 end at 118612950 of 118612950 tail equal True
    differing records by type {'BGNLIB': 1, 'BGNSTR': 344}
    differing bytes by type {'BGNLIB': 6, 'BGNSTR': 2064} total 2070
    differing bytes inside date fields 2070
    differences outside date fields 0 []

The shapes, cell names, layers, text and references of the two files are
therefore equal, and only the dates tell them apart.

2. Cause and fix
================

KLayout's GDS2 writer stamps the library and every cell with the current
time unless ``SaveLayoutOptions.gds2_write_timestamps`` is false, and the
stage wrote with the default options. ``flow/stream_gds.py`` now writes
with that option false, and KLayout then puts zero into all twelve date
words of every header. Nothing else in the script changed, so no database,
DEF or netlist changes. The stage key holds the script's hash, so the next
``make gds`` in a build folder streams ``final.gds`` again and reruns no
other stage.

3. Check
========

Run ``stream_14`` streamed ``deciding_14``'s ``final.def`` with the
command line of the GDS stage in ``flow/backend.mk``, run from the
project's root::

    klayout -zz -r flow/stream_gds.py -rd def_file=.../final.def \
        -rd gds_file=.../first.gds

The script of ``b3e9557`` streamed it at 22:26:36 and 22:28:02 UTC, and the
a copy of it that differs only in a comment at 23:51:17 and 23:52:37 UTC, in 9 s
each time. Table 1 compares the files.

Table 1. GDS files of one DEF

=======================  =======================  ===========  ==================
first file               second file              bytes apart  outside date words
=======================  =======================  ===========  ==================
``deciding_13``          ``deciding_14``          2,070        0
``stream_14``, first     ``stream_14``, second    0            0
``deciding_14``          ``stream_14``, first     4,830        0
=======================  =======================  ===========  ==================

``cmp`` found no difference between the two streams of each pair, and all
four files have the MD5 ``3cff9cd42164720d87b3b9cd86652f72``. Against
``deciding_14``'s GDS the reader gave::

    differing records by type {'BGNLIB': 1, 'BGNSTR': 344}
    differing bytes by type {'BGNLIB': 14, 'BGNSTR': 4816} total 4830
    differing bytes inside date fields 4830
    differences outside date fields 0 []

More bytes differ here than between the two runs because every date word
goes to zero, high bytes included. Magic 8.3, which sign-off's LVS uses to
read the GDS, read the new file in 48 s and found the top cell
``emporia_wvd``. KLayout read it with the same 344 cells and the same
3,243 by 2,317.44 um box as ``deciding_14``'s file.

4. Not checked
==============

``make gds`` was not run in a build folder, and sign-off's ``drc`` and
``lvs`` checks were not run on the new file. No reader other than KLayout
and Magic was tried on the zero dates. Release 1.1 keeps the GDS of
``deciding_14``, with its dates, since its stage ran on ``5f08d84``.
