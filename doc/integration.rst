Integration notes
=================

``mre`` is delivered as one hard block for the camera hub. It is a rectangle with a
keep-out in its northeast corner that is left for the hub's PLL and guard ring. This note
gives what the chip needs to place, feed and clock the block. The floorplan behind it is
in the physical plan, the ports in the interface specification.

Outline
-------

Coordinates are in um, from the block's lower-left corner, with the block in R0.

=====================  =================================================
item                   value
=====================  =================================================
outline                2415.84 x 1610.28
core                   (7.68, 7.56) to (2408.16, 1602.72)
keep-out               (1811.52, 1073.52) to (2415.84, 1610.28)
layers used            Metal1 to TopMetal1
layers left free       TopMetal2 over the whole block
=====================  =================================================

The outline was derived from the synthesized netlist and is frozen since RTL freeze.

Keep-out
--------

The keep-out is the rectangle from (1811.52, 1073.52) to the block's northeast corner, a
quarter of the block's width and a third of its height. The hub's PLL and its guard ring are
placed there, and the chip routes to them across the keep-out's north and east edges. The
block's placement and routing treat the rectangle as blocked on Metal1 to TopMetal1.

The chip relies on these rules:

- The block has no shape on Metal1 to TopMetal1, no via between them and no pin inside the
  keep-out. The abstract has no obstruction over it, so the chip can place and route there
  on every layer.
- Block shapes end on the keep-out's west and south edges. The Metal1 rails of the rows
  stop at x = 1811.52, and the Metal4 supply stripes of the point list, which stands right
  below the keep-out, stop at y = 1073.52. The chip keeps each layer's spacing from both
  edges, as it does from the abstract's obstructions.
- On the base layers, the NWell and pSD of the fill cells at the row ends reach 0.24 um and
  0.07 um into the keep-out along its west edge (runs 10 and 12). The chip's wells and implants must
  keep their spacing rules from x = 1811.76, not from the edge.
- TopMetal2 belongs to the chip over the whole block, the keep-out included.

``make handoff`` checks the merged GDS for the first and last rule. It fails when a shape
of Metal1 to TopMetal1 or of a via between them lies inside the keep-out, or when any shape
stands on TopVia2 or TopMetal2, and it reports how far the other layers reach into the
keep-out. Its LEF check fails when an obstruction or a pin of the abstract overlaps the
keep-out.

Pins
----

The signal pins lie on the block edge, on Metal3 on the west and east edges and on Metal2
on the south and north edges. Each is a rectangle 0.20 um wide that reaches 0.72 um into
the block. The positions below are the centres of the pin shapes in the abstract of run 12,
which equal those of run 10.

=====  ======  ====  ==================================================================
edge   layer   pins  span
=====  ======  ====  ==================================================================
west   Metal3  69    ``cin_``, y from 20.58 to 1589.70
east   Metal3  67    ``mout_``, y from 300.30 to 361.62, below the keep-out
south  Metal2  112   x from 20.64 to 1622.88, in five groups clear of the macros on the
                     edge
north  Metal2  1     ``clk`` at x = 1777.44, between the group table and the keep-out
=====  ======  ====  ==================================================================

The port budgets and loads are in the specification's limits and in the constraints
(``constraints/``). The inputs that the interface specification leaves unused
(``apb_addr[1:0]``, ``apb_prot`` and ``cin_data[63:32]``) reach no register and have no arc
in the timing views.

The tables of each edge are generated from the abstract by ``scripts/pin_table.py``.
``make handoff`` writes them again from the abstract it builds and fails when this copy
differs.

.. include:: integration_pins.inc

Supply
------

The block has one supply pair. Its pins are the TopMetal1 straps of its grid, 3.2 um wide
and running north to south over the core.

======  =======================================  =============================================
net     strap centres (x)                        extent
======  =======================================  =============================================
VSS     23.68 + 75.6 k, for k = 0 to 31          the core height, and south of the keep-out
                                                 (y up to 1071.88) where x > 1811.52
VDD     61.48 + 75.6 k, for k = 0 to 31          as for VSS
======  =======================================  =============================================

Two more straps reach rails that the regular straps miss. A ``VDD`` strap at x = 33.56,
west of the bank column, runs in three pieces (y from 7.34 to 231.21, 570.15 to 1040.13 and
1371.51 to 1599.57). A ``VSS`` strap at x = 1789.16 runs from y = 1466.01 to the core top,
22 um west of the keep-out.

Power for the chip's budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip budgets the block's power at the project's own count, in the last column below.
Sign-off's power check counts each power condition of a macro's Liberty model with the
product of its pins' duties, and the macros' memory and read enables move together, so it
counts every read of a bank, the calibration RAM and the track tables in d x d of the cycles
instead of d. The own count takes sign-off's figure and replaces the nine macros' clock
power with the energy of the clock edges at which each condition holds in the workload's
waveform (``scripts/macro_power.py``, run 35). Both are at the typical corner (1.2 V, 25 C)
on the sustained workload, eight cameras at 128 centroids with frames back to back.

=======  =========  ===========  ==========  ===================  ===================
release  frame      sign-off     own count   energy a frame,      energy a frame,
         (cycles)   (mW)         (mW)        sign-off (uJ)        own count (uJ)
=======  =========  ===========  ==========  ===================  ===================
1.0      291,699    44.695       50.402      110.5                124.6
1.1      291,699    45.037       50.743      111.3                125.4
1.2      291,699    40.391       46.098      99.8                 114.0
2.0      182,941    50.223       56.613      77.9                 87.8
2.1      182,941    40.502       40.502      62.8                 62.8
=======  =========  ===========  ==========  ===================  ===================

The power goals of releases 1.2 (42.50 mW) and 2.0 (51.0 mW) were set on sign-off's figure,
from sign-off figures of earlier layouts that carry the same under-count, so they are judged
on that figure and met there. They are not budgets. Release 2.1 passes each macro's
difference to sign-off (``signoff/mre_lp4_macro.toml``, generated from its own workload),
so both of its figures are the same, and its goal of 48.0 mW was set on that count.

Chip grid and IR drop
~~~~~~~~~~~~~~~~~~~~~

The chip feeds the pins from its TopMetal2 straps, which run east to west and are 20 um
wide. The static IR drop analysis of sign-off takes each supply as ideal at every point where a
chip strap crosses a block pin of its own net, and the drop inside the block must stay under
the specification's 3% of the supply on each net. Each chip grid below has a file of feed
points, ``signoff/mre_power_GRID.toml``, written by ``scripts/power_sources.py`` from the
final DEF, and ``make power-sources`` fails when a committed file no longer matches the
straps of the layout. A whole sign-off uses the grid ``200``. Another grid is analysed with

.. code-block:: text

   signoff run signoff/mre.toml --only power,ir -D grid=GRID --out FOLDER

===========  =====================================================  ==================
grid         chip strap centres (y, um)                             feed points
                                                                    (VDD, VSS)
===========  =====================================================  ==================
``200``      ``VDD`` at 50 + 200 j, ``VSS`` at 150 + 200 j          244, 233
``400``      ``VDD`` at 50 + 400 j, ``VSS`` at 250 + 400 j          122, 120
``800``      ``VDD`` at 50 + 800 j, ``VSS`` at 450 + 800 j          66, 56
``edges``    ``VDD`` at 20 and 1590.28, ``VSS`` at 45 and 1565.28   58, 57
``south``    ``VDD`` at 20, ``VSS`` at 45                           33, 32
===========  =====================================================  ==================

In the pitched grids the two nets alternate, half a pitch apart. The ``edges`` grid has one
strap of each net inside the south edge and one inside the north edge, and ``south`` has
only the southern pair. The straps in the column below the keep-out end under it, so only
the southern pair reaches them. Each feed point is a square of the pin's width, where a 20 um
chip strap would join the pin over 20 um, so the figures lean to the pessimistic side.

