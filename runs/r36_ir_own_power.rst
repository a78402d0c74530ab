Run 36: IR drop of releases 1.0 to 2.0 at the own count's power
===============================================================

The static drop of run 27 and run 32 was taken at sign-off's power, which counts the macros
low (run 35). Each release's layout (DEFs of runs 13, 18, 24 and 31) was analysed again on
all five chip grids with sign-off's power and drop checks, with the own count's difference
for each macro passed through ``[power] macro_mw``. The configuration of each run is a
scratch file in ``build/power/scratch`` that includes the release's own and the
``macro_mw.toml`` that the count wrote, and is not committed as a release's::

    include = ["signoff/mre_l4.toml", "build/power/l4/macro_mw.toml"]

    signoff run build/power/scratch/mre_l4_macro.toml --only power,ir -D grid=GRID -j 3 --out build/power/ir/mre_l4_GRID

Sign-off adds ``macro_mw`` to every instance of a macro, so each entry is the mean
difference over that macro's instances. The banks and the calibration RAM have one entry
each to themselves; the table macro's entry (0.344 mW at 2.0, 0.229 mW before) spreads the
two track tables' difference over the group table and the point list too, which puts about
0.7 mW of 2.0's current at those two macros instead of the track tables, 200 to 700 um away.
With it, sign-off's power equals the own count in every run (56.613, 46.097, 50.743 and
50.402 mW). All 20 runs passed both checks, four side by side, 5.5 to 6.7 minutes each.

===========  =======  ==================  ==================  ==================
grid         release  ``VDD`` drop        ``VSS`` drop        at sign-off's power
                                                              (``VDD``, runs 27, 32)
===========  =======  ==================  ==================  ==================
``200``      1.0      0.051% (0.61 mV)    0.047% (0.56 mV)    0.050%
``200``      1.1      0.051% (0.61 mV)    0.047% (0.56 mV)    0.050%
``200``      1.2      0.042% (0.50 mV)    0.040% (0.48 mV)    0.042%
``200``      2.0      0.119% (1.43 mV)    0.094% (1.13 mV)    0.119%
``400``      1.0      0.059% (0.71 mV)    0.064% (0.76 mV)    0.059%
``400``      1.1      0.059% (0.71 mV)    0.064% (0.76 mV)    0.059%
``400``      1.2      0.048% (0.58 mV)    0.057% (0.68 mV)    0.048%
``400``      2.0      0.137% (1.64 mV)    0.103% (1.24 mV)    0.136%
``800``      1.0      0.106% (1.27 mV)    0.087% (1.04 mV)    0.102%
``800``      1.1      0.106% (1.27 mV)    0.086% (1.03 mV)    0.102%
``800``      1.2      0.097% (1.17 mV)    0.073% (0.88 mV)    0.095%
``800``      2.0      0.165% (1.97 mV)    0.147% (1.77 mV)    0.162%
``edges``    1.0      0.221% (2.65 mV)    0.206% (2.47 mV)    0.208%
``edges``    1.1      0.222% (2.66 mV)    0.212% (2.54 mV)    0.211%
``edges``    1.2      0.199% (2.39 mV)    0.183% (2.19 mV)    0.189%
``edges``    2.0      0.261% (3.13 mV)    0.275% (3.30 mV)    0.249%
``south``    1.0      0.501% (6.02 mV)    0.477% (5.73 mV)    0.442%
``south``    1.1      0.503% (6.04 mV)    0.479% (5.75 mV)    0.445%
``south``    1.2      0.454% (5.44 mV)    0.426% (5.11 mV)    0.396%
``south``    2.0      0.561% (6.73 mV)    0.541% (6.49 mV)    0.503%
===========  =======  ==================  ==================  ==================

The fine grids barely move, since each strap there carries only its own neighbourhood's
current and the worst points lie in the logic (2.0's at a clock leaf buffer at (940, 223) on
the grid ``200``, as in run 32). The drop on the coarse
grids rises by up to 0.06 points, as the macros' current runs down the long straps to the
southern pair: the worst is 0.561% on ``south`` for 2.0, against the specification's 3%.
Current density was not judged.
