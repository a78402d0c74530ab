Run 6: whole sign-off, passed
=============================

The layout of run 5 (same netlist, same database and GDS) was signed off again with the
configuration of commit cab40d2, which lists the unused inputs and the functional-mode
crossing to ``scan_out``. Every check passed, and the figures lie within 2% of
``runs/signoff.csv``. The report's verdict lines are in ``r06_signoff_report.txt``::

    PASS  drc          3 of 3 items passed, 1427 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mre: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks (``make signoff-own``) passed on the same layout: the feed points
match the final straps, no banned cell stands in any netlist of the flow, the hold buffer
share is 1.07%, every scan chain shifts 0011 and a random tail, no control output is
unknown after the minimum-length resets, and the lane latency is 7 cycles.

Not judged here: the inside of the kit's macros (black boxes to DRC and LVS), the decks'
density rules, glitch power, and 89 compare points of the triangulation multiplier, which
rest on 20,000 random cycles instead of a proof.
