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
VSS     23.68 + 75.6 k, for k = 0 to 32          the core height, and south of the keep-out
                                                 (y up to 1073.52) where x > 1811.52
VDD     61.48 + 75.6 k, for k = 0 to 31          as for VSS
======  =======================================  =============================================

Two more ``VDD`` straps reach rails that the regular straps miss: one at x = 33.56 over the
core height, west of the bank column, and one at x = 1846.16 from y = 1507.59 to the core
top, between the group table and the keep-out.

The chip feeds them from its TopMetal2 straps. For the static IR drop analysis the chip's
straps are assumed to run east to west, 20 um wide, with ``VDD`` and ``VSS`` alternating
every 100 um, so that each net repeats every 200 um (``VDD`` centred at y = 50 + 200 j and
``VSS`` at y = 150 + 200 j). The supplies are fed at every point where such a strap crosses
a block pin of its own net, and the drop inside the block must stay under 3% of the supply
on each net. A chip grid with a coarser pitch leaves more drop to the block and must be
checked again.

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
