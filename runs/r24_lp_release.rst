Run 24: the release run of release 1.2
======================================

The release run of ``signoff/mre_lp.toml`` ran at commit 3b4b55f on the layout of runs 22
and 23, 8 threads, 13 minutes (``r24_lp_release_report.txt``)::

    signoff run signoff/mre_lp.toml --release -j 8 --out build/signoff_lp_release

    PASS  frozen       4 of 4 items passed, 257 s
    PASS  drc          3 of 3 items passed, 608 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mre-lp: 31 passed; not applicable: rebuilt, levels, faults

The report gives ``release: true`` and nothing under ``not_run``. Every figure lies within
the record's bounds of run 23 and equals its digits (power 40.391 mW, setup 1.211 ns, hold
0.065 ns, 291,699 frame cycles). As in the release runs of 1.0 and 1.1, the kit's extra DRC
rules were not run at this size; the whole sign-off of run 23 ran them. CI passed 18 of 18
steps at the same commit from a clean clone with an empty HOME, in 5 minutes 27 seconds.

The release's files have these SHA-256 digests:

==========================  ================================================================
file                        SHA-256
==========================  ================================================================
``mre.gds``                 456d851571b09f5a7ef61510598a47fd5caee3b1cfd6056a9031993dbfabd266
``8_final.def``             027c0c7c40d3df12eab46ffcf562253dfdc3da3de9efdf10a0fccf7eb33cc1da
``8_final.v``               7c747ec40ad43a416700aeb87f16d4471cc132ea878f9353884e81eb147fb3ba
==========================  ================================================================

The GDS carries the time of its writing in its records, so a rebuilt GDS has another digest
while its content is the same; the DEF and the netlist repeat exactly.