All five grids were analysed on the layouts of runs 10 and 12, at the power of the sign-off
workload (44.7 mW at the typical corner, 1.2 V), with the same figures. The grid ``200`` was
analysed in the whole sign-off of each run. The other grids were run with the command above
on the same layout, each into a folder of its own. On the layout of run 5 the figures were
within 0.02 points of these.

Releases 1.1 and 1.2 keep the supply pins and straps of release 1.0, and the five feed-point
files match the straps of both layouts. Run 27 analysed every grid on each layout with the
command above and the release's own configuration (``signoff/mre_eco.toml`` or
``signoff/mre_lp.toml``), at the workload power of 45.04 mW for 1.1 and 40.39 mW for 1.2.
The drop follows the power, so 1.1 is within 0.005 points of 1.0 and 1.2 is lower by up to
0.05 points. Release 2.0 keeps the same pins and straps; its grid ``200`` was analysed in
its whole sign-off (run 30) and the other four in run 32, at its workload power of
50.22 mW, which takes the drop on ``south`` to 0.50%. Release 2.1 keeps them too; its grid
``200`` was analysed in its whole sign-off and release run (runs 38 and 39) and the other
four in run 40, all with its macro correction in, at 40.50 mW.

===========  =======  =======  ==================  ==================
grid         release  runs     ``VDD`` drop        ``VSS`` drop
===========  =======  =======  ==================  ==================
``200``      1.0      10, 12   0.050% (0.61 mV)    0.047% (0.56 mV)
``200``      1.1      27       0.050% (0.61 mV)    0.047% (0.56 mV)
``200``      1.2      27       0.042% (0.50 mV)    0.040% (0.48 mV)
``200``      2.0      30       0.119% (1.43 mV)    0.094% (1.13 mV)
``200``      2.1      38, 39   0.056% (0.67 mV)    0.063% (0.76 mV)
``200``      1.3      48, 52   0.050% (0.60 mV)    0.057% (0.69 mV)
``200``      2.2      51       0.178% (2.13 mV)    0.087% (1.04 mV)
``400``      1.0      10, 12   0.059% (0.71 mV)    0.063% (0.76 mV)
``400``      1.1      27       0.059% (0.71 mV)    0.063% (0.76 mV)
``400``      1.2      27       0.048% (0.58 mV)    0.057% (0.68 mV)
``400``      2.0      32       0.136% (1.63 mV)    0.103% (1.24 mV)
``400``      2.1      40       0.063% (0.75 mV)    0.072% (0.87 mV)
``400``      1.3      54       0.059% (0.71 mV)    0.074% (0.89 mV)
``400``      2.2      54       0.195% (2.35 mV)    0.088% (1.05 mV)
``800``      1.0      10, 12   0.102% (1.22 mV)    0.081% (0.98 mV)
``800``      1.1      27       0.102% (1.22 mV)    0.084% (1.01 mV)
``800``      1.2      27       0.095% (1.14 mV)    0.071% (0.86 mV)
``800``      2.0      32       0.162% (1.95 mV)    0.145% (1.74 mV)
``800``      2.1      40       0.090% (1.07 mV)    0.104% (1.25 mV)
``800``      1.3      54       0.120% (1.44 mV)    0.109% (1.30 mV)
``800``      2.2      54       0.218% (2.61 mV)    0.145% (1.74 mV)
``edges``    1.0      10, 12   0.208% (2.50 mV)    0.200% (2.40 mV)
``edges``    1.1      27       0.211% (2.53 mV)    0.205% (2.46 mV)
``edges``    1.2      27       0.189% (2.27 mV)    0.173% (2.07 mV)
``edges``    2.0      32       0.249% (2.99 mV)    0.264% (3.17 mV)
``edges``    2.1      40       0.200% (2.40 mV)    0.198% (2.37 mV)
``edges``    1.3      54       0.197% (2.36 mV)    0.184% (2.21 mV)
``edges``    2.2      54       0.253% (3.03 mV)    0.174% (2.08 mV)
``south``    1.0      10, 12   0.442% (5.30 mV)    0.423% (5.08 mV)
``south``    1.1      27       0.445% (5.34 mV)    0.426% (5.11 mV)
``south``    1.2      27       0.396% (4.75 mV)    0.376% (4.51 mV)
``south``    2.0      32       0.503% (6.04 mV)    0.499% (5.99 mV)
``south``    2.1      40       0.410% (4.92 mV)    0.407% (4.89 mV)
``south``    1.3      54       0.394% (4.73 mV)    0.373% (4.47 mV)
``south``    2.2      54       0.420% (5.04 mV)    0.393% (4.72 mV)
===========  =======  =======  ==================  ==================

At the own count's power the drop was analysed again on every grid (run 36), with each
macro's difference passed to sign-off's power and drop checks through ``[power] macro_mw``.
It rises by at most 0.06 points, on the coarse grids, where the macros' current runs down the
straps to the southern pair. The grids ``200`` and ``400`` move by at most 0.001 points.

===========  ==================  ==================  ==================  ==================
grid         1.0                 1.1                 1.2                 2.0
             (``VDD``, ``VSS``)  (``VDD``, ``VSS``)  (``VDD``, ``VSS``)  (``VDD``, ``VSS``)
===========  ==================  ==================  ==================  ==================
``200``      0.051%, 0.047%      0.051%, 0.047%      0.042%, 0.040%      0.119%, 0.094%
``400``      0.059%, 0.064%      0.059%, 0.064%      0.048%, 0.057%      0.137%, 0.103%
``800``      0.106%, 0.087%      0.106%, 0.086%      0.097%, 0.073%      0.165%, 0.147%
``edges``    0.221%, 0.206%      0.222%, 0.212%      0.199%, 0.183%      0.261%, 0.275%
``south``    0.501%, 0.477%      0.503%, 0.479%      0.454%, 0.426%      0.561%, 0.541%
===========  ==================  ==================  ==================  ==================

Every grid keeps the block far under 3%. The block therefore needs only that a TopMetal2
strap of each net cross every regular strap of that net at least once. The coarsest grid
that does so, one pair of straps inside the south edge (``south``), gives at most 0.50%
(release 2.0; 0.56% at the own count's power), and any finer grid gives less. A chip grid
that leaves regular straps unfed was not analysed, for example straps along the north edge alone, which miss the column below
the keep-out.

The figures follow from the pins. A TopMetal1 strap 3.2 um wide and 1595 um long has 500
squares of 0.021 ohm, or 10.5 ohm. The workload draws 37 mA, about 1.2 mA on each of the 32
regular straps of a net. With an even load, a strap fed at both ends drops I R / 8, about
1.5 mV (0.13%), and a strap fed at one end drops I R / 2, about 6 mV (0.5%). The rails and
vias below the straps add about 0.7 mV, which is nearly all of the drop on the grid ``200``.

The analysis is static, at the mean power of the workload. The drop at a single clock edge is
not analysed, and the rows hold no decap cells. Current density is not judged by sign-off.
A reading of the segment currents of the ``south`` run against the limits of the technology
LEF found at most 1.3 mA in a TopMetal1 strap (3% of the 48 mA allowed at 3.2 um), 0.06 mA in
a Metal1 rail (13% of 0.44 mA), and less in every via than the limit of a single cut. That
reading was made once and is not a check of the project.

Clocks
------

==============  =====  ===============================  ==========================================
clock           edge   source                           period
==============  =====  ===============================  ==========================================
``clk``         north  the hub's PLL in the keep-out    8.474 ns (118 MHz)
``pclk``        south  the hub's control fabric         20 ns (50 MHz), asynchronous to ``clk``
``test_clk``    south  the tester, through a chip pin   40 ns (25 MHz), in test mode only
==============  =====  ===============================  ==========================================

Either clock may run below its rated frequency as long as ``clk`` runs faster than twice
``pclk``.

While ``test_mode`` is high, ``test_clk`` clocks both domains. The block's own trees start at
its clock muxes, and its clock latency is given by its timing views.

Insertion delay at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip balances its clocks against the block's registers that launch to or capture from
a port. The table gives the insertion delay from each clock port to the clock pins of those
registers, by interface, and over every register of the clock. A register belongs to an
interface when a timed path runs from one of the input ports of the interface to the
register, or from the register to one of its output ports. ``clk`` and ``pclk`` are measured in the
functional mode and ``test_clk`` in the shift mode. The macros are left out, because they
are clocked ahead of the registers on purpose (physical plan, section Clock structure).
Each delay is the mean of the early and the late arrival, so it carries no derate. Times
are in ns, at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C).

