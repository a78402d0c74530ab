Run 42: make signoff from an empty build folder, all five releases
==================================================================

A clean worktree of commit 70840d6, with ``build`` a link to an empty folder, ran ``make
signoff`` from 23:46 to 03:21 UTC (3 hours 35 minutes, 459% CPU on average, 7.8 GB at
most), with no other run beside it. It exited 0. It built release 1.0 to GDS and ran its own
checks (8 of 8) and its whole sign-off, built the ECO of release 1.1 on that database (10 of
10), built release 1.2 (9 of 9), then release 2.0 (12 of 12), checked the DEFs of 1.0 to 2.0
against runs 13, 18, 24 and 31, and built release 2.1 (15 of 15), each with its whole
sign-off (excerpt of the log in ``r42_clean_signoff_report.txt``)::

    SIGNOFF PASS mre: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS mre-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS mre-lp: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS mre-l4: 30 passed; not applicable: lock, rebuilt, levels, faults
    build/flow/8_final.def: OK
    build/eco/flow/8_final.def: OK
    build/lp/flow/8_final.def: OK
    build/l4/flow/8_final.def: OK
    SIGNOFF PASS mre-lp4: 30 passed; not applicable: lock, rebuilt, levels, faults

Times read from the files' dates in the build folder (each release's sign-off is the larger
share, its DRC about 28 minutes):

=======  =================  ================  ========================
release  final DEF written  sign-off ended    figures repeated from
=======  =================  ================  ========================
1.0      23:47              00:16             run 12
1.1      00:19              00:54             run 17
1.2      01:01              01:34             run 23
2.0      01:37              02:13             run 30
2.1      02:35              03:16             run 38
=======  =================  ================  ========================

The record check of each configuration passed, so every recorded figure repeated within its
bounds: 44.695, 45.037, 40.391, 50.223 and 40.502 mW on sign-off's count; setup 1.036,
0.613, 1.211, 0.547 and 1.300 ns; hold 0.056, 0.101, 0.065, 0.058 and 0.025 ns. The own
macro count after each sign-off gave the figures of runs 35 and 38 (50.402, 50.743, 46.098,
56.613 and 40.502 mW), and 2.1's macro correction file matched the workload's count.

Digests of the final layouts in this folder:

==============================  ================================================================
file                            SHA-256
==============================  ================================================================
1.0 ``flow/8_final.def``        7f1477ebdff942730ae9abb72a6b0c6dda804e20f340cee1a877aa7598793dd9
1.1 ``eco/flow/8_final.def``    7a7b4d2b1c8ac6bb4b423d5b94f3bf01856e4b96cbf04f6867a1cc1cd303c641
1.2 ``lp/flow/8_final.def``     027c0c7c40d3df12eab46ffcf562253dfdc3da3de9efdf10a0fccf7eb33cc1da
2.0 ``l4/flow/8_final.def``     098805d2b47f985469e77a9fa4fdb226f5953c99f7acdf0ecc8b3ed29fc71603
2.0 ``l4/flow/8_final.v``       6645f07dccac56e14496a0a9ebefe61b6329916379f6090fd00da5770b357a54
2.1 ``lp4/flow/8_final.def``    b8e194a3e3f0ab11539d85fb05697c7cc733ff4b4efd3d89f5f43f46a36cfccd
2.1 ``lp4/flow/8_final.v``      8307e5e8d59f69fb24622af436aa4deee04232c8f87e07b4214124e98e9fbfb9
==============================  ================================================================

The first four are those of runs 13, 18, 24 and 31 (checked by ``make release-defs``); 2.1's
DEF and netlist equal those of the release run 39, compared by hand against its record.

The commits between release 2.1 (9e25d83) and 70840d6 change documents, run records, the
floorplan check's target for 2.1 and the order of the release DEF check in ``make signoff``;
none of them changes an input of a layout stage, which the equal digests confirm.

The lock check is not applicable in a worktree that lies outside the project's own folder,
where the specification's copy is not beside it; it passed in the project's checkout in runs
38 and 39. This run took the place of run 41, which stopped after 1.2.
