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

The keep-out takes a quarter of the block's width and a third of its height at the
northeast corner. The block has no cell, wire, via or pin in it on any layer from Metal1 to
TopMetal1, and its placement and routing treat it as blocked. The PLL and its guard ring go
there, and the chip routes to them across the keep-out's north and east edges. The block's
abstract has no obstruction over the keep-out, so that the chip can place into it.

Pins
----

Signal pins lie on the block edge, on Metal2 on the south and north edges and on Metal3 on
the west and east edges. Their order within an edge follows the placement until the
outline is fixed, and the abstract gives the final positions.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - edge
     - ports
     - span of the edge
   * - west
     - ``cin_valid``, ``cin_ready``, ``cin_data[63:0]``, ``cin_camera[2:0]``
     - the whole edge
   * - east
     - ``mout_valid``, ``mout_ready``, ``mout_data[63:0]``, ``mout_last``
     - y from 166.34 to 366.34, below the keep-out
   * - south
     - ``apb_addr[11:0]``, ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_wdata[31:0]``,
       ``apb_strb[3:0]``, ``apb_prot[2:0]``, ``apb_rdata[31:0]``, ``apb_ready``,
       ``apb_slverr``, ``pclk``, ``presetn``, ``frame_sync``, ``irq``, ``rst_n``,
       ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - x from 20 to 67.68, 753.17 to 1008.19 and 1424.83 to 1679.84, clear of the
       macros on the edge
   * - north
     - ``clk``
     - x from 1818.76 to 1848.76, beside the keep-out

The port budgets and loads are in the specification's limits and the constraints
(``constraints/``). Every signal port is driven or captured by a register of the block.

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

All five grids were analysed on the layout of run 5, at the power of the sign-off workload
(44.4 mW at the typical corner, 1.2 V). The grid ``200`` was analysed in the whole sign-off
of run 6 and again with the command above, with equal figures. The other grids were run with
the command above, each into the folder named in the table.

===========  ==================  ==================  ==========================
grid         ``VDD`` drop        ``VSS`` drop        run
===========  ==================  ==================  ==========================
``200``      0.059% (0.71 mV)    0.045% (0.54 mV)    run 6, ``build/so_ir_200``
``400``      0.062% (0.74 mV)    0.061% (0.73 mV)    ``build/so_ir_400``
``800``      0.117% (1.40 mV)    0.085% (1.02 mV)    ``build/so_ir_800``
``edges``    0.201% (2.42 mV)    0.201% (2.42 mV)    ``build/so_ir_edges``
``south``    0.439% (5.27 mV)    0.420% (5.04 mV)    ``build/so_ir_south``
===========  ==================  ==================  ==========================

Every grid keeps the block far under 3%. The block therefore needs only that a TopMetal2
strap of each net cross every regular strap of that net at least once. The coarsest grid
that does so, one pair of straps inside the south edge (``south``), gives 0.44%, and any
finer grid gives less. A chip grid that leaves regular straps unfed was not analysed, for
example straps along the north edge alone, which miss the column below the keep-out.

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
``clk``       centroid input     75      2.124   2.163   0.039   0.874   0.887   0.013
              marker output      69      2.078   2.200   0.122   0.862   0.893   0.031
              frame sync, irq    2       2.094   2.185   0.091   0.859   0.895   0.036
              scan               14      2.064   2.202   0.138   0.844   0.888   0.043
              every register     8,161   2.043   2.236   0.193   0.842   0.906   0.063
``pclk``      APB                83      0.769   0.786   0.017   0.320   0.324   0.004
              scan               2       0.783   0.785   0.001   0.322   0.323   0.001
              every register     93      0.769   0.786   0.017   0.320   0.324   0.004
``test_clk``  centroid input     75      1.905   1.944   0.039   0.785   0.797   0.013
              marker output      69      1.859   1.981   0.122   0.773   0.804   0.031
              APB                83      1.725   1.742   0.017   0.719   0.723   0.004
              frame sync, irq    2       1.875   1.966   0.091   0.770   0.806   0.036
              scan               16      1.740   1.983   0.243   0.721   0.799   0.077
              every register     8,254   1.725   2.017   0.291   0.719   0.816   0.097
============  =================  ======  ======  ======  ======  ======  ======  ======

The table was measured on the layout of run 5 by ``make clock-insertion``. It runs
``scripts/clock_insertion.tcl`` on the final database with the flow's extracted parasitics
of each corner, one corner a session, and writes ``build/flow/clock_insertion_slow.rpt``
and ``build/flow/clock_insertion_fast.rpt``. The script fails when it cannot read an input,
when a clock reaches no register, or when no register of a clock meets a port.
``make clock-bad-input-check`` shows it failing on a truncated database and on clocks that
reach no register.

In the functional mode the scan ports are timed against ``clk``. Chain 5 starts and ends on
APB registers, which form the scan row of ``pclk``.

The flow's parasitics are the ones that ``make handoff`` delivers with the timing views.
Sign-off extracts its own, and with the parasitics of the sign-off of run 6 in place of the
flow's, the same script reads each delay up to 0.05 ns later at the slow corner and up to
0.09 ns later at the fast corner, with each skew within 0.06 ns of the table. It then gives
the arrivals that sign-off reports for its port registers, for example 2.233 ns at the
``irq`` register at the slow corner.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are active low, may be
asserted at any time, and are released inside the block through two-flop synchronizers.
Each must stay low for at least the length given in the specification, section Resets,
counted in cycles of every clock that sees it. In test mode the pin resets reach the
registers directly, so the tester holds both inactive during shift.

Hand-off views
--------------

================  =============================================================
view              use
================  =============================================================
GDS               layout, merged with the kit's cells and SRAMs
LEF abstract      outline, pins, supply pins on TopMetal1, obstructions on
                  Metal1 to TopMetal1 outside the keep-out
Liberty           slow (1.08 V, 125 C), typical and fast corners
netlist           Verilog of the final layout, with the scan chains
SPEF              extracted parasitics of the final layout
SDC               ``constraints/mre_func.sdc`` and ``constraints/mre_shift.sdc``
================  =============================================================
