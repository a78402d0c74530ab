Run 29: first placements at four lanes, and the lanes' region
=============================================================

The four-lane netlist of run 28's first synthesis (release RTL with ``LANES`` = 4, 49,055
logic cells) was placed with the stage scripts of release 1.2 (variant ``lp``: 1.1's pins,
outline, keep-out, macros and grid) into ``build/l4/flow0``, and then with the lanes held in
a region of their own. Each placement was read by ``scripts/lane_report.tcl``, which finds
the lanes (their 952 registers and every cell that feeds only them), counts them in the
bank channels and their east mouths, reports the slack at the lane registers, and runs a
trial global route with the flow's layer adjustments; ``scripts/guide_usage.py`` reads the
trial's route guides as the share of each layer's tracks that they cover in an area. The
floorplan utilization is 54.66% (cell area 865,313 um2 with the macros over the usable
core), against 51.96% for 1.2.

Without a region
----------------

=================================  ==============  ==============
figure                             no region       region (final)
=================================  ==============  ==============
lane cells                         14,443          14,409
in channel A                       7,246           7
in channel B                       8               10
in the bank column                 7,254           17
in the region                      -               13,758
slack into the lane registers      +1.183 ns       -1.268 ns
worst slack, legalized             -1.081 ns       -1.301 ns
gcell edges over the adjusted      1 (by 1 track)  7 (by 7)
capacity, trial route
=================================  ==============  ==============

Without a region half of the lanes filled channel A, as in run 2, and a blob of the rest
stood east of its mouth. The trial route kept within capacity everywhere: over banks 2 and
1, the only way north across the bank column for lane nets, TopMetal1 guides covered 26% of
its tracks and the other layers under 3%, and the channels' east mouths stood at 75% of
Metal2 and 85% of Metal3 in guides (the guides overstate use, since each one claims a whole
gcell). Run 2's 4 tracks of TopMetal1 overflow did not come back, so the macros keep the
places of 1.0.

Guide cover by layer, without the region and with it:

===============  =================================  =================================
area             no region (M2 M3 M4 M5 TM1, %)     region (M2 M3 M4 M5 TM1, %)
===============  =================================  =================================
bank column      22.0 26.8 13.7 13.1 11.5           20.5 24.5 12.9 11.9 12.0
banks 2 and 1    0.8 0.6 0.2 2.6 25.9               0.8 0.6 0.2 2.5 26.3
channel A        53.6 65.7 33.7 31.0 7.7            41.3 47.5 27.0 18.9 10.0
channel B        43.3 53.1 27.6 24.2 11.3           48.7 60.7 30.5 30.8 10.8
east mouth A     75.0 84.6 53.0 39.3 5.0            61.2 70.1 55.7 33.1 18.4
east mouth B     56.1 73.3 39.8 35.3 21.4           58.4 70.2 44.2 34.6 15.9
region           56.9 63.1 37.2 16.7 15.3           69.2 79.5 51.6 34.0 15.0
core             29.4 33.9 19.5 12.0 10.7           29.4 33.6 20.1 12.7 10.8
===============  =================================  =================================

Region
------

The lanes' cells take 176,282 um2 (46,565 of registers and 129,717 of logic that feeds only
them). At the placement density of 0.62 they need 284,000 um2. The region is an inclusive
one (``odb`` region and group), so other cells may enter it while the lanes may not leave.
Eight regions were tried at placement, and two through routing:

==========  ==========================  ==========  ===========  ============
trial       region (um)                 worst (ns)  lanes (ns)   over (edges)
==========  ==========================  ==========  ===========  ============
R1          790,250 to 1150,1360        -1.897      -0.467       3
R2          775,300 to 1130,1000        -0.954      -0.954       54
R3          775,450 to 1130,1160        -0.764      -0.764       14
R4          775,230 to 1200,830         -0.567      -0.567       6
R5          775,180 to 1250,740         -0.946      -0.319       12
R6          775,230 to 1150,900         -0.764      -0.764       15
R7          775,230 to 1250,880         -1.301      -1.268       7
R8          775,230 to 1300,830         -1.239      -0.742       19
==========  ==========================  ==========  ===========  ============

Worst slack and lane slack are at the legalized placement, before any timing repair, and
move by half a nanosecond between neighbouring trials. The tall region R1, facing both
mouths, put the line unit and the group builder into the channels and left the group
builder's distance paths 1.9 ns short. Regions against channel A's mouth did better. R4
(255,000 um2, 69% of it lane cells) and R7 (308,750 um2, 57%) were routed through the
whole flow:

==============================  ========  ========
figure (flow's extraction)      R4        R7
==============================  ========  ========
setup, slow                     +1.157    +1.326
hold, fast                      +0.039    +0.080
hold buffers                    1,612     1,887
router's DRC markers            0         0
==============================  ========  ========

R7 is the region of the release: 475 x 650 um from (775, 230), the lanes' area at the
placement density, its west edge 22 um east of the bank column at channel A's mouth, its
south edge on channel A's floor above the calibration RAM, and its north edge 147 um below
channel B's mouth, which the group builder keeps.

Final netlist
-------------

With the triangulation patch (run 28) and the scan cut of run 30, the same region held
13,902 of 14,560 lane cells; 16 stood in channel A, 16 in channel B and 32 in the bank
column (``make l4-lane-report``, commit of run 30). The trial route had 9 gcell edges over
the adjusted capacity by one track each, every one with free tracks, and the guide cover
over banks 2 and 1 stayed at 25% of TopMetal1. The legalized placement's worst slack was
-0.602 ns, -0.382 ns into the lane registers.

``r29_l4_units.png`` draws that placement by unit (``scripts/unit_picture.py``): the lanes'
cells in red, and the registers of the group builder in blue, of triangulation in green, of
the line unit in purple and of the track unit in orange; the other cells are grey, since
synthesis keeps unit names on registers only. The region and the macros are outlined.

The trial layouts of the release RTL were made before the power goal was set (commit
cd7f003), and no power was read from them.
