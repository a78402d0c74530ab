Run 25: make signoff from an empty build folder, releases 1.0, 1.1 and 1.2
==========================================================================

A clean clone of commit 3b4b55f, with ``build`` a link to an empty folder, ran
``make signoff`` on 8 threads in 91 minutes (excerpt of the log in
``r25_clean_signoff_report.txt``). It built release 1.0 to GDS and ran its own checks
(8 of 8) and its whole sign-off, built the ECO of release 1.1 on that database and ran its
own checks (10 of 10) and its whole sign-off, checked the DEFs of both against runs 13 and
18, then built release 1.2 and ran its own checks (9 of 9) and its whole sign-off::

    SIGNOFF PASS mre: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS mre-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    build/flow/8_final.def: OK
    build/eco/flow/8_final.def: OK
    SIGNOFF PASS mre-lp: 30 passed; not applicable: lock, rebuilt, levels, faults

The record check of each configuration passed (16 of 16 items each), so every recorded
figure repeated within its bounds. The DEFs of 1.0, 1.1 and 1.2 and the final netlist of
1.2 have the digests of runs 13, 18 and 24:

==============================  ================================================================
file                            SHA-256
==============================  ================================================================
1.0 ``build/flow/8_final.def``  7f1477ebdff942730ae9abb72a6b0c6dda804e20f340cee1a877aa7598793dd9
1.1 ``eco/flow/8_final.def``    7a7b4d2b1c8ac6bb4b423d5b94f3bf01856e4b96cbf04f6867a1cc1cd303c641
1.2 ``lp/flow/8_final.def``     027c0c7c40d3df12eab46ffcf562253dfdc3da3de9efdf10a0fccf7eb33cc1da
1.2 ``lp/flow/8_final.v``       7c747ec40ad43a416700aeb87f16d4471cc132ea878f9353884e81eb147fb3ba
==============================  ================================================================

The lock check is not applicable in a clone that lies outside the project's own folder, where
the specification's copy is not beside it; it passed in runs 23 and 24 in the project's
checkout.
