Run 31: the release run of release 2.0
======================================

The release run of ``signoff/mre_l4.toml`` ran at commit 7ab53c0 on the layout of run 30,
8 threads, 19 minutes beside other jobs (``r31_l4_release_report.txt``)::

    signoff run signoff/mre_l4.toml --release -j 8 --out build/signoff_l4_release

    PASS  drc          3 of 3 items passed, 1044 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mre-l4: 31 passed; not applicable: rebuilt, levels, faults

The report gives ``release: true`` and nothing under ``not_run``. Every figure lies within
the record's bounds of run 30 and equals its digits (power 50.223 mW, setup 0.547 ns, hold
0.058 ns, 182,941 frame cycles, cell area 1,072,218 um2). As in the release runs of 1.0,
1.1 and 1.2, the kit's extra DRC rules were not run at this size; the whole sign-off of run
30 ran them.

The release's files have these SHA-256 digests:

==========================  ================================================================
file                        SHA-256
==========================  ================================================================
``mre.gds``                 900dc139bbbcf00a599a6db28e68b7348bebc98c2c2fe0390ef1b2733c10d7d0
``8_final.def``             098805d2b47f985469e77a9fa4fdb226f5953c99f7acdf0ecc8b3ed29fc71603
``8_final.v``               6645f07dccac56e14496a0a9ebefe61b6329916379f6090fd00da5770b357a54
==========================  ================================================================

The GDS carries the time of its writing in its records, so a rebuilt GDS has another digest
while its content is the same; the DEF and the netlist repeat exactly.