============  =================  ======  ======  ======  ======  ======  ======  ======
clock         registers          count   slow                    fast
                                         min     max     skew    min     max     skew
============  =================  ======  ======  ======  ======  ======  ======  ======
``clk``       centroid input     75      2.124   2.151   0.027   0.859   0.872   0.013
              marker output      69      2.175   2.196   0.021   0.871   0.880   0.009
              frame sync, irq    2       2.110   2.204   0.095   0.851   0.879   0.028
              scan               14      2.115   2.185   0.070   0.854   0.873   0.019
              every register     8,161   2.073   2.262   0.189   0.835   0.902   0.066
``pclk``      APB                83      0.759   0.765   0.006   0.306   0.310   0.004
              scan               2       0.763   0.765   0.002   0.310   0.310   0.000
              every register     93      0.759   0.765   0.006   0.306   0.310   0.004
``test_clk``  centroid input     75      1.826   1.853   0.027   0.739   0.752   0.013
              marker output      69      1.877   1.898   0.021   0.751   0.760   0.009
              APB                83      1.761   1.767   0.006   0.723   0.727   0.004
              frame sync, irq    2       1.812   1.907   0.095   0.731   0.759   0.028
              scan               16      1.765   1.887   0.122   0.727   0.753   0.027
              every register     8,254   1.761   1.965   0.204   0.715   0.782   0.066
============  =================  ======  ======  ======  ======  ======  ======  ======

The table was measured on the layouts of runs 10 and 12 by ``make clock-insertion``, with
the same figures. It runs
``scripts/clock_insertion.tcl`` on the final database with the flow's extracted parasitics
of each corner, one corner a session, and writes ``build/flow/clock_insertion_slow.rpt``
and ``build/flow/clock_insertion_fast.rpt``. The script fails when it cannot read an input,
when a clock reaches no register, or when no register of a clock meets a port.
``make clock-bad-input-check`` shows it failing on a truncated database and on clocks that
reach no register.

In the functional mode the scan ports are timed against ``clk``. Chain 5 starts and ends on
APB registers, which form the scan row of ``pclk``.

The flow's parasitics are the ones that ``make handoff`` delivers with the timing views.
Sign-off extracts its own. On the layout of run 5, with the parasitics of the sign-off of
run 6 in place of the flow's, the same script read each delay up to 0.05 ns later at the
slow corner and up to 0.09 ns later at the fast corner than with the flow's, and each skew
within 0.06 ns. It then gave the arrivals that sign-off reports for its port registers, for
example 2.233 ns at the ``irq`` register at the slow corner.

Port budgets
------------

Every budget counts from the mean arrival of its clock at the registers behind the ports,
so the chip gives each the time left at the block's edge. Inputs are driven by an
``sg13g2_buf_4``. The scan ports take the marker output's budget in the functional mode.

=================================  ======  ============  ==========  ===========  =========
ports                              mode    clock         input (ns)  output (ns)  load (fF)
=================================  ======  ============  ==========  ===========  =========
``cin_*`` (west)                   func    ``clk``       3.4         3.4          10
``mout_*`` (east)                  func    ``clk``       4.2         4.2          20
``frame_sync``, ``irq`` (south)    func    ``clk``       3.4         3.4          10
``apb_*`` (south)                  func    ``pclk``      9.0         9.0          10
``scan_in``, ``scan_out``          func    ``clk``       4.2         4.2          10
every port but the clocks          shift   ``test_clk``  10.0        10.0         as in func
=================================  ======  ============  ==========  ===========  =========

``rst_n`` and ``presetn`` have no budget. ``rst_n`` must reach its synchronizers in both
domains within one core period, and ``presetn`` its synchronizer within one ``pclk`` period
(physical plan, section Timing constraints).

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are active low, may be
asserted at any time, and are released inside the block through two-flop synchronizers.
The APB domain also holds a copy of the core reset, so that it refuses core accesses while
the core is in reset.

===========  ======================================  ==============================================
reset        minimum length                          a reset of this domain alone
===========  ======================================  ==============================================
``rst_n``    3 cycles of ``clk`` and 3 of ``pclk``   the engine returns to idle and disabled, every
             (60 ns)                                 track is freed, every count and register is
                                                     cleared and the calibration RAM content is
                                                     undefined, so software reloads it before it
                                                     sets the enable; the APB side keeps running
                                                     and completes each access with PSLVERR, read
                                                     data 0 and no effect
``presetn``  3 cycles of ``pclk`` (60 ns)            the core keeps running; an APB access in
                                                     flight ends as the interface specification's
                                                     outcome table gives
===========  ======================================  ==============================================

While ``rst_n`` is low, and until its release reaches the domain, ``cin_ready`` and
``mout_valid`` are low. While ``presetn`` is low, ``apb_ready`` is low. In test mode the
pin resets reach the registers directly, so the tester holds both inactive during shift.

Scan
----

Every flip-flop of both domains is on one of eight chains from ``scan_in[i]`` to
``scan_out[i]``. The pins of both lie on the south edge (section Pins).

=====  ======  ======  ====================================================
chain  flops   flops   first flop
       1.0     1.1
=====  ======  ======  ====================================================
0      1,032   1,038   ``u_bank0.a_rdata[0]``
1      1,032   1,038   ``u_bank0.a_rdata[30]``
2      1,031   1,037   ``u_line.line_unit.partial_sum[41]``
3      1,032   1,038   ``u_cal.u_ram.rdata[2]``
4      1,032   1,038   ``u_cal.u_ram.rdata[15]``
5      1,032   1,038   ``u_apb.apb_rdata[19]``
6      1,031   1,037   ``u_tri.sum[4][28]``
7      1,032   1,038   ``u_track.u_pos_table.macro_write``
=====  ======  ======  ====================================================

The chains are stitched by location after placement, so their order changes with the
layout. The figures of release 1.0 are from runs 10 and 12 (``make scan-sim``, which shifts
0011 and a random tail through every chain of the final netlist). Release 1.1 inserts six
new flops into every chain and keeps each chain's first and last flop. Its figures are from
the ECO layout of run 16 (``make eco-scan-sim``). The chain definition is a hand-off view:
each hand-off target writes ``mre_scan_chains.txt`` into its views folder
(``build/handoff/`` for 1.0 and ``build/eco/handoff/`` for 1.1) from the final netlist
``mre.v`` beside it, and a pattern generator takes the chains from that file. The order
that the project's own shift simulation writes to ``build/own/scan/chains.txt`` is not a
view. No test patterns and no fault coverage figure come with the block.

``mre_scan_chains.txt`` is plain text. Its comment lines start with ``#`` and name the
generator, ``scripts/scan_chains.py``, and the digest of the ``mre.v`` that it traced. Each
of the eight chains is a header line, then one line a flop in shift order, from the first
flop after the scan-in port to the last before the scan-out port. The file ends with a count
of chains and flops:

.. code-block:: text

   chain 5 scan_in scan_in[5] scan_out scan_out[5] length 1038 inverted 0
   1 u_apb.apb_rdata[19]$_DFF_PP0_ pclk 0
   ...
   1038 u_apb.apb_rdata[1]$_DFF_PP0_ pclk 0
   ...
   end chains 8 flops 8302

