Run 54: IR on five chip grids and the kit's deck at the macro edges, releases 1.3 and 2.2
=========================================================================================

The checks that run 40 made beyond sign-off on 2.1 were made on the signed-off layouts of
1.3 (run 48, DEF ac7d2412) and 2.2 (run 51, DEF b4c721f7) at commit c20132e.

IR drop on the five chip grids
------------------------------

The grid ``200`` was analysed in each whole sign-off, and the other four with each release's
configuration, six at a time, each about 15 minutes::

    signoff run signoff/mre_lp.toml --only power,ir -D grid=GRID --out build/ir/1_3_GRID
    signoff run signoff/mre_lp4.toml --only power,ir -D grid=GRID --out build/ir/2_2_GRID

All passed both checks, at 41.187 mW (1.3) and 44.316 mW (2.2):

===========  ==================  ==================  ==================  ==================
grid         ``VDD`` 1.3         ``VSS`` 1.3         ``VDD`` 2.2         ``VSS`` 2.2
===========  ==================  ==================  ==================  ==================
``200``      0.050% (0.60 mV)    0.057% (0.69 mV)    0.178% (2.13 mV)    0.087% (1.04 mV)
``400``      0.059% (0.71 mV)    0.074% (0.89 mV)    0.195% (2.35 mV)    0.088% (1.05 mV)
``800``      0.120% (1.44 mV)    0.109% (1.30 mV)    0.218% (2.61 mV)    0.145% (1.74 mV)
``edges``    0.197% (2.36 mV)    0.184% (2.21 mV)    0.253% (3.03 mV)    0.174% (2.08 mV)
``south``    0.394% (4.73 mV)    0.373% (4.47 mV)    0.420% (5.04 mV)    0.393% (4.72 mV)
===========  ==================  ==================  ==================  ==================

The worst grid of each part stays near that of the part it replaces (``south``: 0.396% for
1.2, 0.410% for 2.1). On the pitched grids 2.2's worst ``VDD`` point lies at a buffer of the
tree behind lane 3's clock gate (``clkbuf_3_1_0__000635_``, at 932, 223 um).

The kit's deck at the macro edges
---------------------------------

``make kit-drc FLOW_BUILD=build/lp4/flow LAYOUT_CHECK_THREADS=4`` and the same for
``build/lp/flow`` ran the deck on each macro alone (about 23 minutes) and then on the 8
windows 20 um around the 9 macros (33.6% of each layout), where its rules of the extra set
run on one thread. That part had not finished after 62 minutes on 2.2 and 46 minutes on
1.3, and both runs were stopped, so this run gives no result of the deck.

Power split
-----------

``make lp-power-split`` and ``make lp4-power-split`` split sign-off's power of runs 52 and 51
by class and unit (``r54_lp_power_split.txt``, ``r54_lp4_power_split.txt``). In 2.2 the clock
network takes 10.36 mW and the registers behind a gate 7.74 mW; the triangulation unit takes
3.00 mW, against 1.98 mW at two lanes.
