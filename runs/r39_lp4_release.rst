Run 39: the release run of release 2.1
======================================

The release run of ``signoff/mre_lp4.toml`` ran at commit 9e25d83 on the layout of run 38,
26 minutes beside other jobs (``r39_lp4_release_report.txt``)::

    signoff run signoff/mre_lp4.toml --release

    PASS  goals        5 of 5 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS mre-lp4: 31 passed; not applicable: rebuilt, levels, faults

The report gives ``release: true`` and nothing under ``not_run``. Every figure lies within
the record's bounds of run 38 and equals its digits (power 40.502 mW, setup 1.300 ns, hold
0.025 ns, 182,941 frame cycles, cell area 1,079,887 um2). As in the release runs of 1.0 to
2.0, the kit's extra DRC rules were not run at this size; the whole sign-off of run 38 ran
them. The run overlapped for part of its time with the sign-off of release 1.0 in the clean
rebuild of run 41, which started sooner than planned because the first stages of that
rebuild finished quickly.

The release's files have these SHA-256 digests:

==========================  ================================================================
file                        SHA-256
==========================  ================================================================
``mre.gds``                 d457c873c72abe0e4e0d64b682b0a325273e7708de7a205b1396154c7d35a16a
``8_final.def``             b8e194a3e3f0ab11539d85fb05697c7cc733ff4b4efd3d89f5f43f46a36cfccd
``8_final.v``               8307e5e8d59f69fb24622af436aa4deee04232c8f87e07b4214124e98e9fbfb9
==========================  ================================================================

The GDS carries the time of its writing in its records, so a rebuilt GDS has another digest
while its content is the same; the DEF and the netlist repeat exactly.