A flop line gives the position, the instance name in ``mre.v`` without the escape
backslash, the flop's clock in the functional mode (``clk`` or ``pclk``) and a 1 where the
flop holds the inverse of the bit shifted in at ``scan_in``. The header's ``inverted`` is
that of ``scan_out``. No chain of the five releases inverts. The clock is traced from the
flop's clock pin through the clock tree, the clock gates and the clock muxes with
``test_mode`` low, and with ``test_mode`` high the same trace must reach ``test_clk``. Every
flop is one of the kit's scan flip-flops, which shift from ``SCD`` to ``Q`` while
``scan_en`` is high. The hand-off target reads the file back by tracing its ``mre.v`` again
from each ``scan_in`` port through buffers and inverters to the scan data pin of each flop,
and from its output to the next, up to ``scan_out``. It fails on any difference in ports,
order, length, inversion or clock, and on a file that it cannot parse or cannot find.
``make lp-handoff-bad-input-check`` shows it failing on a copy with two flops swapped.

For shift the tester holds ``test_mode`` high, which gives both domains ``test_clk`` at the
clock muxes and bypasses the reset synchronizers, holds ``rst_n`` and ``presetn`` high, and
raises ``scan_en``, which also holds every clock gate open. ``test_clk`` runs at up to
25 MHz (40 ns), with the shift budgets of section Port budgets. Shift was signed off at
that rate. A capture cycle (``test_mode`` high, ``scan_en`` low) was not timed for
release 1.0. It is a mode of the constraints of release 1.1, timed on the layouts of both
releases (runs 14 and 16) with no failing endpoint. ``test_mode`` must stay low in
functional use, and the macros are not on any chain. The wrappers hold the SRAMs' built-in
self-test inputs inactive, so the block gives the chip no memory test access. Only the
calibration RAM can be written and read back over APB (interface specification, section
Calibration access), and the other SRAMs are exercised only by the engine's own traffic.

Hand-off views
--------------

``make handoff`` builds every view from the final layout into ``build/handoff/`` and reads
each one back with the tool that will use it. The views are not kept in the repository,
because they follow the layout, and netlists, GDS and SPEF may not be committed. The two
tables of these notes that are generated from the views are the only generated files kept.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - view
   * - ``mre.gds``
     - layout, merged with the kit's cells and SRAM layouts
   * - ``mre.v``
     - netlist of the final layout, with the scan chains
   * - ``mre.def``
     - final layout, for the pin and blockage positions
   * - ``mre.lef``
     - abstract, with the supply pins on TopMetal1
   * - ``mre_slow.lib``, ``mre_typ.lib``, ``mre_fast.lib``
     - timing views of the functional mode at the slow (1.08 V, 125 C), typical (1.20 V,
       25 C) and fast (1.32 V, -40 C, the SRAMs at -55 C) corners
   * - ``mre_slow.spef``, ``mre_typ.spef``, ``mre_fast.spef``
     - parasitics of the final layout at the same corners
   * - ``mre_func.sdc``, ``mre_shift.sdc``
     - constraints of each mode as the block was signed off
   * - ``mre_cells.txt``
     - cells of the final netlist with their count and area, and the hold buffers
   * - ``mre_scan_chains.txt``
     - scan chain definition traced from ``mre.v``: ports, flops in shift order with their
       functional clock, and length (section Scan). It came after the digests of 1.0 and
       1.1 in ``runs/handoff_views_1_0_1_1.sha256``, which hold the netlist it is traced from
   * - ``mre_banned.txt``
     - banned-cell report of the final netlist
   * - ``runs/``
     - the run records
   * - ``SHA256SUMS``
     - checksums of the files above

The constraints source a procedure of the sign-off tool that puts each clock's port
budgets at the mean clock arrival of its registers. The hand-off files have it resolved.
They are written command by command from the constraints as they stand, with every
comment kept and every object named, and each port delay names the register clock pin
nearest the mean arrival at all three corners as its reference pin. The clocks are set
propagated at the end of each file.

Read-back
~~~~~~~~~

``make handoff`` fails when a view cannot be read or a check on it fails.

==============  =============  =============================================================
view            read by        check
==============  =============  =============================================================
GDS             KLayout        one top cell ``mre``, bounding box equal to the die, the
                               keep-out rules above
netlist, SPEF   the router     the final netlist links, and every net with a load is
                               annotated from each corner's SPEF
SDC             the router     both files read against the final netlist, with the
                               constraints as read equal to those of ``constraints/`` in
                               the router's written form, and the final netlist meeting
                               setup and hold with them at every corner
SDC             own script     every port budget of the specification's limits (section
                               Port budgets), counted from a reference pin, and a reason
                               right above every exception and case analysis
LEF             own script     size equal to the die, every pin at its DEF position and
                               layer, signal pins on the edge on TopMetal1 or below,
                               ``VDD`` and ``VSS`` on TopMetal1, obstructions covering
                               Metal1 to TopMetal1 but for the keep-out and the pins,
                               nothing on TopMetal2
LEF, Liberty    the router     a top netlist that holds the block links with the abstract
                               and each corner's view, and times a path through an input
                               and an output arc, and the edited exception arcs of the
                               reset ports match the block's own slack
scan chains     own script     every chain traced again from its ``scan_in`` port in the
                               final netlist, with ports, order, length, inversion and
                               each flop's functional clock equal to the file's
==============  =============  =============================================================

In runs 10 and 12 every read-back passed. The final netlist read 0.899 ns of setup and
0.228 ns of hold slack at the slow corner with the hand-off files, as the routed timing of
the flow does, and 0.072 ns of hold at the fast corner. Sign-off extracts its own parasitics
and read 1.036 ns and 0.056 ns on the same layout.

What each view leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The GDS has no metal fill, and the kit's SRAMs in it are the kit's own layouts, which the
block's DRC and LVS treat as black boxes. The netlist has no supply ports and no fill
cells. In it, 25 SRAM data outputs that the logic does not read and one repair buffer
drive no load (run 12).

The SPEF files hold one extraction at the nominal rules of the flow, with coupling
capacitances. The slow and fast files scale every capacitance by 1.12 and 0.88 through the
capacitance unit of their header, and the resistance is nominal at every corner. The 26
drivers without a load have no parasitics.

The SDC files choose their reference pins with the hand-off SPEF at all three corners in
one router run. Sign-off extracts its own parasitics and chooses the pin for each corner, so
its pin may be another register near the mean.

The abstract holds metal only, and the base layers that reach into the keep-out are given
under Keep-out. The abstract's pins carry the router's antenna figures, and its supply pins
are the TopMetal1 straps as drawn, in sections.

The timing views cover the functional mode, with ``test_mode`` and ``scan_en`` held low.
``test_clk``, ``test_mode`` and ``scan_en`` have no arcs, and the scan ports are timed on
``clk`` or ``pclk`` as in the functional constraints. Shift is timed flat, with the final
netlist, the SPEF and ``mre_shift.sdc``. The views were written without the sign-off's
driving cells, so the chip's own drivers apply, and they carry no power figures. Every arc
counts from the block's clock pins, with the clock latency inside the block folded into the
arc. The reset ports have setup arcs in place of recovery arcs. Their exceptions are
described below.

Exceptions in the timing views
------------------------------

The router's timing model writer keeps the exceptions that are given from ports and leaves
out those with ``-through`` or ``-to``. Every view is therefore compared with the block's
own timing at its corner, port by port, in the router run that writes it, and the arcs that an
exception makes wrong are edited.

