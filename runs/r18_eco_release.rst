Run 18: the release run of release 1.1
======================================

The release run of the ECO's configuration ran at commit aacae1a on the layout of runs 16
and 17, 8 threads, 14 minutes (``r18_eco_release_report.txt``)::

    signoff run signoff/mre_eco.toml --release -j 8 --out build/signoff_eco_release

    PASS  frozen       7 of 7 items passed, 238 s
    PASS  drc          3 of 3 items passed, 687 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mre-eco: 31 passed; not applicable: rebuilt, levels, faults

The report gives ``release: true`` and nothing under ``not_run``. Every figure lies within
the record's bounds of run 17 and equals its digits (setup 0.613 ns, hold 0.101 ns, 291,699
frame cycles, 45.04 mW). As in the release run of 1.0, the kit's extra DRC rules were not
run at this size; the whole sign-off of run 17 ran them.

The release's files have these SHA-256 digests:

==========================  ================================================================
file                        SHA-256
==========================  ================================================================
``mre.gds``                 102bacb4866d427534784a6b6ee0646c0388364dd5825d4c7154abec22269050
``8_final.def``             7a7b4d2b1c8ac6bb4b423d5b94f3bf01856e4b96cbf04f6867a1cc1cd303c641
``8_final.v``               0b837e60ab5411afc35ad09c9a5a10540113016a45978ffbba6ceb9702a6bf25
==========================  ================================================================

The GDS carries the time of its writing in its records, so a rebuilt GDS has another digest
while its content is the same; the DEF and the netlist repeat exactly.
