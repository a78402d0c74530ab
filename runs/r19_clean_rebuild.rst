Run 19: both releases rebuilt and signed off from an empty build folder
=======================================================================

A clean clone of commit aacae1a, with ``build/`` linked to a new empty folder, ran
``make gds`` and ``make eco-gds`` (161 s on 8 threads) and then ``make signoff``, which ran
the release's own checks, the whole sign-off of release 1.0, the ECO's own checks and the
whole sign-off of release 1.1, in 65 minutes (``r19_clean_signoff_report.txt``, notes left
out)::

    8 passed, 0 failed
    SIGNOFF PASS mre: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    10 passed, 0 failed
    SIGNOFF PASS mre-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Both record checks passed against ``runs/signoff.csv`` (16 of 16 items each), and every
figure came out as in runs 12 and 17: setup 1.036 ns and hold 0.056 ns for 1.0, setup
0.613 ns and hold 0.101 ns for 1.1, 291,699 frame cycles for both. The final DEFs of both
releases and the ECO's final netlist have the digests of runs 13 and 18. The GDS files
differ from those runs only in the time stamps that the stream-out writes into their
records (3,126 bytes, the same file size). The ECO's own checks included the 2^24-cycle
saturation run this time.

The lock check reads the specification's copy of the locked files beside the checkout, which the clean clone in another
folder did not have, so it reported not applicable here. It passed in runs 17 and 18 in the
project's own checkout.