The functional constraints have three kinds of exception (physical plan, section Timing
constraints). The reset bounds run from the ports to the reset synchronizers: ``rst_n``
must reach them within one core period and ``presetn`` within one ``pclk`` period, both
ignoring clock latency. The reset ports have no input delay, so they have no hold check.
The crossing bounds run from a clock to the registers behind the synchronizers of the other
domain: a path must arrive within one core period, ignoring clock latency, and has no hold
check. The chain links between the domains are bounded by one capture period in the same
way, and the paths from ``pclk`` to ``scan_out`` are false. A crossing or chain-link bound
touches a port arc only where the port's delay is on one clock and the register behind the
port on the other. In the functional mode that is scan chain 5, which starts and ends on
APB flops while its ports take the marker output's budget on ``clk``. ``scan_in[5]`` feeds
a ``pclk`` flop, and ``scan_out[5]`` is driven by one. No other port arc crosses.

A check arc at an input holds the delay from the port to the register and the register's
setup, less the latency of the capture clock inside the block. That is right for a
synchronous path. Where the block bounds a path with a delay that ignores clock latency,
the chip will bound it the same way, and the arc then hides the capture latency. The arcs
of ``rst_n`` to ``clk``, of ``rst_n`` and ``presetn`` to ``pclk`` and of ``scan_in[5]`` to
``pclk`` are wrong in this way, by about the capture clock's insertion delay (about 2.1 ns
on ``clk`` and 0.76 ns on ``pclk`` at the slow corner, section Insertion delay at the
ports). The views take these arcs from a
second model of the same layout, written with ideal clocks, which holds the delay and the
check without the latency. A top that bounds ``rst_n`` and ``presetn`` from the ports as the
block does then reads the block's own slack within 13 ps at every corner (runs 10 and 12),
and the read-back fails when the arcs are left as written. The arc of ``scan_in[5]`` is not
compared, because the top gives that port an input delay on ``clk`` as the block's
constraints do, so no path from it is unclocked at the top.

The other arcs that an exception touches are at most pessimistic. The hold arc of
``scan_in[5]`` to ``pclk`` stands for a check that the block does not make, and the views
leave it out, as the writer itself leaves out the hold arcs of the resets. Output arcs are
delays. The ``pclk`` arcs of ``scan_out[5]`` stand for a path that the block takes as false,
so they only add a check at the top. In the functional mode the reset ports also reach the
test-mode inputs of the reset bypass muxes, which the mode does not select, so no arc
models them.

The table lists every port arc under an exception. It is generated by
``scripts/arc_table.py`` from the views, so it follows the constraints as they stand, and
``make handoff`` fails when this copy differs.

.. include:: integration_arcs.inc

Release 1.1
-----------

Release 1.1 adds one read-only register, FRAME_CYCLES at 0x060, which holds the core cycles
of the last completed frame (interface specification, section Registers), and raises the
revision field of the ID register (bits 15..8) from 0x01 to 0x02, so that software can tell
whether the register exists. Nothing else changes at the ports or in the register map. The
change is an ECO on the routed layout of release 1.0 (physical plan, section Release 1.1
ECO), and its views were measured on the layout of run 16. ``make eco-handoff`` writes them into
``build/eco/handoff/`` with the rules of ``make handoff``, from the ECO's final database,
netlist, DEF and GDS and its extraction after repair, and reads each view back in the same
way. The files are those of the table in section Hand-off views, with one more:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - view
   * - ``mre_capture.sdc``
     - constraints of the capture mode as the block was signed off

The outline, the keep-out, the pins and the supply pins are those of release 1.0. The
abstract is the same file byte for byte, and the pin and exception tables below equal
those of release 1.0 row for row. The timing views have the same pins and the same arcs at
every corner (420 timing groups, 8 check arcs edited for the exceptions). The netlist, the
GDS, the DEF and the SPEF change with the ECO.

===================================  ====================  ====================
figure                               release 1.0           release 1.1
===================================  ====================  ====================
instances of the final netlist       54,901                55,924
standard cells                       54,892, 980,727 um2   55,915, 992,328 um2
scan flip-flops                      8,254                 8,302
hold buffers                         2,111 (1.63%)         2,190 (1.67%)
banned instances                     0                     0
===================================  ====================  ====================

The hold buffer share is of the standard-cell area. The 48 new flip-flops are the frame
timer and the held frame time, six on each scan chain (section Scan). The ECO's repair
over all three modes added the 79 new hold buffers.

Capture is timed as a mode of its own. ``mre_capture.sdc`` holds ``test_mode`` high,
``scan_en`` low and both resets inactive by case analysis, clocks both domains with
``test_clk`` at 40 ns, and gives every port but the clocks the tester's budget of 10 ns,
as in shift. The file differs from ``mre_shift.sdc`` only in the case analysis of
``scan_en`` and in its comments. In capture the paths between the APB and the core
registers are paths of one clock with a hold check. Sign-off timed the mode on the layout of
release 1.0 (run 14), where no endpoint failed and the closest such path kept 0.168 ns of
hold at the fast corner, and on the ECO layout (run 16), where capture hold keeps 0.101 ns.
No buffer was needed for it, and the clock trees are those of release 1.0. The timing views
still cover the functional mode only, so a chip that times capture does so flat.

Each port delay names a new reference pin, because the ECO changed the clock arrivals that
the choice averages. In the functional mode it is the clock pin of
``u_group.cameras[6].words[3].released_word[8]``, and in shift and capture that of
``u_group.cameras[6].words[3].released_word[14]``. The budgets are unchanged. The
functional constraints as the router writes them hold 96 more lines than in release 1.0,
which are the scan data pins of the new flops in the chain-link bounds.

Every read-back passed, the capture constraints included. The final netlist, read with
the hand-off SPEF and constraints, gave these worst slacks in ns.

======  ==============  =============  ==============  ==============
corner  func setup      func hold      shift setup     capture setup
======  ==============  =============  ==============  ==============
slow    0.492 (0.899)   0.315 (0.228)  27.197          27.197
typ     2.730 (2.725)   0.186 (0.129)  28.212          28.212
fast    3.204 (3.202)   0.113 (0.072)  28.776          28.776
======  ==============  =============  ==============  ==============

The figures of release 1.0 are in parentheses. Shift and capture have the functional hold
slack at each corner. The functional slow-corner figures equal those of the ECO's own
routed timing. Sign-off extracts its own parasitics, so its figures may differ.

A top holding the block under the block's own reset bounds read the block's slack within
13 ps at each corner, as for release 1.0. The reset arcs moved by at most 4 ps and the arc
of ``scan_in[5]`` to ``pclk`` by at most 31 ps (12.846 ns against 12.877 ns at the slow
corner).

The tables of release 1.1 are generated as those of release 1.0, and ``make eco-handoff``
fails when these copies differ from its views.

.. include:: integration_pins_1_1.inc

.. include:: integration_arcs_1_1.inc

Release 1.2
-----------

Release 1.2 is the block of release 1.1 laid out again for power (physical plan, section
Release 1.2 power recovery). Function, register map (ID revision 0x02), ports, pin
positions, outline, keep-out, macro placement, supply pins and grid, modes and port budgets
are those of release 1.1, so the chip takes 1.2 in place of 1.1 without a change to its
floorplan, budgets or software. Sign-off's frozen check holds the ports, pin shapes, pin
order and outline to 1.1's DEF. ``make lp-handoff`` writes the views into
``build/lp/handoff/`` with the rules of ``make eco-handoff``, from the 1.2 layout, and
reads each one back; its pin and functional arc tables must equal 1.1's row for row, and
they do (run 22). The views were written by ``make lp-handoff`` at commit ``36d3530``
(run 26). They hold the files of 1.1 and timing views of shift and capture, and every
read-back passes at all three corners. The final netlist, read back with the hand-off SPEF
and the constraints of all three modes, gave setup 1.111 / 2.616 / 3.123 ns and hold
0.237 / 0.139 / 0.069 ns in the functional mode at the slow, typical and fast corner.

