Run 7: clean rebuild and whole sign-off
=======================================

Commit 19b0875 (the lock with the frozen outline as a goal) was built by ``make signoff``
with ``build/`` empty: the cell list, synthesis, every layout stage to GDS on 8 threads, the
project's own checks, then the whole sign-off. It took 34 minutes on 15 cores: about 2 for
synthesis and the layout, and 32 for sign-off, whose DRC ran for 32 minutes alongside the
other checks.

The run ended ``SIGNOFF PASS``, with the new outline goal passing. The verdict lines are in
``r07_signoff_report.txt``::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mre: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of sign-off equalled the one recorded from run 5 in ``runs/signoff.csv``, to
the last printed digit, so the flow repeats from the same inputs at a pinned thread count.

=================================  ================  ================
figure                             run 5 (recorded)  run 7
=================================  ================  ================
setup slack (all modes, corners)   0.951392 ns       0.951392 ns
hold slack (all modes, corners)    0.071857 ns       0.071857 ns
cell area                          977,920 um2       977,919.9 um2
die area (goal: 3,890,200 um2)     3,890,180 um2     3,890,178.8 um2
synthesized cells                  44,752            44,752
timed endpoints                    37,577            37,577
exceptions, excepted endpoints     14, 882           14, 882
wire length                        3.165 m           3.165 m
power (workload)                   44.40 mW          44.40 mW
frame cycles (goal: 327,777)       291,699           291,699
=================================  ================  ================

The project's own checks (``make signoff-own``) passed, 8 of 8: the feed points match the
final straps, no banned cell stands in any netlist of the flow, the hold buffers take 1.11%
of the standard-cell area (1,426 buffers), the utilization check passed, all eight chains
shift (8,254 of 8,254 flops), the four-state reset check passed on the RTL and the final
netlist, and the lane latency bench printed 7 cycles.

The hold buffer figure of 1.07% (1,372 buffers) in the records of runs 5 and 6 was the
count after the clock tree stage. Repair on the global routes adds 54 more, and the
project's own check, which reads the final database, counts 1,426 (1.11%) on that layout
as on this one.
