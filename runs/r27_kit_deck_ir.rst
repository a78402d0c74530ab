Run 27: the kit's deck at the macro edges and IR drop on five chip grids, releases 1.1 and 1.2
================================================================================================

The checks that run 12 made beyond sign-off on release 1.0 were made again on the layouts of
release 1.1 (``build/eco/flow``) and release 1.2 (``build/lp/flow``), as they stand. Neither
layout was built again. Their DEFs had the digests of runs 18 and 24 before and after every
check:

=======  ================================================================
release  SHA-256 of ``8_final.def``
=======  ================================================================
1.1      7a7b4d2b1c8ac6bb4b423d5b94f3bf01856e4b96cbf04f6867a1cc1cd303c641
1.2      027c0c7c40d3df12eab46ffcf562253dfdc3da3de9efdf10a0fccf7eb33cc1da
=======  ================================================================

The kit's deck at the macro edges
---------------------------------

Both releases keep the macro placement of release 1.0, so ``make kit-drc`` cut each merged
GDS to the same 8 windows 20 um around the 9 macros (33.6% of the layout). The deck (39
parts, density and the extra rules included) ran on each release's windows and on each
macro alone, on 4 threads per release, the two releases side by side. Both summaries end
with a pass::

    make kit-drc FLOW_BUILD=build/eco/flow LAYOUT_CHECK_THREADS=4
    kit drc: 39 parts of the deck finished on the layout and on 3 macros alone, 11004 markers in build/eco/flow/kit_drc/mre_windows_mre_full.lyrdb
    kit drc: passed, no marker at a macro edge outside the macros' own content

    make kit-drc FLOW_BUILD=build/lp/flow LAYOUT_CHECK_THREADS=4
    kit drc: 39 parts of the deck finished on the layout and on 3 macros alone, 10301 markers in build/lp/flow/kit_drc/mre_windows_mre_full.lyrdb
    kit drc: passed, no marker at a macro edge outside the macros' own content

Markers by place in the windowed run, with release 1.0 from run 12:

===============================  ==========  ==========  ==========
place                            1.0 (r12)   1.1         1.2
===============================  ==========  ==========  ==========
macro to macro edge              0           0           0
macro to logic edge              0           0           0
over a macro                     0           0           0
inside a standard cell           0           0           0
elsewhere in the logic           0           0           0
inside a macro                   4,612       4,612       4,612
area (density) rules             129         129         129
within 3 um of a window's cut    5,942       6,263       5,560
total                            10,683      11,004      10,301
===============================  ==========  ==========  ==========

The markers inside the macros are those of run 12 in both releases, 4,608
``metal1_pin_Offgrid`` and 4 ``M2.c1``, all of which the deck also finds on the macros
alone or, for ``M2.c1``, in the row decoder of the two-port macro placed both upright and
mirrored. The 129 area markers are the fill and density rules (20 each of ``AFil.g2`` and
``M1Fil.h`` to ``M5Fil.h``, one each of ``AFil.g``, ``GFil.g``, ``M1.j`` to ``M5.j``,
``TM1.c`` and ``TM2.c``), since the GDS has no fill. The markers along the cuts are shapes
that the window cut open, led by ``NW.e`` (1,237 and 1,235), ``Cnt.c``, ``pSD.c1``,
``NW.c`` and ``CntB.h1``. Their count follows the cells that the cut crosses, which differ
between the releases.

The 3 um band along each cut is left out of the windowed run, so the deck ran on each whole
merged GDS as well, with no cut, once both windowed runs had ended (``make kit-drc-whole``,
4 threads per release, side by side)::

    make kit-drc-whole FLOW_BUILD=build/eco/flow LAYOUT_CHECK_THREADS=4
    kit drc: 39 parts of the deck finished on the layout and on 3 macros alone, 4720 markers in build/eco/flow/kit_drc_whole/mre_mre_full.lyrdb
    kit drc: passed, no marker at a macro edge outside the macros' own content

    make kit-drc-whole FLOW_BUILD=build/lp/flow LAYOUT_CHECK_THREADS=4
    kit drc: 39 parts of the deck finished on the layout and on 3 macros alone, 4720 markers in build/lp/flow/kit_drc_whole/mre_mre_full.lyrdb
    kit drc: passed, no marker at a macro edge outside the macros' own content

===============================  ==========  ==========  ==========
place                            1.0 (r12)   1.1         1.2
===============================  ==========  ==========  ==========
macro to macro edge              0           0           0
macro to logic edge              0           0           0
over a macro                     0           0           0
inside a standard cell           0           0           0
elsewhere in the logic           0           0           0
inside a macro                   4,612       4,612       4,612
area (density) rules             108         108         108
total                            4,720       4,720       4,720
===============================  ==========  ==========  ==========

The whole runs of both releases give the counts of release 1.0, 4,612 markers of the
macros' own content and 108 of the fill and density rules (24 each of ``M2Fil.h`` and
``M5Fil.h``, 20 each of ``M3Fil.h`` and ``M4Fil.h``, 8 of ``M1Fil.h``, 4 of ``AFil.g2``,
one each of ``AFil.g``, ``M1.j`` to ``M5.j``, ``TM1.c`` and ``TM2.c``). No marker lies at a
macro edge, over a macro, inside a standard cell or anywhere else in the block's logic, so
neither release has a defect that the kit's deck finds.

