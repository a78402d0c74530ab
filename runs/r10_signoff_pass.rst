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

The ten worst hold paths (``make hold-paths``, from sign-off's reports with the router's
listing for the paths that sign-off does not print) are all macro inputs driven straight
from their wrapper registers, the same in both modes:

======  ================================================  ==========  ==========  ============
corner  endpoints                                         slack (ns)  skew (ns)   hold buffers
======  ================================================  ==========  ==========  ============
fast    point list ``A_DIN`` and ``A_ADDR`` (9), group    0.056 to    -0.20 to    0 to 4
        table ``A_DIN[53]`` (1)                           0.076       -0.23
slow    point list ``A_DIN`` and ``A_ADDR`` (10)          0.196 to    -0.52 to    0 to 4
                                                          0.259       -0.56
======  ================================================  ==========  ==========  ============

The skew is the macro's early clock (its lead over the registers) seen from the launching
register. No path between the two clock trees in shift mode and no ordinary register path
is among them. The hold margin of 0.1 ns in repair leaves 56 ps at sign-off, against 72 ps
in run 7, where the macros led the registers by 0.05 ns more at the fast corner and the
worst path was ``scan_in[7]`` into a scan input. The margin holds, with less to spare.

``make route-density`` counts the share of each layer's tracks in use in 20 um tiles of
the final DEF (``r10_route_density.png``). The densest tiles lie at the northwest corner of
the velocity table (0.40 of all tracks, Metal3 0.63, Metal5 0.53) and along the bank
column's east edge on Metal4 (0.63 to 0.65). In the channels between the banks Metal3
carries 0.23 (channel A) and 0.17 (channel B) of its tracks on average, and TopMetal1 0.25
over banks 2 and 1 and the gap between them. The west strip's Metal2 peaks at 0.52. No
tile is full. The flow's global route ended without overflow; its congestion report lists
63 gcells over the derated capacity, all with x from 1,600 um to the east edge and y from
300 to 560 um, around the velocity table and the marker output pins.

Sign-off does not look inside the kit's macros (black
boxes to DRC and LVS) and does not check the decks' density rules.