The views of 1.2 are written at hand-off level 2, which ``make lp-handoff`` sets
(``HANDOFF_LEVEL=2``) and ``make handoff`` and ``make eco-handoff`` leave at 1. The level
changes two things, and the views of 1.0 and 1.1 stay as released: ``make handoff-digests``
builds both and compares every view but the GDS with the digests in
``runs/handoff_views_1_0_1_1.sha256``. The GDS carries the time of its stream-out and is
held by its DEF.

The first change is in the ideal-clock model that the exception arcs are taken from
(section Exceptions in the timing views). Ideal clocks drop the clock latency, as they
must, but also the clock slew at the registers, and the recovery and setup times of the
reset synchronizers depend on that slew. At the slow corner of 1.2 the recovery time of
``u_core_reset.stage1`` is 0.2179 ns with the real clock slew of 0.126 ns at its clock pin
and 0.2419 ns at zero slew, so the view of 1.2 read 6.646 ns at the top on the arc from
``rst_n`` to ``clk``, where the block has 6.670 ns, and missed the read-back's 20 ps. At
level 2 each ideal clock takes, before the model is written, the propagated slew at the
clock pin of the worst register under each latency-free bound. Bounds on one clock whose
registers see different slews get ideal models of their own, and each arc comes from its
own model. ``pclk`` needs three at every corner, one each for ``presetn``, ``rst_n`` and
``scan_in[5]``. The top then reads the block's own slack within 1 ps.

======  ===========================  ===========================  ===========================
corner  ``rst_n`` to ``clk``         ``rst_n`` to ``pclk``        ``presetn`` to ``pclk``
======  ===========================  ===========================  ===========================
slow    6.670 / 6.670 (6.646)        7.815 / 7.815 (7.799)        19.613 / 19.613 (19.598)
typ     7.380 / 7.380 (7.369)        8.079 / 8.079 (8.071)        19.765 / 19.765 (19.758)
fast    7.781 / 7.780 (7.775)        8.226 / 8.226 (8.222)        19.847 / 19.847 (19.843)
======  ===========================  ===========================  ===========================

Each figure is the slack in ns in the block and at the top, with the top's figure before
the change in parentheses (run 26).

The second change adds timing views of the test modes, written as the functional ones
from the hand-off constraints of each mode without the driving cells, each corner in a
run of its own:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - view
   * - ``mre_shift_slow.lib``, ``mre_shift_typ.lib``, ``mre_shift_fast.lib``
     - timing views of shift at the three corners
   * - ``mre_capture_slow.lib``, ``mre_capture_typ.lib``, ``mre_capture_fast.lib``
     - timing views of capture at the three corners

In both modes ``test_clk`` is the only clock, and every arc of these views is related to
it. ``clk`` and ``pclk`` have no arcs, since the clock muxes select ``test_clk``, and
neither have ``test_mode``, ``scan_en``, ``rst_n`` and ``presetn``, which the modes hold by
case analysis. The inputs that reach no register (``apb_addr[1:0]``, ``apb_prot`` and
``cin_data[63:32]``) have no arcs, as in the functional views. Every other port has setup
and hold arcs or delay arcs on ``test_clk``, the functional ports included, and no arc is
edited, because the test modes have no exceptions. The kit's scan flip-flops time their
data and scan data pins whatever the level of their scan enable, so ``scan_en`` moves no
arc from one pin to another. The views of shift and capture therefore have the same 414
timing groups, and their values differ by less than 0.5 ps.

A top holding the block reads each view back as it reads the functional one. It links the
abstract with the view, times a path through an input and an output arc on ``test_clk``
(``scan_in[0]`` and ``scan_out[0]`` in shift, ``cin_valid`` and ``mout_valid`` in capture),
and checks that every arc of the view starts at ``test_clk`` and that each port has arcs
exactly where the mode's table gives them. The block's slack is not compared for these
modes, since they have no latency-free bound, and each port delay of the top counts from
the clock port, not from the block's reference pin.

The tables of release 1.2 are generated as those of 1.1, and ``make lp-handoff`` fails when
these copies differ from its views. The pin and functional arc tables have the rows of 1.1.
The abstract serves every mode, so the pin table is one for all three. The tables of the
test modes list every port, the bits of a bus that agree in one row, with what the mode's
constraints do at it and the arcs the views give it. They differ only in the case analysis
of ``scan_en``.

What changes for the chip:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - power, sustained workload, typical corner
     - 45.037 mW (run 17), 50.743 mW on the own count (run 35)
     - 40.391 mW (run 23), 46.098 mW on the own count (run 35)
   * - clock gates
     - 60 (RTL)
     - 147 (60 RTL, 87 inferred)
   * - registers behind a gate
     - 4,179
     - 4,666
   * - scan chains
     - 8, of 1,037 to 1,038 flops
     - 8, of 1,037 to 1,038 flops
   * - chain 5's first and last flop
     - ``u_apb.apb_rdata[19]``, ``u_apb.apb_rdata[1]``
     - the same
   * - standard cells
     - 55,915, 992,328 um2
     - 54,873, 969,363 um2
   * - hold buffers
     - 2,190 (1.67%)
     - 1,846 (1.44%)

The inferred gates are the kit's ``sg13g2_slgcp_1`` with their test enable on ``scan_en``,
as the RTL's: in shift every flop is clocked, and in capture the gates follow their
enables. The chain order is new except for chain 5's ends, so a pattern generator takes it
from ``build/lp/handoff/mre_scan_chains.txt`` (section Scan).

