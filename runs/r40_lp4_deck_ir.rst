Run 40: the kit's deck at the macro edges and IR on five chip grids, release 2.1
================================================================================

The checks that run 32 made beyond sign-off on release 2.0 were made on the 2.1 layout of
runs 38 and 39 (DEF digest b8e194a3…cfccd), as it stands, at commit 9e25d83.

IR drop on the five chip grids
------------------------------

The feed points of all five grids, written from the 2.1 DEF, equal the committed files
(``make lp4-power-sources``, among the own checks of run 38). The grid ``200`` was analysed
in the whole sign-off and the release run, and the other four with the release's
configuration, which holds the macro correction, two at a time, each about 7 minutes::

    signoff run signoff/mre_lp4.toml --only power,ir -D grid=GRID --out build/ir/2_1_GRID

All passed both checks at the workload power of 40.502 mW:

===========  ==================  ==================  ==================  ==================
grid         ``VDD`` 2.1         ``VSS`` 2.1         ``VDD`` 2.0 (r32)   ``VSS`` 2.0 (r32)
===========  ==================  ==================  ==================  ==================
``200``      0.056% (0.67 mV)    0.063% (0.76 mV)    0.119% (1.43 mV)    0.094% (1.13 mV)
``400``      0.063% (0.75 mV)    0.072% (0.87 mV)    0.136% (1.63 mV)    0.103% (1.24 mV)
``800``      0.090% (1.07 mV)    0.104% (1.25 mV)    0.162% (1.95 mV)    0.145% (1.74 mV)
``edges``    0.200% (2.40 mV)    0.198% (2.37 mV)    0.249% (2.99 mV)    0.264% (3.17 mV)
``south``    0.410% (4.92 mV)    0.407% (4.89 mV)    0.503% (6.04 mV)    0.499% (5.99 mV)
===========  ==================  ==================  ==================  ==================

The drop falls with the power. On the pitched grids the worst points now lie at buffers of
the core tree near the block's centre, where 2.0's lay at the south edge of the lanes'
region, whose current fell most.

The kit's deck at the macro edges
---------------------------------

``make kit-drc FLOW_BUILD=build/lp4/flow LAYOUT_CHECK_THREADS=4`` cut the merged GDS to the
same 8 windows 20 um around the 9 macros (33.6% of the layout) and ran the kit's deck (39
parts, density and the extra rules included) on them and on each macro alone. The summary
ends with a pass::

    kit drc: 39 parts of the deck finished on the layout and on 3 macros alone, 11791 markers in build/lp4/flow/kit_drc/mre_windows_mre_full.lyrdb
    kit drc: passed, no marker at a macro edge outside the macros' own content

===============================  ==========  ==========
place                            2.0 (r32)   2.1
===============================  ==========  ==========
macro to macro edge              0           0
macro to logic edge              0           0
over a macro                     0           0
inside a standard cell or
elsewhere in the logic           0           0
inside a macro                   4,612       4,612
area (density) rules             129         129
within 3 um of a window's cut    7,112       7,050
total                            11,853      11,791
===============================  ==========  ==========

The deck then ran on the whole 2.1 GDS, with no cut (``make kit-drc-whole``, about 108
minutes on 4 threads beside the clean rebuild of run 41 and CI), and found 4,720 markers, as
on 1.0 to 2.0: the macros' own 4,612 and 108 of density, none elsewhere::

    kit drc: 39 parts of the deck finished on the layout and on 3 macros alone, 4720 markers in build/lp4/flow/kit_drc_whole/mre_mre_full.lyrdb
    kit drc: passed, no marker at a macro edge outside the macros' own content

``make layout-checks-bad-input`` was not run again. The IR analysis is static, at the
workload's mean power.
