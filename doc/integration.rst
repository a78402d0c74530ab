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
  0.07 um into the keep-out along its west edge (run 7). The chip's wells and implants must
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
the block. The positions below are the centres of the pin shapes in the abstract of run 7.

=====  ======  ====  ==================================================================
edge   layer   pins  span
=====  ======  ====  ==================================================================
west   Metal3  69    ``cin_``, y from 20.58 to 1589.70
east   Metal3  67    ``mout_``, y from 301.14 to 359.94, below the keep-out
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
SDC             own script     every port budget of the specification's limits (3.4 ns
                               on the centroid inputs, frame sync and ``irq``, 4.2 ns on
                               the marker output and the scan ports, 9.0 ns on APB, 10 ns
                               on ``test_clk`` in shift), counted from a reference pin,
                               and a reason right above every exception and case analysis
LEF             own script     size equal to the die, every pin at its DEF position and
                               layer, signal pins on the edge on TopMetal1 or below,
                               ``VDD`` and ``VSS`` on TopMetal1, obstructions covering
                               Metal1 to TopMetal1 but for the keep-out and the pins,
                               nothing on TopMetal2
LEF, Liberty    the router     a top netlist that holds the block links with the abstract
                               and each corner's view, and times a path through an input
                               and an output arc, and the edited exception arcs of the
                               reset ports match the block's own slack
==============  =============  =============================================================

In run 7 every read-back passed. The final netlist read 0.784 ns of setup and 0.164 ns of
hold slack at the slow corner with the hand-off files, as the routed timing of the flow
does, and 0.066 ns of hold at the fast corner.

What each view leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The GDS has no metal fill, and the kit's SRAMs in it are the kit's own layouts, which the
block's DRC and LVS treat as black boxes. The netlist has no supply ports and no fill
cells. In it, 25 SRAM data outputs that the logic does not read and two repair buffers
drive no load.

The SPEF files hold one extraction at the nominal rules of the flow, with coupling
capacitances. The slow and fast files scale every capacitance by 1.12 and 0.88 through the
capacitance unit of their header, and the resistance is nominal at every corner. The 27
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

The functional constraints have two kinds of exception. The reset bounds are given from
ports: ``rst_n`` must reach its synchronizers within one core period and ``presetn``
within one ``pclk`` period, both ignoring clock latency, and neither has a hold check. The
clock-domain crossings are given from a clock to a clock: between ``clk`` and ``pclk`` in
both directions, a path must arrive within one core period, ignoring clock latency, and has
no hold check. A crossing touches a port arc only where the port's delay is on one clock
and the register behind the port on the other. In the functional mode that is scan chain
5, which starts and ends on APB flops while its ports take the marker output's budget on
``clk``. ``scan_in[5]`` feeds a ``pclk`` flop, and ``scan_out[5]`` is driven by one. No
other port arc crosses.

A check arc at an input holds the delay from the port to the register and the register's
setup, less the latency of the capture clock inside the block. That is right for a
synchronous path. Where the block bounds a path with a delay that ignores clock latency,
the chip will bound it the same way, and the arc then hides the capture latency. The arcs
of ``rst_n`` to ``clk``, of ``rst_n`` and ``presetn`` to ``pclk`` and of ``scan_in[5]`` to
``pclk`` are wrong in this way, by 1.98 ns on ``clk`` and 0.72 ns on ``pclk`` at the slow
corner and by 0.81 ns and 0.30 ns at the fast corner (run 7). The views take these arcs
from a second model of the same run, written with ideal clocks, which holds the delay
and the check without the latency. A top that bounds ``rst_n`` and ``presetn`` as the block
does then reads the block's own slack within 14 ps at every corner, where the arcs as
written read it 0.30 ns to 1.98 ns better.

The other arcs that an exception touches are at most pessimistic. The hold arc of
``scan_in[5]`` to ``pclk`` stands for a check that the block does not make, and the views
leave it out, as the writer itself leaves out the hold arcs of the resets. Output arcs are
delays, which no exception changes. The arcs of ``scan_out[5]`` include the ``pclk``
latency inside the block, which the block's bound ignores, so a top that bounds the path as
the block does reads it pessimistic by that latency, and its early arc stands for a hold
check that the block does not make. ``rst_n`` and ``presetn`` also reach the test-mode
inputs of the reset bypass muxes, which no clock captures. The block bounds those paths as
well, and no arc models them, since the functional mode does not select those inputs.

The table lists every port arc under an exception. It is generated by
``scripts/arc_table.py`` from the views, so it follows the constraints as they stand, and
``make handoff`` fails when this copy differs.

.. include:: integration_arcs.inc