Insertion delay at the port registers of release 1.2 beside release 1.1, in ns, each the
mean of early and late arrival, by ``make lp-clock-insertion`` on the layouts of run 22
(release 1.1: the ECO's database with its last extraction):

============  ===============  ======  ==========================  ==========================
clock         registers        count   slow, 1.1 / 1.2             fast, 1.1 / 1.2
============  ===============  ======  ==========================  ==========================
``clk``       centroid input       75  2.146-2.173 / 2.158-2.209   0.868-0.881 / 0.852-0.876
``clk``       marker output        69  2.218-2.239 / 2.181-2.210   0.888-0.896 / 0.869-0.881
``clk``       frame sync, irq       2  2.136-2.319 / 2.168-2.182   0.861-0.920 / 0.859-0.862
``clk``       scan                 13  2.137-2.227 / 2.163-2.206   0.863-0.890 / 0.855-0.882
``clk``       every register    8,209  2.096-2.355 / 2.108-2.308   0.844-0.934 / 0.832-0.903
``pclk``      APB                  83  0.761-0.767 / 0.709-0.727   0.307-0.311 / 0.293-0.306
``pclk``      scan                  3  0.765-0.767 / 0.715-0.727   0.311-0.311 / 0.298-0.306
``pclk``      every register       93  0.761-0.767 / 0.709-0.727   0.307-0.311 / 0.293-0.306
``test_clk``  centroid input       75  1.832-1.859 / 1.930-1.982   0.741-0.754 / 0.757-0.780
``test_clk``  marker output        69  1.904-1.925 / 1.954-1.983   0.761-0.769 / 0.774-0.785
``test_clk``  APB                  83  1.765-1.772 / 1.605-1.624   0.724-0.728 / 0.663-0.676
``test_clk``  frame sync, irq       2  1.822-2.005 / 1.941-1.954   0.734-0.793 / 0.764-0.767
``test_clk``  scan                 16  1.770-1.913 / 1.611-1.979   0.728-0.763 / 0.669-0.786
``test_clk``  every register    8,302  1.765-2.041 / 1.605-2.081   0.717-0.807 / 0.663-0.808
============  ===============  ======  ==========================  ==========================

The count is 1.2's; the scan rows change with the chain ends. ``clk`` stays within
0.05 ns of 1.1's arrivals at every port group, and ``pclk`` comes up to 0.05 ns earlier.
In shift, ``test_clk`` reaches the APB registers 0.14 to 0.16 ns earlier than in 1.1 at
the slow corner, since both trees were built again. The port budgets count from the mean
arrival of each clock, as before, so the chip balances against these figures.

.. include:: integration_pins_1_2.inc

.. include:: integration_arcs_1_2.inc

Shift:

.. include:: integration_arcs_shift_1_2.inc

Capture:

.. include:: integration_arcs_capture_1_2.inc

Release 2.0
-----------

Release 2.0 is the block of release 1.1 at four lanes (physical plan, section Release 2.0
four-lane derivative). Its register map is 1.1's, and the ID register reads 0x4D520204
(revision 0x02, lane field 4). Ports, pin positions, outline, keep-out, macro placement,
supply pins and grid, modes and port budgets are those of release 1.1, so the chip takes
2.0 in place of 1.2 without a change to its floorplan or budgets; software sees the lane
field and a shorter frame. Sign-off's frozen check holds the ports, pin shapes, pin order
and outline to 1.1's DEF. ``make l4-handoff`` writes the views into ``build/l4/handoff/``
at hand-off level 2, from the 2.0 layout, and reads each one back at all three corners; its
pin table and functional arc table equal 1.1's row for row, and the tables of shift and
capture equal 1.2's (run 30).

What changes for the chip, beside release 1.2:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - ID register
     - 0x4D520202
     - 0x4D520204
   * - worst frame of the workload, eight cameras at 128 centroids
     - 291,699 cycles, 2.472 ms
     - 182,941 cycles, 1.550 ms
   * - power, sustained workload, typical corner
     - 40.391 mW (run 23), 46.098 mW on the own count (run 35)
     - 50.223 mW (run 30), 56.613 mW on the own count (run 35)
   * - energy a frame at that power
     - 99.8 uJ, 114.0 uJ on the own count
     - 77.9 uJ, 87.8 uJ on the own count
   * - clock gates
     - 147 (60 RTL, 87 inferred)
     - 150 (63 RTL, 87 inferred)
   * - scan chains
     - 8, of 1,037 to 1,038 flops
     - 8, of 1,101 to 1,103 flops
   * - chain 5's first and last flop
     - ``u_apb.apb_rdata[19]``, ``u_apb.apb_rdata[1]``
     - the same
   * - standard cells
     - 54,873, 969,363 um2
     - 62,359, 1,072,218 um2
   * - utilization, routed
     - 57.62%
     - 60.55%
   * - hold buffers
     - 1,846 (1.44%)
     - 1,293 (0.92%)

The workload runs its frames back to back, so the power of 2.0 is taken over more frames a
second; the energy a frame is the power times the worst frame's time. The RTL gates of 2.0
are those of 1.2, one more in each of the two added lanes, and one on the register unit's
configuration registers, which run only at the start of an APB access. The chain order is
new except for chain 5's ends, so a pattern generator takes it from
``build/l4/handoff/mre_scan_chains.txt`` (section Scan).

Insertion delay at the port registers of release 2.0 beside release 1.2, in ns, by ``make
l4-clock-insertion`` on the layout of run 30:

============  ===============  ======  ==========================  ==========================
clock         registers        count   slow, 1.2 / 2.0             fast, 1.2 / 2.0
============  ===============  ======  ==========================  ==========================
``clk``       centroid input       75  2.158-2.209 / 2.199-2.450   0.852-0.876 / 0.870-0.946
``clk``       marker output        69  2.181-2.210 / 2.252-2.355   0.869-0.881 / 0.903-0.938
``clk``       frame sync, irq       2  2.168-2.182 / 2.319-2.375   0.859-0.862 / 0.918-0.925
``clk``       scan                 14  2.163-2.206 / 2.212-2.324   0.855-0.882 / 0.891-0.925
``clk``       every register    8,726  2.108-2.308 / 2.138-2.765   0.832-0.903 / 0.840-1.079
``pclk``      APB                  83  0.709-0.727 / 0.838-0.864   0.293-0.306 / 0.330-0.345
``pclk``      scan                  2  0.715-0.727 / 0.853-0.855   0.298-0.306 / 0.339-0.340
``pclk``      every register       93  0.709-0.727 / 0.838-0.865   0.293-0.306 / 0.330-0.345
``test_clk``  centroid input       75  1.930-1.982 / 1.946-2.198   0.757-0.780 / 0.767-0.843
``test_clk``  marker output        69  1.954-1.983 / 2.000-2.103   0.774-0.785 / 0.800-0.835
``test_clk``  APB                  83  1.605-1.624 / 1.784-1.811   0.663-0.676 / 0.725-0.740
``test_clk``  frame sync, irq       2  1.941-1.954 / 2.067-2.123   0.764-0.767 / 0.815-0.822
``test_clk``  scan                 16  1.611-1.979 / 1.800-2.072   0.669-0.786 / 0.734-0.822
``test_clk``  every register    8,819  1.605-2.081 / 1.784-2.513   0.663-0.808 / 0.725-0.976
============  ===============  ======  ==========================  ==========================

The count is 2.0's. The core tree of 2.0 is longer, since it reaches 8,726 registers
across a wider spread of gates, and its arrivals at the centroid input registers span
0.251 ns at the slow corner against 0.051 ns in 1.2. ``pclk`` arrives 0.13 ns later. The
port budgets count from the mean arrival of each clock, so the chip balances against these
figures; sign-off's port timing passes in all three modes (run 30).

.. include:: integration_pins_2_0.inc

.. include:: integration_arcs_2_0.inc

Shift:

.. include:: integration_arcs_shift_2_0.inc

Capture:

.. include:: integration_arcs_capture_2_0.inc

Release 2.1
-----------

Release 2.1 has 2.0's function, register map, ID word (0x4D520204), results, latency and
frame time, in 1.1's outline, pins, keep-out, macro places, supply pins and grid, modes and
port budgets, so the chip takes it in place of 2.0 or 1.2 without a change to its floorplan
or budgets. Sign-off's frozen check holds the ports, pin shapes, pin order and outline to
1.1's DEF. ``make lp4-handoff`` writes the views into ``build/lp4/handoff/`` at hand-off
level 2 and reads each one back at all three corners; its pin table and functional arc
table equal 1.1's row for row, and the tables of shift and capture equal 2.0's (run 38).

The power to budget is 40.502 mW at the typical corner on the sustained workload, which
is sign-off's figure and the own count alike. What changes for the chip, beside 2.0:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - power, sustained workload, typical corner, to budget
     - 56.613 mW (own count; sign-off 50.223 mW)
     - 40.502 mW (both counts)
   * - energy a frame at that power
     - 87.8 uJ (sign-off 77.9 uJ)
     - 62.8 uJ
   * - clock gates
     - 150 (63 RTL, 87 inferred)
     - 162 (75 RTL, 87 inferred)
   * - scan chains
     - 8, of 1,101 to 1,103 flops
     - 8, of 1,101 to 1,103 flops
   * - chain 5's first and last flop
     - ``u_apb.apb_rdata[19]``, ``u_apb.apb_rdata[1]``
     - the same
   * - standard cells
     - 62,359, 1,072,218 um2
     - 64,036, 1,079,887 um2
   * - utilization, routed
     - 60.55%
     - 60.77%
   * - hold buffers
     - 1,293 (0.92%)
     - 1,598 (1.12%)
   * - static IR drop, grid ``200`` and ``south``
     - 0.119% and 0.503% (at 50.22 mW)
     - 0.063% and 0.410% (at 40.50 mW)

The chain order is new except for chain 5's ends, so a pattern generator takes it from
``build/lp4/handoff/mre_scan_chains.txt`` (section Scan). In a simulation of the chip
from a random start, 2.1's configuration registers clear with the core reset even when
``rst_n`` is low from the first instant; 2.0's do not (release notes, section Random starts
of 2.0's RTL).

Insertion delay at the port registers of release 2.1 beside release 2.0, in ns, by ``make
lp4-clock-insertion`` on the layout of run 38:

============  ===============  ======  ==========================  ==========================
clock         registers        count   slow, 2.0 / 2.1             fast, 2.0 / 2.1
============  ===============  ======  ==========================  ==========================
``clk``       centroid input       75  2.199-2.450 / 2.265-2.364   0.870-0.946 / 0.886-0.928
``clk``       marker output        69  2.252-2.355 / 2.285-2.357   0.903-0.938 / 0.898-0.932
``clk``       frame sync, irq       2  2.319-2.375 / 2.331-2.371   0.918-0.925 / 0.907-0.955
``clk``       scan                 13  2.212-2.324 / 2.236-2.331   0.891-0.925 / 0.896-0.912
``clk``       every register    8,726  2.138-2.765 / 2.148-2.858   0.840-1.079 / 0.848-1.091
``pclk``      APB                  83  0.838-0.864 / 0.940-0.957   0.330-0.345 / 0.369-0.376
``pclk``      scan                  3  0.853-0.855 / 0.940-0.957   0.339-0.340 / 0.370-0.376
``pclk``      every register       93  0.838-0.865 / 0.940-0.957   0.330-0.345 / 0.369-0.376
``test_clk``  centroid input       75  1.946-2.198 / 1.997-2.096   0.767-0.843 / 0.779-0.821
``test_clk``  marker output        69  2.000-2.103 / 2.017-2.089   0.800-0.835 / 0.791-0.825
``test_clk``  APB                  83  1.784-1.811 / 1.861-1.878   0.725-0.740 / 0.756-0.763
``test_clk``  frame sync, irq       2  2.067-2.123 / 2.063-2.103   0.815-0.822 / 0.800-0.847
``test_clk``  scan                 16  1.800-2.072 / 1.861-2.064   0.734-0.822 / 0.757-0.804
``test_clk``  every register    8,819  1.784-2.513 / 1.861-2.590   0.725-0.976 / 0.741-0.984
============  ===============  ======  ==========================  ==========================

The count is 2.1's; 2.0's scan row of ``pclk`` had 2 registers. The core tree of 2.1 holds
each port group's registers within 0.10 ns at the slow corner, where 2.0 spread the centroid
inputs over 0.251 ns, since the flow balances the groups (physical plan, section Release
2.1 power recovery of the four-lane part). The scan row of ``test_clk`` spans registers of
both functional domains, so its spread stays 0.20 ns. ``pclk`` arrives 0.09 ns later than in
2.0. The port budgets count from the mean arrival of each clock, and sign-off's port timing
passes in all three modes (run 38).

The figures above are on the flow's extraction, which is also the hand-off SPEF. With the
parasitics that sign-off extracted from the same layout in its whole run (``make
lp4-port-groups-signoff``, run 43), the spreads of the ``clk`` groups are, in ns:

====================  ======================  ======================
group                 slow, flow / sign-off   fast, flow / sign-off
====================  ======================  ======================
centroid input        0.099 / 0.101           0.042 / 0.044
marker output         0.072 / 0.063           0.034 / 0.029
frame sync, irq       0.040 / 0.049           0.047 / 0.056
scan                  0.095 / 0.087           0.016 / 0.029
====================  ======================  ======================

The centroid input group thus exceeds the 0.10 ns bound of 2.1 by 1 ps on sign-off's
parasitics, a miss of 2.1 (release notes, section Port groups of 2.1 on sign-off's
parasitics). Over the 490 port registers
of ``clk``, ``pclk`` and ``test_clk``, sign-off's extraction gives arrivals from 0.020 ns
earlier to 0.014 ns later than the flow's at the slow corner, and from 0.002 to 0.076 ns
later at the fast corner. A chip that times 2.1 with the hand-off SPEF therefore sees the
port registers up to 0.020 ns (slow) and 0.076 ns (fast) from where the block's sign-off
places them.

.. include:: integration_pins_2_1.inc

.. include:: integration_arcs_2_1.inc

Shift:

.. include:: integration_arcs_shift_2_1.inc

Capture:

.. include:: integration_arcs_capture_2_1.inc

Releases 1.3 and 2.2
--------------------

Releases 1.3 (two lanes) and 2.2 (four lanes) replace 1.2 and 2.1 in the same place: the
function, register map, ID words (0x4D520202 and 0x4D520204), results, ports, pin positions,
outline, keep-out, macro places, supply pins and grid, modes and port budgets are those of
1.2 and 2.1, and sign-off's frozen check holds the ports, pin shapes, pin order and outline
to 1.1's DEF. ``make lp-handoff`` and ``make lp4-handoff`` write the views into
``build/lp/handoff/`` and ``build/lp4/handoff/`` at hand-off level 2 and read each one back at
all three corners; the pin tables and functional arc tables equal 1.1's row for row.

Two things change at the pins. The frame time is bounded for every scene: a frame of eight
cameras at 128 centroids takes at most 271,242 core cycles at two lanes and 191,874
at four (specification, section Worst frame of releases 1.3 and 2.2), and the workload's frame
230,792 and 116,156 cycles, against 291,699 and 182,941 before. And the APB side
sees a core reset's assertion two ``pclk`` edges after ``rst_n`` falls, so an access that
``rst_n`` interrupts ends one or two cycles later than in 1.2 and 2.1, with PSLVERR or with
OKAY and the true read data (interface specification, section Resets and transfers).
``rst_n`` also reaches the D pin of a ``pclk`` flop, bounded like the reset synchronizers,
which the functional views give as the same ``rst_n`` to ``pclk`` arc as before.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (1.2)
     - release 2.2 (2.1)
   * - frame time, workload
     - 230,792 cycles (291,699)
     - 116,156 cycles (182,941)
   * - worst frame, any scene
     - 271,242 cycles (not bounded)
     - 191,874 cycles (not bounded)
   * - power, sustained workload, typical corner, to budget
     - 47.079 mW own count; sign-off 41.187 (46.098; 40.391)
     - 44.316 mW, both counts (40.502)
   * - energy a frame at that power
     - 92.1 uJ (114.0)
     - 43.6 uJ (62.8)
   * - standard cells, routed
     - 91,133, 1,552,029 um2
     - 102,641, 1,682,929 um2 (64,036, 1,079,887)
   * - utilization, routed
     - 68.08%
     - 71.50% (60.77%)
   * - hold buffers
     - 2,647 (1.27%)
     - 6,287 (2.78%; 1,598, 1.12%)
   * - static IR drop, worst of five grids (``south``)
     - 0.394% (0.396%)
     - 0.420% (0.410%)
   * - scan chains
     - 8, of 1,623 to 1,624 flops
     - 8, of 1,686 to 1,688 flops (1,101 to 1,103)
   * - chain 5's first and last flop
     - ``u_apb.apb_rdata[19]``, ``u_apb.apb_rdata[1]``
     - the same

The chain order is new except for chain 5's ends, so a pattern generator takes it from each
views folder's ``mre_scan_chains.txt`` (section Scan). In 2.2 every chain but chain 5 starts
and ends on a core flop whose clock passes no clock gate, so the scan ports' registers sit
near the mean arrival of the port registers. The core tree's spread over each port group of
2.2 at the slow corner is at most 0.099 ns on sign-off's parasitics (scan; centroid input
0.085, marker output 0.082, frame sync and irq 0.071 ns). On the hand-off SPEF, the flow's
extraction, the scan group spreads 0.112 ns and the others 0.056 to 0.097 ns (release notes,
section Port groups of 2.2 on the flow's extraction).

Release 1.3:

.. include:: integration_pins_1_3.inc

.. include:: integration_arcs_1_3.inc

Shift:

.. include:: integration_arcs_shift_1_3.inc

Capture:

.. include:: integration_arcs_capture_1_3.inc

Release 2.2:

.. include:: integration_pins_2_2.inc

.. include:: integration_arcs_2_2.inc

Shift:

.. include:: integration_arcs_shift_2_2.inc

Capture:

.. include:: integration_arcs_capture_2_2.inc