IR drop on the five chip grids
------------------------------

The feed points were checked first. ``scripts/power_sources.py`` wrote the feed points of
each grid from each release's final DEF, and all ten files equal the committed
``signoff/mre_power_GRID.toml``. For 1.2 this is ``make lp-power-sources``, which passed.
``make eco-power-sources`` was not run, because its dry run lists the ECO's sources,
synthesis and layout stages ahead of the check, so the target's own two commands were run
on the ECO DEF with their output in ``build/ir/power_sources``.

Each grid was then analysed for each release, the two releases side by side, while the
windowed decks ran::

    signoff run signoff/mre_eco.toml --only power,ir -D grid=GRID --out build/ir/1_1_GRID
    signoff run signoff/mre_lp.toml --only power,ir -D grid=GRID --out build/ir/1_2_GRID

All ten runs passed both checks (``SIGNOFF PARTIAL``, as the other checks were not run),
at 45.037 mW for 1.1 and 40.391 mW for 1.2, the power of runs 17 and 23. The runs on
``south``::

    signoff 1.6d: mre-eco (block, ihp-sg13g2); logs in /var/cache/mre-build20/ir/1_1_south
    PASS  power        5 of 5 items passed, 250 s
    PASS  ir           2 of 2 items passed, 359 s
            note: static, with ideal supplies: VDD at the 33 points of power.sources; VSS at the 32 points of power.sources

    signoff 1.6d: mre-lp (block, ihp-sg13g2); logs in /var/cache/mre-build20/ir/1_2_south
    PASS  power        5 of 5 items passed, 249 s
    PASS  ir           2 of 2 items passed, 355 s

Drop of ``VDD`` and ``VSS`` as a share of 1.2 V, with release 1.0 from runs 10 and 12:

=======  ==================  ==================  ==================  ==================  ==================  ==================
grid     ``VDD`` 1.0         ``VDD`` 1.1         ``VDD`` 1.2         ``VSS`` 1.0         ``VSS`` 1.1         ``VSS`` 1.2
=======  ==================  ==================  ==================  ==================  ==================  ==================
200      0.050% (0.61 mV)    0.050% (0.61 mV)    0.042% (0.50 mV)    0.047% (0.56 mV)    0.047% (0.56 mV)    0.040% (0.48 mV)
400      0.059% (0.71 mV)    0.059% (0.71 mV)    0.048% (0.58 mV)    0.063% (0.76 mV)    0.063% (0.76 mV)    0.057% (0.68 mV)
800      0.102% (1.22 mV)    0.102% (1.22 mV)    0.095% (1.14 mV)    0.081% (0.98 mV)    0.084% (1.01 mV)    0.071% (0.86 mV)
edges    0.208% (2.50 mV)    0.211% (2.53 mV)    0.189% (2.27 mV)    0.200% (2.40 mV)    0.205% (2.46 mV)    0.173% (2.07 mV)
south    0.442% (5.30 mV)    0.445% (5.34 mV)    0.396% (4.75 mV)    0.423% (5.08 mV)    0.426% (5.11 mV)    0.376% (4.51 mV)
=======  ==================  ==================  ==================  ==================  ==================  ==================

The 1.1 figures are within 0.005 points of 1.0's, with 0.8% more power. Release 1.2 draws
10.3% less than 1.1, and its drop is lower by 6.5 to 18% on every grid and net. On
``south`` the worst point of ``VDD`` lies in the northern part of the core, west of the
keep-out, at (1367.52, 1303.61) in 1.1 and at (1291.44, 1416.99) in 1.2. The figures of the
grid ``200`` equal those that the whole sign-off of runs 17 and 23 gave (0.050% and
0.042%).

Run times
---------

=================================  =======  ==========================  ==========================
run                                threads  1.1                         1.2
=================================  =======  ==========================  ==========================
deck on the three macros alone     4        10.5 min                    10.5 min
deck on the windows                4        57.5 min                    53.6 min
``make kit-drc`` in all            4        68 min                      64 min
deck on the whole layout           4        105 min                     106 min
power and ir, each grid            1        6 to 8 min                  6 to 8 min
=================================  =======  ==========================  ==========================

Nearly all of the windowed deck's time is its one part that runs on a single thread, the
extra rules (``sg13g2_maximal``), which took 57 and 53 minutes against 6 minutes for all
the other parts, so more threads would gain little. On the whole layout that part took 104
and 106 minutes, while the others had ended after 38. In run 12 the windowed deck took 45
minutes on 6 threads. During this run the machine also carried other jobs, with a load of
about 11 on its 15 cores.

What this run did not check
---------------------------

``make layout-checks-bad-input`` was not run again on these layouts. The check was seen to
fail on abutted banks and on a cut GDS in run 12, and the summary script and its make
targets have not changed since. The deck ran on the GDS without fill, so its density and
fill markers say nothing of the finished chip. The IR analysis is static, at the mean power
of the workload, as for release 1.0, and the segment currents of the ``south`` runs were not
read against the current density limits. The hold paths, the clock insertion table and the
route density were not part of this run.
