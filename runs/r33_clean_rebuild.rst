Run 33: make signoff from an empty build folder, releases 1.0, 1.1, 1.2 and 2.0
===============================================================================

A clean clone of commit 7ab53c0, with ``build`` a link to an empty folder and an empty
``HOME``, ran ``make signoff`` on 8 threads in 140 minutes, beside the kit's deck of run 32
(excerpt of the log in ``r33_clean_signoff_report.txt``). It built release 1.0 to GDS and
ran its own checks (8 of 8) and its whole sign-off, built the ECO of release 1.1 on that
database and ran its own checks (10 of 10) and its whole sign-off, built release 1.2 and
ran its own checks (9 of 9) and its whole sign-off, checked the DEFs of 1.0, 1.1 and 1.2
against runs 13, 18 and 24, then built release 2.0 and ran its own checks (12 of 12) and its
whole sign-off::

    SIGNOFF PASS mre: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS mre-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS mre-lp: 30 passed; not applicable: lock, rebuilt, levels, faults
    build/flow/8_final.def: OK
    build/eco/flow/8_final.def: OK
    build/lp/flow/8_final.def: OK
    SIGNOFF PASS mre-l4: 30 passed; not applicable: lock, rebuilt, levels, faults

The record check of each configuration passed, so every recorded figure repeated within
its bounds. The DEFs of all four releases and the final netlist of 2.0 have the digests of
runs 13, 18, 24 and 31:

==============================  ================================================================
file                            SHA-256
==============================  ================================================================
1.0 ``build/flow/8_final.def``  7f1477ebdff942730ae9abb72a6b0c6dda804e20f340cee1a877aa7598793dd9
1.1 ``eco/flow/8_final.def``    7a7b4d2b1c8ac6bb4b423d5b94f3bf01856e4b96cbf04f6867a1cc1cd303c641
1.2 ``lp/flow/8_final.def``     027c0c7c40d3df12eab46ffcf562253dfdc3da3de9efdf10a0fccf7eb33cc1da
2.0 ``l4/flow/8_final.def``     098805d2b47f985469e77a9fa4fdb226f5953c99f7acdf0ecc8b3ed29fc71603
2.0 ``l4/flow/8_final.v``       6645f07dccac56e14496a0a9ebefe61b6329916379f6090fd00da5770b357a54
==============================  ================================================================

The lock check is not applicable in a clone that lies outside the project's own folder, where
the specification's copy is not beside it; it passed in runs 30 and 31 in the project's
checkout. The commits after 7ab53c0 change documents, run records and the floorplan check's
target for 2.0 (``scripts/check_floorplan.tcl``), which no stage of the layout reads; CI
passed 27 of 27 steps at commit 37c9441 from a clean clone with an empty ``HOME``, in 10
minutes 23 seconds.
