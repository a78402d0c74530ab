Run 12: clean rebuild on a new machine, the kit's deck on the final GDS, hand-off
=================================================================================

The machine was replaced after run 11, and its cache folder came back empty. With
``build/`` linked to a new empty folder, ``make signoff`` at commit 8958cb6 rebuilt the cell
list, synthesis and every layout stage on 8 threads, ran the project's own checks and the
whole sign-off, in 26 minutes on 15 cores. Since run 10 (commit c774e43) the commits changed
only documents, run records, the hand-off read-back and the layout checks beyond sign-off,
none of which feeds a stage of the layout. The run ended ``SIGNOFF PASS`` with the outline
goal passing (``r12_signoff_report.txt``)::

    PASS  drc          3 of 3 items passed, 1444 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mre: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure recorded in ``runs/signoff.csv`` came out equal to its recorded digits, and so
did every figure of the run 10 record's table, so the flow repeats from committed files on
another machine at the pinned thread count. The slacks below are given to the digits of
sign-off's report file (``report.json`` in its output folder).

=================================  ====================================
figure                             runs 10 and 12
=================================  ====================================
setup slack (all modes, corners)   1.036264 ns (functional, slow)
hold slack (all modes, corners)    0.055972 ns (functional, fast)
outline (goal: 3,890,200 um2)      2415.84 x 1610.28 um, 3,890,179 um2
frame cycles (goal: 327,777)       291,699
cell area                          980,727 um2
cells (sign-off's count)           44,759 (42,444 logic cells in synthesis)
timed endpoints                    37,573
exceptions, excepted endpoints     17, 865
wire length                        3.153 m
static IR drop                     0.050% VDD, 0.047% VSS
coverage                           99.8% lines, 98.9% branches
mutants                            30 of 30, 20 of 20 of control
rtl check                          91 of 27,396 compare points on random cycles
power (workload, typical)          44.70 mW
clock skew, at port registers      0.20 ns, 0.10 ns
DRC, LVS, antenna, routing         no marker
=================================  ====================================

The project's own checks passed, 8 of 8 (``make signoff-own``), with the figures of run 10:
hold buffers 1.63% of the standard-cell area (2,111 of 54,892 cells), utilization 57.94%
outside the keep-out, all 8,254 flops on the eight chains and shifting, the four-state reset
check on the RTL and the final netlist, and 7 cycles in the lane latency bench.

``make hold-paths`` on this layout listed the ten worst hold paths of run 10 again, all SRAM
inputs of the point list and group table, with the same slack (0.056 to 0.076 ns at the fast
corner, 0.196 to 0.259 ns at the slow one) and the same macro lead (0.20 to 0.23 ns fast).

The layout picture of the README (``r12_final.png``) was drawn from this run's final DEF by
the flow's picture script (``flow/picture.tcl``) with ``PICTURE_RESOLUTION=3``.

The kit's deck at the macro edges
---------------------------------

Sign-off takes the kit's SRAMs as black boxes, so the metal of one macro against another's,
which broke the kit's Metal2 spacing and well width rules in run 4, is outside it. The
kit's own DRC deck (39 parts, density included, the extra rules included) ran on the final
merged GDS of this run (``make kit-drc``), cut to 8 windows that reach 20 um beyond each of
the 9 macros (33.6% of the layout), in 45 minutes on 6 threads. The summary sorts each
marker by where it lies:

===============================  =======  ====================================================
place                            markers  rules
===============================  =======  ====================================================
macro to macro edge              0
macro to logic edge              0
over a macro                     0
inside a macro                   4,612    4,608 ``metal1_pin_Offgrid``, 4 ``M2.c1``
area (density) rules             129      fill and density rules; the GDS has no fill
within 3 um of a window's cut    5,942    shapes cut open by the window (``NW.e``,
                                          ``pSD.c1``, ``M4.c`` and others)
===============================  =======  ====================================================

The markers inside a macro are the macros' own: the same markers appear when the deck runs
on each macro's GDS alone, except ``M2.c1`` in the row decoder of the two-port macro, which
the deck marks once that macro stands both upright and mirrored, with no shape of the
block near it. The 3 um band along each cut is left out of the windowed run, so the deck ran
once more on the whole merged GDS, with no cut (``make kit-drc-whole``, 77 minutes on 6
threads). It found 4,720 markers: the same 4,612 inside the macros, and 108 of density and
fill rules. No marker lies at a macro edge, over a macro, inside a standard cell or anywhere
else in the block's logic.

``make layout-checks-bad-input`` on this layout showed the check failing on bad inputs: with
bank 1 moved 3.78 um onto bank 2, so that the two abut as in run 4, the deck found 15
markers at their edge (11 ``M2.b``, 4 ``NW.b``) and the check failed; on a GDS cut short,
the deck's parts did not finish and the check failed.

Hand-off
--------

``make handoff`` then built and read back every view from this layout, and each read-back
passed; the pin and arc tables it writes equalled those in the integration notes byte for
byte. The final netlist read 0.899 ns of setup and 0.228 ns of hold at the slow corner and
0.072 ns of hold at the fast corner with the hand-off files, as in run 10. The cell report
counts 54,901 instances of 49 cell types (9 of them macros), 2,111 hold buffers and no
banned instance. ``make handoff-bad-input-check`` showed each hand-off check failing on its
bad input.

What this run did not check
---------------------------

The clock insertion table (``make clock-insertion``), the IR drop of the four other chip
grids and the ten worst hold paths were taken again on this layout after the run, and
equalled run 10's. The route density picture was not drawn again. Sign-off's own notes
(``r12_signoff_report.txt``) list what its checks leave out, among them density (the block
has no fill), the shift mode in the crossing check, and the inside of the kit's macros.
