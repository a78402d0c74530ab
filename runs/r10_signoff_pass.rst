Run 10: clean rebuild with the narrowed exceptions, signed off
==============================================================

Commit c774e43 records the figures of the run 9 layout. ``make signoff`` with ``build/``
empty rebuilt the cell list, synthesis and every layout stage, ran the project's own checks
and the whole sign-off, in 29 minutes on 15 cores. The layout came out as in run 9, with
every figure equal. The run ended ``SIGNOFF PASS`` with the outline goal passing
(``r10_signoff_report.txt``)::

    PASS  drc          3 of 3 items passed, 1629 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mre: 30 passed; not applicable: frozen, rebuilt, levels, faults

=================================  ====================================
figure                             run 10
=================================  ====================================
setup slack (all modes, corners)   1.036 ns (functional, slow)
hold slack (all modes, corners)    0.056 ns (both modes, fast)
outline (goal: 3,890,200 um2)      2415.84 x 1610.28 um, 3,890,179 um2
frame cycles (goal: 327,777)       291,699
cell area                          980,727 um2
logic cells (synthesis)            42,444 (44,759 in sign-off's count of all cells)
static IR drop                     0.050% VDD, 0.047% VSS
power (workload, typical)          44.70 mW
coverage                           99.8% lines, 98.9% branches
mutants                            30 of 30, 20 of 20 of control
exceptions, excepted endpoints     17, 865
clock skew, port skew              0.20 ns, 0.10 ns
DRC, LVS, antenna, routing         no marker
=================================  ====================================

The project's own checks passed, 8 of 8 (``make signoff-own``): feed points equal to the
final straps on all five chip grids, no banned cell in any netlist of the flow, hold buffers
1.63% of the standard-cell area (2,111), utilization 57.94% outside the keep-out, all 8,254
flops on the eight chains and shifting, the four-state reset check on the RTL and the final
netlist, and 7 cycles in the lane latency bench.

The worst hold paths at the fast corner end on the data and address inputs of the point
list's SRAM: sign-off's report lists five of them, from 56 to 70 ps, the same in both modes,
and then the APB inputs from their ports at 138 ps and more. The shift mode's trees do not
set the worst hold. The hold margin of 0.1 ns in repair leaves 56 ps at sign-off, against
72 ps in run 7, where the macros led the registers by 0.05 ns more at the fast corner.
Sign-off does not look inside the kit's macros (black
boxes to DRC and LVS) and does not check the decks' density rules.
