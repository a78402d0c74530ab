Run 32: the kit's deck at the macro edges and IR on five chip grids, release 2.0
================================================================================

The checks that run 27 made beyond sign-off on releases 1.1 and 1.2 were made on the 2.0
layout of runs 30 and 31 (DEF digest 098805d2…1603), as it stands.

IR drop on the five chip grids
------------------------------

The feed points of all five grids, written from the 2.0 DEF, equal the committed files
(``make l4-power-sources``, among the own checks of run 30). The grid ``200`` was analysed
in the whole sign-off of run 30, and the other four with the release's configuration, two
at a time, each 6 to 8 minutes::

    signoff run signoff/mre_l4.toml --only power,ir -D grid=GRID --out build/ir/2_0_GRID

All four runs passed both checks at the workload power of 50.223 mW:

===========  ==================  ==================  ==================  ==================
grid         ``VDD`` 2.0         ``VSS`` 2.0         ``VDD`` 1.2 (r27)   ``VSS`` 1.2 (r27)
===========  ==================  ==================  ==================  ==================
``200``      0.119% (1.43 mV)    0.094% (1.13 mV)    0.042% (0.50 mV)    0.040% (0.48 mV)
``400``      0.136% (1.63 mV)    0.103% (1.24 mV)    0.048% (0.58 mV)    0.057% (0.68 mV)
``800``      0.162% (1.95 mV)    0.145% (1.74 mV)    0.095% (1.14 mV)    0.071% (0.86 mV)
``edges``    0.249% (2.99 mV)    0.264% (3.17 mV)    0.189% (2.27 mV)    0.173% (2.07 mV)
``south``    0.503% (6.04 mV)    0.499% (5.99 mV)    0.396% (4.75 mV)    0.376% (4.51 mV)
===========  ==================  ==================  ==================  ==================

The drop grows more than the power (24% above 1.2's), since the lanes' region packs more
current under a few straps: the worst point of the grid ``200`` lies at a clock leaf buffer
at (940, 223), at the south edge of that region, where 1.2's lay elsewhere. Every grid keeps
the block far under the 3% of the specification.

The kit's deck at the macro edges
---------------------------------

``make kit-drc FLOW_BUILD=build/l4/flow LAYOUT_CHECK_THREADS=4`` cut the merged GDS of 2.0
to the same 8 windows 20 um around the 9 macros (33.6% of the layout), since the macros keep
their places, and ran the kit's deck (39 parts, density and the extra rules included) on
them and on each macro alone, in 67 minutes beside the clean rebuild of run 33. The summary
ends with a pass::

    kit drc: 39 parts of the deck finished on the layout and on 3 macros alone, 11853 markers in build/l4/flow/kit_drc/mre_windows_mre_full.lyrdb
    kit drc: passed, no marker at a macro edge outside the macros' own content

===============================  ==========  ==========  ==========
place                            1.0 (r12)   1.2 (r27)   2.0
===============================  ==========  ==========  ==========
macro to macro edge              0           0           0
macro to logic edge              0           0           0
over a macro                     0           0           0
inside a standard cell or
elsewhere in the logic           0           0           0
inside a macro                   4,612       4,612       4,612
area (density) rules             129         129         129
within 3 um of a window's cut    5,942       5,560       7,112
total                            10,683      10,301      11,853
===============================  ==========  ==========  ==========

The markers inside the macros are those of runs 12 and 27 (4,608 ``metal1_pin_Offgrid`` and
4 ``M2.c1``), the area markers those of a GDS without fill, and the markers along the cuts
are shapes that the windows cut open (``NW.e`` 1,238 of them); their count follows the
denser logic that the cuts cross beside the lanes' region.

What this run did not check
---------------------------

The deck then ran on the whole 2.0 GDS, with no cut (``make kit-drc-whole``, 92 minutes on 4
threads), and found 4,720 markers, as on 1.0, 1.1 and 1.2: the macros' own 4,612 and 108 of
density, none elsewhere::

    kit drc: passed, no marker at a macro edge outside the macros' own content

``make layout-checks-bad-input`` was not run again. The IR analysis
is static, at the workload's mean power.
