Physical plan
=============

``mre`` is laid out as one flat block on IHP SG13G2, a rectangle 1.5 times wider than tall.
The nine SRAM macros stand along the edges with their pin edges turned towards the logic
that uses them, the logic fills the middle, and the northeast corner is a keep-out that
holds the hub's PLL and its guard ring. Signals and the supply grid use Metal1 to
TopMetal1. TopMetal2 belongs to the chip. The layout flow is in ``flow/``, its settings in
``flow/settings.tcl`` and the check that holds a placed design to this plan in
``scripts/check_floorplan.tcl``.

Outline
-------

The outline is sized from the synthesized netlist for a utilization of 52%, where
utilization is the area of the standard cells and macros over the core area outside the
keep-out. The core lies 7.68 um (16 sites) inside the die at the west and east edges and
7.56 um (two rows) at the south and north edges, so that it starts on the cell grid and
the pins on the die edge stay clear of the outermost rails. The keep-out is a quarter of
the die width by a third of its height.

With die height ``H``, width ``1.5 H``, margins ``mx = 7.68`` and ``my = 7.56`` um, the
usable core is

.. code-block:: text

   (1.5 H - 2 mx) (H - 2 my) - (0.375 H - mx) (H / 3 - my) = (cells + macros) / 0.52

which is solved for ``H``. The core is then rounded to whole sites (0.48 um) and rows
(3.78 um), and the keep-out corner is rounded outwards to the same grid, so that the
keep-out is never smaller than its share.

======================================  =====================================
quantity                                value at RTL freeze (run 3)
======================================  =====================================
standard cells (44,761 cells)           772,521 um²
macros (nine)                           1,055,043 um²
die                                     2415.84 x 1610.28 um
core                                    (7.68, 7.56) to (2408.16, 1602.72)
keep-out                                (1811.52, 1073.52) to the die corner
utilization                             52.02%
======================================  =====================================

The first synthesis, at ``LANES`` = 4, gave 2472.00 x 1648.08 um (run 2).

The outline follows the netlist until RTL freeze. Its width and height are then written
into ``die_size`` in the flow settings and stay fixed, and the floorplan check holds each
later netlist to 52% within one point.

Scan flops, repair buffers and the clock tree come on top of the synthesized cells. The
scan flops alone add about 120,000 um² (8,254 flops, 14.5 um² each), which raises the
utilization to 55%.

Floorplan
---------

Every macro of the kit has all its signal pins on one long edge, the south edge in R0.
MX turns that edge north. Each macro is placed so that its pin edge faces the logic that
uses it, flush with the core edge wherever it touches one.

=================  ===================================  ==============================================
region             place                                contents
=================  ===================================  ==============================================
west strip         60 um along the west edge            ingest, next to the ``cin_`` pins, reaching
                                                        both channels' west mouths
west column        east of the west strip,              from the south: bank 0 (MX), channel A,
                   685.49 um wide                       bank 2 (R0), bank 1 (MX), channel B,
                                                        bank 3 (R0)
channels A and B   between each facing pair of banks,   bank wrappers, their tie cells and the
                   356.15 um tall                       ingest write path
centre west        east of the channels' mouths         lanes, line unit, fetch arbiter and group
                                                        builder
south centre       on the south edge                    calibration RAM (MX), APB interface
north centre       on the north edge                    group table (R0), its east end 40 um from the
                                                        keep-out
centre                                                  triangulation
southeast          below the keep-out, flush with       position table (MX) on the south edge, the
                   the east edge                        track channel, velocity table (R0), point
                                                        list (R0) under the keep-out
keep-out           northeast quarter of the width by    nothing, on any layer from Metal1 to TopMetal1
                   the top third of the height
=================  ===================================  ==============================================

===============================  ===================================  ======  ====================  ====================
instance                         macro                                orient  lower left (um)       pin edge faces
===============================  ===================================  ======  ====================  ====================
``u_bank0.u_macro``              RM_IHPSG13_2P_512x32_c2_bm_bist      MX      (67.68, 7.56)         channel A
``u_bank2.u_macro``              RM_IHPSG13_2P_512x32_c2_bm_bist      R0      (67.68, 583.48)       channel A
``u_bank1.u_macro``              RM_IHPSG13_2P_512x32_c2_bm_bist      MX      (67.68, 807.03)       channel B
``u_bank3.u_macro``              RM_IHPSG13_2P_512x32_c2_bm_bist      R0      (67.68, 1382.95)      channel B
``u_cal.u_ram.u_macro``          RM_IHPSG13_1P_512x32_c2_bm_bist      MX      (980.11, 7.56)        centre
``u_group_table.u_ram.u_macro``  RM_IHPSG13_1P_256x64_c2_bm_bist      R0      (987.04, 1483.94)     centre
``u_track.u_pos_table.u_macro``  RM_IHPSG13_1P_256x64_c2_bm_bist      MX      (1623.68, 7.56)       track channel
``u_track.u_vel_table.u_macro``  RM_IHPSG13_1P_256x64_c2_bm_bist      R0      (1623.68, 406.34)     track channel
``u_point_list.u_ram.u_macro``   RM_IHPSG13_1P_256x64_c2_bm_bist      R0      (1623.68, 954.74)     southeast and centre
===============================  ===================================  ======  ====================  ====================

The macros are found by their master and by the unit in their instance path (``u_bank0``
to ``u_bank3``, ``u_cal``, ``u_group_table``, ``u_point_list``, ``u_pos_table`` and
``u_vel_table``), and their positions are computed from the outline, so the same script
serves any outline.

Banks
~~~~~

The banks stand in two facing pairs, so that each channel collects the pins of both ports
of two banks, and the bank wrappers sit between the pins they drive. Bank 2 and bank 1
face each other with their pinless edges, one row (3.78 um) apart, because abutted they
break the kit's Metal2 spacing and well width rules between their own shapes (run 4).
Bank 0 is flush with the south core edge and bank 3 with the north one, and the two
channels share the rest of the column height:
``(1595.16 - 4 x 219.77 - 3.78) / 2 = 356.15`` um each.

The column starts 60 um east of the core edge. Ingest needs about 22,000 um² at 52%
(11,400 um² of cells), which is 14 um of that strip. The rest keeps vertical tracks on
Metal2 and Metal4 free between the two channels' west mouths, which the bank column cannot
offer, because the banks block Metal1 to Metal4.

Lanes read port B of their bank through the channels' east mouths. The lane pipeline gives
that wire a cycle of its own, so the lanes and the line unit may sit together in the centre
west. The channels are open to the placer, which fills their free rows with the logic
nearest to the banks. At the first placement that was part of the four lanes in channel A
and part of the group builder's claimed and released bits in channel B. A trial global
route found no overflow in the channels, and 4 tracks of overflow on TopMetal1 where lane
nets leave channel A across the bank column. A density cap of 30% on both channels kept
that logic out but cost 0.6 ns of worst slack, so the channels carry no cap.

Calibration and group table
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The calibration RAM is read by the line unit and triangulation and written over APB. It
sits on the south edge, centred between the bank column and the southeast tables, with its
pins facing north. The APB pins are on the south edge beside it.

The group table is written by the group builder and read by triangulation. It sits on the
north edge with its pins facing south. Its east end stays 40 um west of the keep-out, which
leaves the ``clk`` pin room between the table and the PLL.

Southeast tables
~~~~~~~~~~~~~~~~

The 256x64 tables are 784.48 um wide and cannot be turned, and the core below the
keep-out is 596.64 um wide, so the three tables, flush with the east core edge, reach
187.84 um west of the keep-out's column. The position table lies on the south edge (MX) and the velocity table (R0) faces it
across the track channel, which holds the track unit, the marker output stage and the
``mout_`` pins. The channel is 280 um tall. The track unit (51,000 um²), the output stage
(10,200 um²) and the wrappers of the two tables (17,200 um²) need 150,600 um² at 52%,
which is 192 um of the tables' width, and the two pin-edge halos add 80 um.

The point list is written by triangulation and read by the track unit. It lies under the
keep-out with its pins facing south, towards both.

Halos
~~~~~

Every pin edge has a placement blockage 40 um deep along its full length, so that the
router can fan out of the pins. Rows are cut 10 um away from the other macro edges. The
keep-out has no rows, a placement blockage and a routing obstruction on every layer from
Metal1 to TopMetal1.

Pins
----

Pins are placed by group on their edges, on Metal2 on the south and north edges and on
Metal3 on the west and east edges, at least two tracks apart and 20 um clear of the die
corners. Within its edge a pin goes where its logic was placed. South pins stay off the
edges of the macros that touch the south edge (bank 0, the calibration RAM and the
position table).

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - ports
     - edge
     - place
   * - ``cin_valid``, ``cin_ready``, ``cin_data``, ``cin_camera``
     - west
     - along the west strip
   * - ``mout_valid``, ``mout_ready``, ``mout_data``, ``mout_last``
     - east
     - the track channel, below the keep-out
   * - ``apb_*``, ``pclk``, ``presetn``, ``frame_sync``, ``irq``, ``rst_n``, ``test_clk``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - clear of the macros on the edge
   * - ``clk``
     - north
     - between the group table and the keep-out
   * - ``VDD``, ``VSS``
     - top
     - TopMetal1 straps

Power grid
----------

The grid has one supply pair, ``VDD`` and ``VSS``. The macros' ``VDD!`` and ``VDDARRAY!``
join ``VDD`` and their ``VSS!`` joins ``VSS``.

=========  ===========  ========  ========================  ===========================================
layer      shape        width     pitch (each net)          connects to
=========  ===========  ========  ========================  ===========================================
Metal1     rails        0.44 um   every row                 TopMetal1, by via stacks
Metal5     horizontal   2.0 um    30.24 um (8 rows)         TopMetal1, and the macros' Metal4 pins
TopMetal1  vertical     3.2 um    75.6 um (20 rows)         Metal1 and Metal5, and the block's pins
=========  ===========  ========  ========================  ===========================================

The ``VDD`` and ``VSS`` straps of a layer alternate at half the pitch. The Metal5 straps
lie midway between two rails, clear of the via stacks from Metal1 to TopMetal1. They cross
every macro, whose supply pins are upright Metal4 stripes, and a macro grid adds the vias
between the two. The ``VDD!`` section of a 1P macro's stripe is 38.8 um tall (47.0 um on
the 2P banks), so a pitch of 30.24 um puts at least one whole ``VDD`` strap across each.

The TopMetal1 straps carry the block's supply pins. The chip feeds them from its TopMetal2
straps, and the static IR drop is judged with the supplies fed where those straps cross the
pins. The assumed chip strap pitch is given in the integration notes (section Chip grid
and IR drop). No strap enters the
keep-out, and nothing is drawn on TopMetal2.

Clock structure
---------------

``clk`` enters on the north edge beside the keep-out, where the PLL sits, and ``pclk`` and
``test_clk`` enter on the south edge. A clock mux (a kit cell) gives each domain
``test_clk`` while ``test_mode`` is high. Every tree is rooted at its mux output.

The trees are built by the router with both modes loaded. ``clk`` and ``pclk`` get their
trees from their muxes, and ``test_clk`` gets a buffered net to both muxes that is
balanced against the two trees behind them, so that the scan chains shift with both
domains clocked together. No net of a tree drives more than 8 pins, the kit's fanout
limit, and the tree builder is given a skew target of 0.15 ns. The trees came out with
0.19 ns of skew over every register of ``clk`` and 0.20 ns over those of ``test_clk`` at
the slow corner (integration notes, section Insertion delay at the ports). The core domain
has 60 clock gates written in the RTL: 56 on the group builder's claim and release words,
one in each of the two lanes, one in triangulation and one in the track unit. Together
they gate 4,179 of the 8,302 registers (power split of the 1.1 layout, run 20). Each
gate is a sink of the tree, its branch is built behind it, and the branches are balanced
with the rest of the tree. Release 1.2 adds 87 gates that synthesis infers (section
Release 1.2 power recovery).

The 13 macro clock pins (port A and port B of each bank, and the five single-port macros)
are clocked 0.70 to 0.71 ns ahead of the mean register arrival at the slow corner and
0.25 to 0.30 ns ahead at the fast corner (run 12). The wrapper registers drive the macro
inputs directly, and the macros' input hold is 0.85 to 1.05 ns at the slow corner against
0.34 to 0.41 ns at the fast one. The early clock covers most of that hold, which would
otherwise take hold buffers, and adds the same time to the macro read paths. The rest is
repaired with hold buffers, most of them at the fast corner. The macro input setup keeps
more than 5 ns.

The macro pins are taken off the core tree while it is built. They then get a tree of
their own (net ``macro_clock``), rooted at a buffer on the core mux output, which reaches
all nine macros within 20 ps of each other. It is shallower than the register tree because
it has only 13 sinks. Where it does not give the whole lead, buffers (``core_clock_delay``)
are put between the mux and the register tree, at most four, until the macros lead the
mean register arrival by 0.7 ns or more at the slow corner. The flow writes each macro's
arrival and lead at both corners to ``build/flow/6_cts_macro_clocks.rpt``.

The constraints are read again once the tree is built, so that the port budgets count from
the mean register arrival of each clock.

Hold is repaired at both corners with buffers only, since the delay cells are not in the
cell list, and hold buffers must stay under 8% of the standard-cell area.

Scan chains
-----------

Every flip-flop of both domains is on one of eight chains, from ``scan_in[i]`` to
``scan_out[i]``, shifted by ``test_clk`` while ``scan_en`` is high.

After the floorplan each flop is replaced by its scan twin of the same drive, with its nets
joined again and ``SCE`` on ``scan_en``:

====================  =====================
flop                  scan flop
====================  =====================
``sg13g2_dfrbpq_1``   ``sg13g2_sdfrbpq_1``
``sg13g2_dfrbpq_2``   ``sg13g2_sdfrbpq_2``
``sg13g2_dfrbp_1``    ``sg13g2_sdfrbp_1``
``sg13g2_dfrbp_2``    ``sg13g2_sdfrbp_2``
====================  =====================

The chains are stitched by location after a first global placement. The flops are cut
into eight strips of equal count from west to east, and each chain runs north along the
west half of its strip and back south along the east half, so that both its ends lie near
the south edge. The strips take the ``scan_in`` and ``scan_out`` pins in the order of their
positions on that edge.

A flop whose output feeds only the ``D`` input of one other flop, as a synchronizer's first
stage does, is stitched right ahead of that flop. The first stage of a synchronizer then
drives nothing but its second stage, and no chain can end on it. In run 12 the chains
held 1,031 to 1,032 flops. The ECO of release 1.1 inserts six flops into every chain, so
that each holds 1,037 or 1,038 (section Release 1.1 ECO).

The chains cross between the clock domains freely, because both domains shift on
``test_clk``. Hold between the two trees in shift mode is repaired like any other hold
path, since the cell list has no lockup latch. ``scan_en`` gets its buffer tree from the
fanout limit of 8 when the placement is legalized.

Timing constraints
------------------

The constraints are written by mode. ``constraints/mre_func.sdc`` holds the functional mode,
with ``clk`` at 8.474 ns and ``pclk`` at 20 ns, and ``constraints/mre_shift.sdc`` holds scan
shift, with ``test_clk`` at 40 ns reaching both domains. Both read
``constraints/mre_common.sdc`` for the uncertainty (0.25 ns setup, 0.05 ns hold), the 5%
derates, the port drivers and the loads. Every port budget counts from the mean register
arrival of its clock. The budgets are the specification's limits, and the integration
notes give them in a table (section Port budgets).

``clk`` and ``pclk`` are asynchronous. Every path between them is bounded by a maximum delay
that ignores clock latency and has no hold check, and each bound names the registers it is
written for, so that it catches no other path. The table lists each exception and case
analysis, the endpoints that it covered in the sign-off timing of run 9 at the slow corner,
and its reason. No multicycle path is used, and no false path lies inside one clock.

====  ======  ==========================================  =========  ====================================================
item  mode    exception                                   endpoints  reason
====  ======  ==========================================  =========  ====================================================
1     func    ``set_case_analysis 0 test_mode``           -          functional clocks and synchronized resets selected
2     func    ``set_case_analysis 0 scan_en``             -          flops load functional data, clock gates follow
                                                                     their enables
3     func    max delay 8.474 ns from ``rst_n`` to the    4          ``rst_n`` asserts both synchronizers
              core and apb-side core reset                           asynchronously; release is synchronized in each
              synchronizers                                          domain
4     func    max delay 20 ns from ``presetn`` to the     2          as item 3, for the apb reset
              apb reset synchronizer
5     func    max delay 8.474 ns from ``pclk`` to the     380        request and held data enter the core behind the
              ``D`` pins of ``u_registers`` and                      request synchronizer (the request stays stable
              ``u_cal``                                              until the acknowledge is seen)
6     func    no hold from ``pclk`` to those pins         380        the clocks are asynchronous
7     func    max delay 8.474 ns from ``clk`` to the      34         acknowledge and held read data enter the apb side
              ``D`` pins of ``u_apb``                                behind the acknowledge synchronizer
8     func    no hold from ``clk`` to those pins          34         the clocks are asynchronous
9     func    max delay 8.474 ns from ``pclk`` to the     7          chain links from an apb flop into a core flop,
              ``SCD`` pins of the core's flops                       which carry data only in shift mode
10    func    no hold from ``pclk`` to those pins         7          the clocks are asynchronous
11    func    max delay 20 ns from ``clk`` to the         8          chain links from a core flop into an apb flop
              ``SCD`` pins of the apb flops
12    func    no hold from ``clk`` to those pins          8          the clocks are asynchronous
13    func    false path from ``pclk`` to ``scan_out``    1          chain 5 ends on an apb flop, and ``scan_out``
                                                                     carries chain data only in test mode
14    shift   ``set_case_analysis 1 test_mode``           -          ``test_clk`` clocks both domains, pin resets
                                                                     bypass the synchronizers
15    shift   ``set_case_analysis 1 scan_en``             -          every chain shifts, clock gates held open
16    shift   ``set_case_analysis 1 rst_n``               -          the tester holds the core reset inactive
17    shift   ``set_case_analysis 1 presetn``             -          the tester holds the apb reset inactive
18    func    max delay 8.474 ns from ``rst_n`` to the    1          ``rst_n`` enters the apb side's copy of the core
              ``D`` pin of the first flop of the apb                 reset as data, through a two-flop synchronizer
              side's copy of the core reset (1.3 and                 that the apb reset clears; in these releases
              2.2 only)                                              item 3 bounds the core reset synchronizer alone
====  ======  ==========================================  =========  ====================================================

Item 18 is in ``constraints/mre_func_mend.sdc``, which reads ``constraints/mre_func.sdc`` and
adds it for the functional mode of releases 1.3 and 2.2. Its endpoint is the one pin it names.

Until run 9 the crossing was bounded by four exceptions between the two clocks as a whole
(``-from [get_clocks pclk] -to [get_clocks clk]`` and back). On the layout of run 7 they
covered 432 endpoints. Among them were 17 scan-data pins of chain links and
``scan_out[5]``, which are not part of the crossing they were written for, and the reset
bounds also covered two inputs of the reset bypass muxes. Items 5 to 13 replace them.
Sign-off asks every path between the clocks to have a bound, so the chain links keep a
maximum delay of one capture period rather than a false path. The links exist because the
chains are stitched by location across both domains, so their number changes with the
placement (17 in run 7, 15 in run 9). A link into a unit that item 9 or 11 does not name
would show as a crossing without a bound.

Layout flow
-----------

Each stage is a Tcl script run by the router through ``flow/stage.tcl``, which reads the
kit, starts from the netlist or from the previous stage's database, and writes
``build/flow/N_stage.odb`` and a DEF. A stage is redone when the content of its inputs
changes. From the clock tree on, a stage also writes ``build/flow/N_stage.rpt`` with the
worst and total slack of each scene, the cell area and the hold buffers.

=====  ==================  ==================  ===================================================
stage  make target         script              steps
=====  ==================  ==================  ===================================================
1      ``floorplan``       ``floorplan.tcl``   outline, rows, tracks, keep-out, macros, halos,
                                               pins, routing layers (Metal2 to TopMetal1)
2      ``scan``            ``scan.tcl``        scan flops
3      ``pdn``             ``pdn.tcl``         power grid
4      ``place-global``    ``place.tcl``       timing-driven global placement, scan chains,
                                               incremental global placement
5      ``place``           ``legalize.tcl``    drive limits, legal placement
6      ``cts``             ``cts.tcl``         port buffers, clock trees, macro clock tree and
                                               lead, drive limits, setup and hold repair
7      ``route``           ``route.tcl``       global route, repair on the global routes,
                                               antennas, detailed route, fill, then the routed
                                               timing check (``routed_timing.tcl``)
8      ``final``           ``final.tcl``       final netlist ``build/flow/8_final.v``, layout
                                               picture ``build/flow/final.png``
=====  ==================  ==================  ===================================================

``make gds`` streams the final DEF out with KLayout (``flow/gds.py``) into
``build/flow/mre.gds``, merged with the kit's cell and SRAM layouts, and builds every stage
before it. It fails if a placed master has no layout, or a port has no label and pin shape.
``make signoff`` depends on it. The stages from 6 on share ``flow/scenes.tcl``, which loads
both modes at both corners, and ``flow/summary.tcl``, which writes the stage report.
The skew target of the trees and the rule that global routes keep to the tracks are
options of the router that OpenROAD's command set lacks, so they are set in the tools layer
(``tools/tools.mk``) and reach the stages through the environment.

Global placement is timing-driven and aims at a density of 0.62. Without timing, the
legalized placement of the first netlist read -1.07 ns of worst slack against -0.62 ns.

``make check-floorplan`` runs the floorplan check on stages 1 and 5 and fails on any
miss. ``make place-picture`` draws the placed layout into ``build/flow/place.png``.
``make hold-share`` reads the final database and fails when hold buffers take 8% or more
of the standard-cell area (``scripts/hold_share.tcl``). ``make utilization`` gives the
standard cells and macros over the core area outside the keep-out, from the final DEF
(``scripts/utilization.tcl``). ``make flow-bad-input-check`` shows that both scripts fail
on a truncated database and a truncated DEF.

=========================================  ==================================================
item                                       target held by the check
=========================================  ==================================================
outline                                    width over height 1.5, within 0.5%
utilization at the floorplan               52%, within one point
keep-out                                   a quarter of the width and a third of the height,
                                           rounded outwards by at most a site and a row,
                                           closed on Metal1 to TopMetal1, without rows, with
                                           no cell, pin or supply wire in it
pins                                       every port on the edge of its group, ``mout_``
                                           below the keep-out, ``clk`` within 40 um of it,
                                           supply pins on TopMetal1, nothing on TopMetal2
macros                                     position and orientation as in the region table,
                                           the group table 40 um clear of the keep-out, and
                                           40 um in front of every pin edge inside the core
                                           and free of cells and macros
scan                                       every flop a scan flop on one of 8 chains from
                                           ``scan_in`` to ``scan_out``, lengths within 1% of
                                           the longest, no chain ending on a flop that only
                                           feeds another flop
settings                                   utilization, aspect ratio, keep-out shares and
                                           layers, halo, clearance, chain count and signal
                                           layers as above
=========================================  ==================================================

Timing repair
-------------

From the clock tree on, timing is judged and repaired in four scenes at once: the
functional and the shift mode (``constraints/mre_func.sdc`` and
``constraints/mre_shift.sdc``), each at the slow corner (1.08 V, 125 C) and at the fast
corner (1.32 V, -40 C for the cells, -55 C for the macros). The hold paths of the shift
mode, the chain links between the two domains among them, are therefore repaired with the
functional ones. The banned cells and the flow's own extras are never used.

Every input and output port that switches gets a buffer before the tree, as sign-off asks.
After the tree the drive limits are repaired, then setup, then hold with buffers alone, and
the same repair runs again on the global routes. The hold margin is 0.1 ns. With 0.05 ns,
the extracted routed timing read -5 ps at the fast corner on a ``scan_in`` path.

=====================  ==========================================================
figure                 limit
=====================  ==========================================================
hold margin            0.1 ns in repair, 0 at sign-off
hold buffers           under 8% of the standard-cell area, held by ``make hold-share``
=====================  ==========================================================

Routing
-------

Signals and clocks are routed on Metal2 to TopMetal1. TopMetal2 stays empty, and the
keep-out's obstructions keep every wire out of it. The global router's capacity is cut by
0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 to TopMetal1, and the router keeps to the
tracks. Without that the global router put wires on the upper layers between the tracks,
and sign-off's checker counts wires off the tracks as faults. A global route that ends with overflow stops the flow.

Antennas are repaired on the global routes with ``sg13g2_antennanp`` diodes and a margin
of 10% below the allowed ratios, and the detailed router mends what is left. The rows are
then filled with ``sg13g2_fill_1`` to ``sg13g2_fill_8`` alone, because the decap cells
break the Metal1 spacing rule M1.b.

The routed timing is checked on extracted parasitics in a session of its own, because
extraction drops the router's patches from a database that is written after it. The
platform's rules are nominal, so the capacitance is taken 12% higher at the slow corner and
12% lower at the fast one, as sign-off does. The result is in
``build/flow/7_route_timing.rpt``.

Layout runs
-----------

Two runs took the netlist of 44,761 cells and 8,254 flip-flops to GDS, each in about
2 minutes on 8 threads, 40 s of it in detailed routing. The table gives the second run, the
first with port buffers. Before the tree the timing is an
estimate from the placement with ideal clocks. Setup and hold are worst slacks in ns, and
every total negative slack is 0 but at the placement (-0.76 ns of setup at the slow corner).

==============================  ======  ======  ======  ======  ======  ======  ==========  ===============
stage                           setup   setup   hold    hold    shift   shift   cell area   hold buffers
                                slow    fast    slow    fast    hold    hold    (um²)       (share)
                                                                slow    fast
==============================  ======  ======  ======  ======  ======  ======  ==========  ===============
5, legal placement              -0.117  3.128   -0.645  -0.269  -0.645  -0.269  929,822     0
6, tree and repair              1.062   2.830   0.102   0.100   0.103   0.100   973,785     1,119 (0.88%)
7, global route                 0.276   3.043   -0.038  -0.020  -0.038  -0.020  973,785     1,119 (0.88%)
7, after repair                 1.120   3.048   0.222   0.072   0.222   0.072   980,329     1,773 (1.37%)
7, extracted                    0.711   3.094   0.260   0.072   0.261   0.082   980,329     1,773 (1.37%)
sign-off                        1.104   3.055   0.259   0.071   0.259   0.076   980,329
==============================  ======  ======  ======  ======  ======  ======  ==========  ===============

Shift mode setup kept 26.9 ns at the slow corner. Both global routes ended without
overflow, the detailed route without violations (453 after its first pass), and the
antenna check found nothing. The final utilization is 57.9%, against 52% at the
floorplan.

==========================================  ========================================
clock tree                                  second run
==========================================  ========================================
``clk``: sinks, buffers                     8,161 registers, 1,745 buffers
``clk``: latency, skew (slow, router)       2.28 to 2.35 ns, 69 ps
``pclk``: sinks, buffers, latency           93, 22, 0.63 ns
``macro_clock``: buffers, skew              12, 20 ps
root buffers for the macro lead             none
macro lead, slow corner                     0.775 to 0.795 ns
macro lead, fast corner                     0.319 to 0.364 ns
clock skew, port skew (sign-off)            0.27 ns, 0.17 ns
clock-pin slew (sign-off, typical)          90 ps
==========================================  ========================================

With the narrowed constraints of run 9, synthesis gave another netlist of the same RTL
(44,768 cells), and runs 9 and 10 laid it out with these figures, equal in both runs.

==============================  ======  ======  ======  ======  ======  ======  ==========  ===============
stage                           setup   setup   hold    hold    shift   shift   cell area   hold buffers
                                slow    fast    slow    fast    hold    hold    (um²)       (share)
                                                                slow    fast
==============================  ======  ======  ======  ======  ======  ======  ==========  ===============
6, tree and repair              1.037   3.014   0.221   0.100   0.221   0.100   974,812     1,694 (1.32%)
7, after repair                 1.042   3.182   0.268   0.080   0.268   0.080   980,727     2,111 (1.63%)
7, extracted                    0.899   3.215   0.228   0.069   0.228   0.072   980,727     2,111 (1.63%)
sign-off                        1.036   3.192   0.196   0.056   0.196   0.056   980,727
==============================  ======  ======  ======  ======  ======  ======  ==========  ===============

Sign-off of timing and layout failed on two items in the first run. 118 ports met logic with no
buffer between, and one hold path from ``scan_in[2]`` into a scan input missed by 7 ps at
the fast corner in the functional mode, where the port budget counts from the mean arrival
and the register is clocked 0.1 ns after it. Port buffers before the tree mended both, and
every check of timing and layout then passed.

On an earlier netlist (53,532 cells), the macro pins were first hung on nets of the core
tree near each macro. The tree has few nets at the right depth, far from most macros, and
the leads came out between 0.20 and 0.82 ns at the slow corner, with 3,364 hold buffers
(2.7%). The macro tree of its own gave leads within 3 ps of each other and cut the hold
buffers to 659 (0.5%).

In the second run the kit's DRC deck (862 rules, the extra ones included) and LVS passed
on ``build/flow/mre.gds``, with the macros as black boxes. The deck's own markers hold 1,036
Metal2 spacing (M2.b) and 4 well width (NW.b1) faults, all on the line where bank 2 and
bank 1 abut, between shapes inside the two macros. Sign-off does not count them, since it
does not check inside the kit's macros, but a check of the merged layout would. The shapes
lie within 0.03 um of each macro's edge, so a gap of one row (3.78 um) between the two banks
would clear both rules, which ask 0.21 um and 1.8 um.

The banks now stand one row apart. On the final GDS of run 12, the kit's deck, run on
windows 20 um around every macro (``make kit-drc``), found no marker at a macro-to-macro or
macro-to-logic edge or over a macro; the markers it found lie inside the macros and are
their own, belong to density rules (the GDS has no fill), or lie within 3 um of a window's
cut. On the whole GDS (``make kit-drc-whole``) only the macros' own markers and those of
density rules remain (record of run 12, section The kit's deck at the macro edges).

Release 1.1 ECO
---------------

Release 1.1 adds the read-only register FRAME_CYCLES at 0x060 and ID revision 0x02
(interface specification, section Registers). The change is made as an ECO on the routed
database of release 1.0 (run 12), so the outline, pins, macros, supply grid, the place and
master of every released cell and the clock tree stay as they were. The RTL change is a
patch applied to a copy of the frozen sources. The ECO's scripts are in ``eco/``, its make
targets in ``eco/eco.mk``, and all it writes goes to ``build/eco/``.

Stages
~~~~~~

The stages from the cones on are file targets in ``build/eco/flow/``, and ``make eco-gds``
builds all of them. The patch, repair and final stages are run by the router through
``flow/stage.tcl``, as the release's stages are.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - make target
     - script
     - steps
   * - ``eco-src``
     - ``scripts/eco_design.py``
     - copies the RTL, testbench, model, cases and design description into
       ``build/eco/src``, applies every ``eco/*.patch``, makes the cases again with the
       patched model and writes the copy's design description ``build/eco/design.json``
   * - ``eco-synth``
     - as ``make synth``
     - synthesis of the patched RTL with the release's script and cell list, into
       ``build/eco/synth/mre.v``
   * - ``cones.tcl``
     - ``eco/cones.py``
     - registers that the released netlist lacks are new (48), the register unit's read
       data (``u_registers.resp_rdata``, 32) is changed, and the fan-in cone of each, back
       to registers, macros and ports, is written as lists for the patch (948 gates, 465
       boundary nets)
   * - ``eco_1_route.odb``
     - ``eco/patch.tcl``
     - from a copy of ``build/flow/8_final.odb``: cone gates and new scan flops added,
       changed registers given their new data, logic left without loads swept, new cells
       placed with the released cells locked, resets, clock leaves and the source check,
       scan insertion, sizing on placement estimates, incremental route of the touched
       nets, antennas, detailed route and fill
   * - ``eco_2_repair.odb``
     - ``eco/repair.tcl``
     - extraction, repair of drive limits, setup and hold in three modes at both corners,
       reroute of the nets that the repair changed, antennas, detailed route, fill,
       extraction again and ``eco_2_repair_timing.rpt``
   * - ``eco-gds``
     - ``flow/final.tcl``, ``flow/gds.py``
     - final netlist and DEF as in the release, streamed out to ``build/eco/flow/mre.gds``

The cone gates keep their names from the patched netlist with an ``eco`` prefix, and every
new name is escaped as the database keeps flat names (run 15). The sweep removes the cells
whose outputs were left without loads, 128 cells of the old read data in run 16. Each new
cell is first put at the mean position of the cells it connects and then legalized around
the locked released cells. A new flop takes the reset net of a released register on the
same reset, the nearest with a free slot.

The copied gates come sized for the netlist's own wire estimate. In run 15 the first route
of the patch missed setup by 1.88 ns at the slow corner, and repair on the extracted routes
could not mend it. The patch stage therefore sizes the new cells on placement estimates
before the route, with a setup margin of 0.3 ns, while the released cells are held
untouchable and locked and no cell moves.

The repair stage loads ``eco/scenes.tcl``, which defines the functional, shift and capture
modes at the slow and the fast corner and reads the extracted parasitics as the release's
routed timing does. It repairs every endpoint of the six scenes, not only the changed ones,
and the released cells keep their masters and places. The hold margin is 0.05 ns. The
released layout keeps about 0.07 ns of hold at the fast corner on the flow's parasitics,
and the release's margin of 0.1 ns padded 845 endpoints that the patch had not moved
(run 15).

========================================  ====================================================
make target                               check
========================================  ====================================================
``eco-frozen``                            the frozen table's exceptions written by
                                          ``eco/frozen.py`` from the patch stage's lists of
                                          removed cells, added flops and added leaf buffers
                                          must equal ``signoff/mre_eco_frozen.toml``
``eco-clock-bad-input-check``             the patch stage run with one new flop put on a gated
                                          leaf, where the clock-source check must fail
``eco-own``                               the release's own checks on the ECO layout and the
                                          patched sources, logs in ``build/eco/own_*.log``
``eco-signoff-rtl``                       sign-off's lock, design and bench checks on the
                                          patched copy, in CI
``signoff-eco``                           ``eco-own``, then sign-off with the release 1.1
                                          configuration (``signoff/mre_eco.toml``)
========================================  ====================================================

``make signoff`` runs ``signoff-eco`` after the sign-off of the release. The release 1.1
configuration times the three modes and holds the ECO to the release 1.0 DEF. Its frozen
table keeps the ports, pins, pin order, outline, placement and clock tree, and lists the
removed cells, the added flops and the added leaf buffers as the only allowed changes.

Targets
~~~~~~~

The configuration sets a goal on four figures of the frozen check. The cells added allow
for the patch (948 cone gates and 48 flops), the new leaf buffers, about 130 buffers of the
sizing and the repair after the route. The patch touches about 1,600 nets, and the router
also reroutes neighbours around congestion. Run 15 had 11 released cells moved by sizing,
which now runs without cell moves.

=================  ======  ======  ======  ===============================================
figure             target  run 15  run 16  run 16 in parts
=================  ======  ======  ======  ===============================================
cells added        1,400   1,132   1,151   948 cone gates, 48 flops, 3 leaf buffers, 72
                                           buffers of the sizing, 80 of the repair (79 for
                                           hold)
cells removed      200     128     128     cells of the old read data
cells resized              0       0       released cells keep their masters
cells moved        0       11      0       released cells locked
nets rerouted      4,000   2,444   2,521   1,691 touched by the patch, 158 by the repair,
                                           the rest moved by the router
=================  ======  ======  ======  ===============================================

The goals check was not run in run 16, so its figures were compared with the targets by
hand.

Clock leaves
~~~~~~~~~~~~

A leaf is a clock buffer that drives register clock pins alone. It is ungated when its
input traces back to the core clock mux through buffers and inverters only. A new flop
joins the nearest ungated leaf with fewer than 8 sinks whose arrival lies within 0.05 ns of
the mean arrival of the frame control registers (``u_ctrl``), if that leaf is within
150 um. Otherwise a new leaf (``sg13g2_buf_4``) is placed beside the flop, under the nearest
parent of ungated leaves that has a free slot and whose leaves' mean arrival meets the same
tolerance. The patch stage then traces every new flop's clock pin and fails on any source
but the core clock mux, and writes the choices to ``build/eco/flow/eco_clock.txt``. The
arrivals are taken in the patch stage before any wire parasitics are read, so they serve to
compare leaves with each other and read lower than sign-off's.

==============================================  ============================================
item                                            run 16
==============================================  ============================================
frame control arrival, tolerance                1.596 ns, 0.05 ns
ungated and gated core leaves                   629 and 632
ungated leaves within the tolerance with a      434, with 735 free slots
free slot
their parents within the tolerance with a       72, with 114 free slots
free slot
new flops on released leaves                    34 on 22 leaves, 10 to 145 um from the leaf
                                                buffer, arrival 1.620 to 1.627 ns
new leaves                                      ``clkbuf_eco_0`` under ``clknet_6_64__f__00546_``
                                                (8 flops), ``clkbuf_eco_1`` under
                                                ``clknet_6_65__f__00546_`` (4),
                                                ``clkbuf_eco_2`` under
                                                ``clknet_6_63__f__00546_`` (2), mean leaf
                                                arrival there 1.625 to 1.626 ns
==============================================  ============================================

``make eco-clock-bad-input-check`` puts ``u_ctrl.frame_cycles[0]`` on a gated leaf, and the
check fails on it as gated by the clock gate of line lane 1
(``build/eco/flow/bad/eco_bad.log``).

Scan insertion
~~~~~~~~~~~~~~

The chains are traced from ``scan_in`` through the ``SCD`` pins of the routed database.
Every chain takes an equal share of the new flops, six of the 48, after the core flop
nearest the centre of the new flops. That flop is neither the first nor the last of its
chain, nor a synchronizer stage, nor a flop whose next flop loads its output as data, so
that every chain keeps both its ends and each synchronizer stays in one piece. Each new
flop goes to the chain with the nearest insertion point that still has room in its share.
The flops of a chain are stitched in nearest-neighbour order, with ``SCE`` on the nearest
``scan_en`` net that has a free slot. The insertions are listed in
``build/eco/flow/eco_scan.txt``.

=====  =====  =====  =================================================  ==================================
chain  1.0    1.1    new flops after (its place in 1.0)                 new flops, ``u_ctrl.`` bits
=====  =====  =====  =================================================  ==================================
0      1,032  1,038  ``u_line.lanes[1].lane_unit.valid_value`` (340)    frame_cycles 1, 4;
                                                                        frame_timer 0, 3 to 5
1      1,032  1,038  ``u_line.lanes[0].lane_unit.distance[15]`` (870)   frame_timer 6, 7, 10, 11, 15, 19
2      1,031  1,037  ``u_line.line_unit.partial_last`` (905)            frame_cycles 8, 11, 17, 18, 22;
                                                                        frame_timer 17
3      1,032  1,038  ``u_tri.cal_issued[2]`` (917)                      frame_cycles 7, 9, 20, 21, 23;
                                                                        frame_timer 14
4      1,032  1,038  ``u_tri.operand_shift[1]`` (99)                    frame_cycles 5, 6, 12, 14, 15;
                                                                        frame_timer 12
5      1,032  1,038  ``u_tri.width_mask[31]`` (760)                     frame_cycles 13, 16, 19;
                                                                        frame_timer 8, 9, 16
6      1,031  1,037  ``u_registers.cfg_det_floor[0]`` (818)             frame_cycles 10;
                                                                        frame_timer 13, 20 to 23
7      1,032  1,038  ``u_registers.cfg_miss_limit[2]`` (204)            frame_cycles 0, 2, 3;
                                                                        frame_timer 1, 2, 18
=====  =====  =====  =================================================  ==================================

Every chain kept its first and last flop, so chain 5 still starts and ends on APB flops and
item 13 of the exception table still has its path. On the ECO netlist of run 16,
``make eco-scan-sim`` found all 8,302 flops on the eight chains and shifted every chain
without error, and sign-off's exception check found a path for each of the 21 exceptions.
The floorplan check reads stages 1 and 5 of the release flow and was not run on the ECO
layout.

Timing and capture
~~~~~~~~~~~~~~~~~~

The capture cycle of scan is timed as a third mode (``constraints/mre_capture.sdc``).
``test_mode`` is high, so both domains run on ``test_clk`` at 40 ns and the pin resets
bypass the synchronizers, ``scan_en`` is low, both resets are held inactive, and every port
has the tester's budget of 10 ns from the mean ``test_clk`` arrival. The mode has no
exception besides its four case analyses, so the paths between the APB registers and the
core registers behind the crossing are paths of one clock with a hold check.

Run 14 timed the three modes by sign-off on the release 1.0 layout, and no endpoint failed.
In capture the closest data path from the APB registers into the core kept 0.168 ns of hold
at the fast corner (``u_apb.req_wdata[26]`` into the calibration RAM's write data), the
closest the other way 0.195 ns, and the chain links between the domains, which are checked
in capture too, 0.139 ns (record of run 14). The table gives the worst slacks in ns, the
flow's on its own extraction and sign-off's on the ECO layout.

=====================================  ======  ======  ======  ======  =======
stage                                  setup   hold    hold    shift   capture
                                       slow    slow    fast    hold    hold
                                                               fast    fast
=====================================  ======  ======  ======  ======  =======
1.0 layout, sign-off (run 14)          1.036   0.196   0.056   0.056   0.056
ECO route (run 16)                     0.492   0.258   0.066   0.075   0.075
ECO after repair (run 16)              0.492   0.315   0.104   0.113   0.113
ECO layout, sign-off (run 16)          0.613   0.318   0.101   0.101   0.101
=====================================  ======  ======  ======  ======  =======

The worst setup of the ECO layout lies on new logic, the frame timer in sign-off
(``u_ctrl.frame_timer[1]`` to ``u_ctrl.frame_timer[23]``) and the register unit's read data
in the flow. Before the repair the worst hold on the flow's parasitics was above the
margin, and the repair still added 79 hold buffers at 78 endpoints that it judged too close
for coupling and variation. Capture setup keeps 27.224 ns at the slow corner, as shift
does. Hold buffers take 1.67% of the cell area (2,190 buffers, against 1.63% in release
1.0), and the utilization of the final DEF is 58.27% (57.9% in release 1.0).

Run 16 (commit 8ecc35f) ran sign-off's logic, timing, layout and deck checks on the ECO
layout, and every check that ran passed, DRC and LVS among them. The bench, coverage,
mutants and gate simulation of the patched sources and the lock, goals and record checks
were not run.

Release 1.2 power recovery
--------------------------

Release 1.2 lays the block of release 1.1 out again for power, with the function, register
map, ports, pin positions, outline, macro placement, power grid, modes and port budgets of
1.1. Its RTL is the ECO's patched copy of the frozen sources (``build/eco/src``), unchanged:
no further RTL patch was needed for the goal. Its make targets are in ``lp/lp.mk`` and all
that it writes goes to ``build/lp/``. Synthesis runs the release script with its gating
switch on (``gating on`` in ``SYNTH_ARGS``), and the layout runs the release's stage scripts
as the variant ``lp`` (``FLOW_VARIANT=lp``); the release flow and the ECO stages set neither,
and ``make signoff`` checks that the DEFs of 1.0 and 1.1 still equal those of runs 13 and 18.

Power split and goal
~~~~~~~~~~~~~~~~~~~~

``scripts/power_split.py`` splits sign-off's power of a layout by class, by unit and by
load-enable group, from the instance power and pin activity of sign-off's power run. On the
1.1 layout (run 20) the clock network took 11.911 mW, registers on free leaves 19.046 mW,
registers behind the RTL's gates 6.982 mW, combinational logic 4.074 mW and the macros
3.025 mW, 45.037 mW in all. The goal, 42.50 mW, was set from that split before the first
layout of 1.2 was measured (record of run 20).

Clock gates
~~~~~~~~~~~

Synthesis infers gates with the kit's integrated gate with test enable (``sg13g2_slgcp_1``)
on registers whose enable it can take. A gate pays for itself in a group of ``W`` registers
that load in a fraction ``f`` of cycles when ``W x E_reg x (1 - f) > E_gate``, with
``E_reg`` the clock energy of one register and ``E_gate`` that of the gate. Run 20 gives an
idle register on a free leaf 5.1 uW (43 fJ a cycle at 118 MHz) and the RTL's gates 1.93 uW
(16 fJ). One register pays below ``f`` = 0.63 and two below 0.81. In area a gate
(30.84 um2) replaces ``W`` multiplexers of 18.14 um2, which it recovers from ``W`` = 2. The
minimum group width is therefore 2.

With the latency of every clock above 0, synthesis counts the tree behind each gate, so
each enable is judged against the gate's own clock, which leads its registers by the gated
branch. It infers 87 gates for 487 register bits, the read-data registers of the SRAM
wrappers, whose enable is a register of the wrapper. The other load-enable groups of the
split keep their multiplexers: synthesis counts 954 bits as having a late or untimed
enable, and the configuration registers keep theirs because the crossing's maximum-delay
exception ends at their data pins. No gate is inferred behind an RTL gate: every inferred
gate's clock comes from the core clock mux (``scripts/gating_check.py``). Synthesis ties
the test enables of the gates that it infers, and the scan stage joins each to
``scan_en``, as the RTL's gates are; the same check then finds all 147 test enables on
``scan_en`` in the final netlist.

The layout's clock-gating slack report (``build/lp/flow/7_route_gating.rpt``) gives each
gate's enable setup and hold over every scene. The inferred gates keep 6.175 ns of gating
setup or more, since their enables are registers, and the RTL's keep 2.100 ns (group
builder) and more (run 22). No inferred gate keeps less than the 0.2 ns threshold, so the except
list of synthesis (``lp/gating_except.txt``) stays empty, and synthesis run again from the
report gives the same netlist.

Placement, tree and scan
~~~~~~~~~~~~~~~~~~~~~~~~

Each clock gate is moved to the centroid of its registers before legalization. The tree is
built with the skew bound of 1.0 (0.15 ns) and the macro clock lead of 1.0, and its leaves
are driven by ``sg13g2_buf_2``, the smallest buffer that keeps eight clock pins under the
slew limit; the tree builder's own choice (``sg13g2_buf_4`` to ``sg13g2_buf_16``) took
1.31 mW more in the clock network (run 22). The scan chains are stitched again by
placement. Chain 5's first and last flops are fixed by name as release 1.1's
(``u_apb.apb_rdata[19]`` and ``u_apb.apb_rdata[1]``), its strip is cut two flops shorter,
and a strip is closed ahead of a run of followers that would overshoot its bound by more
than it falls short without it. The chains hold 1,037 to 1,038 flops.

The pin placer follows the netlist, so on the gated netlist it moved pins of the west edge
(37 rows of the pin table differed from 1.1's, run 22). The variant therefore places every signal pin from a table
generated from 1.1's DEF (``lp/pins_1_1.tcl``, by ``scripts/pin_positions.py``; ``make
lp-pins`` checks it against that DEF), and sign-off's frozen check holds ports, pin shapes,
pin order and outline to 1.1's DEF. The nets of the tie cells are held whole through the
timing-driven placement, which had built a buffer tree on one constant that reached 1,436
SRAM test pins and gave three of them a slew of 1.3 ns that the flow, which takes constant
nets as still, did not see; after placement each load gets a tie cell of its own, and repair later lets
neighbouring loads share one (2,731 tie cells in the final netlist, 1,144 in 1.1). The nets
between the ports and their buffers are held whole through timing repair, which had taken
the buffer of ``rst_n`` out (sign-off's port-buffer check); the buffers may still be sized.

Every repair takes the capture scenes beside the functional and shift ones, and the
capture constraints are read again once the tree is built, as the others are, so that its
port budgets count from the mean ``test_clk`` arrival. Two measures were tried and taken
out (run 21): power recovery by sizing after the tree, which removed 1,317 buffers and
resized 3,249 cells and left 731 hold misses that took 3,305 hold buffers, and buffers at
the root of the APB tree to bring it to the core tree's mean arrival, which made shift and
capture hold miss by up to 1.4 ns on the links between the domains (as the review of the
ECO, finding E2, foresaw).

Release 2.0 four-lane derivative
--------------------------------

Release 2.0 lays out the block of release 1.1 at ``LANES`` = 4, with 1.1's function,
register map, ports, pin positions, outline, keep-out, macro places, power grid, modes and
port budgets, so that a chip takes it in place of 1.2. Its sources are a copy of the frozen
ones with the ECO's patches and two of its own (``l4/lanes.patch``, which sets the default
of ``LANES`` to 4 in the top and the model's lane constant to 4, and
``l4/triangulation.patch``, specification section Throughput), and a third,
``l4/power.patch``, for power (section Power below). Its make targets are in
``l4/l4.mk`` and all that it writes goes to ``build/l4/``. Synthesis runs with the switches
of 1.2, and the layout as the variant ``lp`` with the derivative's own settings behind
``FLOW_DERIVATIVE=l4``, which the stages of 1.0, 1.1 and 1.2 never set.

Size and utilization
~~~~~~~~~~~~~~~~~~~~

Synthesis gives 49,011 logic cells (51,801 with buffers and ties, 8,819 flip-flops) and
865,209 um2 of cell area, against 42,229 and 770,372 um2 for 1.2. In the same outline the
floorplan utilization is 54.65%, against 51.96%, and 60.55% once routed (run 30).

Lane region
~~~~~~~~~~~

The lanes read every bank by the rotation of their operand multiplexers, and the bank
data reach them through both channels' east mouths in the registered wire stage of the
lane pipeline. Left to the placer at four lanes, half of the lanes' cells (7,246 of 14,443)
filled channel A, as at the first placement of run 2 (run 29). The lanes are therefore held
in an inclusive region of their own (``flow/lanes.tcl``): their registers and every cell
that feeds only them, 176,282 um2 of cells, which need 284,000 um2 at the placement density
of 0.62. The region is 475 x 650 um from (775, 230): its west edge is 22 um east of the bank
column at channel A's mouth, its south edge lies on channel A's floor above the calibration
RAM, and its north edge stands 147 um below channel B's mouth, which the group builder
keeps. Other cells may enter it. A tall region facing both mouths drove the line unit and
the group builder into the channels and left the group builder's distance paths 1.9 ns
short at placement; a smaller one against channel A's mouth (255,000 um2) routed with
0.17 ns less setup slack than the chosen one (run 29).

With the region the channels hold the bank wrappers, part of the line unit and the group
builder's claimed bits, as in 1.2. The trial global route of the first placements stayed
within capacity over the bank column: TopMetal1 guides cover 25% of its tracks over banks 2
and 1, which is the lanes' only way north across the column, and no layer overflowed at
the mouths. The macros therefore keep the places of 1.0.

Scan chains
~~~~~~~~~~~

The chains are stitched by location as in 1.2, with chain 5's ends fixed by name. The
greedy cut of 1.2 left one chain 3 flops longer than another at four lanes, since runs of
followers move the cuts. The derivative chooses all seven cuts at once among the unit
boundaries, the shortest chain length first for which every chain, fixed ends included,
lies within two flops of the others (1,101 to 1,103 flops).

Power
~~~~~

The goal of 51.0 mW was set from 1.2's split (run 23) before the first layout of the
patched RTL. The workload runs its frames back to back, so the clock network and the
registers on free leaves were scaled with the register count, and the gated registers, the
logic and the macros with the count and with the 1.595 times as many frames a second. The
first whole sign-off of 2.0 read 51.817 mW (run 30). The registers (27.77 mW) and the clock
network (9.85 mW) came in under the estimate, but the macros took 7.451 mW against 4.82:
sign-off takes the probability of a macro's read condition as the product of the duties
of its memory enable and read enable, which are one signal on the bank's port B, so the
banks' power grew with the square of their read rate. The largest group of idle
registers on free leaves was the register unit's 261 configuration and interrupt-enable
bits, about 5.0 uW each, which load only on an APB write. ``l4/power.patch`` clocks them
through one gate of the RTL's wrapper whose enable is ``start``, a function of core-domain
registers only, so the crossing's bounds at their data pins stay as they are; the gate keeps
4.7 ns of gating setup. The layout of the patched RTL reads 50.239 mW, and the signed-off
layout 50.223 mW (run 30).

Release 2.1 power recovery of the four-lane part
------------------------------------------------

Release 2.1 lays out 2.0's function again for power, in 1.1's outline, pins, keep-out, macro
places, power grid, modes and port budgets, so that a chip takes it in place of 2.0 or 1.2.
Its sources are 2.0's copy with three more patches (``lp4/gating.patch``,
``lp4/claimed.patch`` and ``lp4/reset.patch``, microarchitecture notes, section Release 2.1),
its make targets are in ``lp4/lp4.mk`` and all that it writes goes to ``build/lp4/``.
Synthesis runs with 2.0's switches, and the layout as the derivative ``lp4``, which takes
every setting of ``l4`` and adds its own behind ``FLOW_DERIVATIVE=lp4``.

Power
~~~~~

The goal of 48.0 mW was set from the split of the 2.0 layout with every macro counted at
its simulated rate (56.613 mW, run 37) before the first 2.1 layout, with the macro correction
in. The reads of the banks' port B were 10.58 mW of it, and 75.3% of the bank reads on the
workload were of candidates that the group builder had already claimed, whose results the
lookup throws away. The claimed-read patch skips them. The widest rarely loaded groups on
free clock leaves (frame counts, group table write address and data, line coefficients,
track point, best distances, skid-buffer entries and the scan camera, 580 registers) take
twelve RTL gates. Sign-off takes each macro's difference between the own count and its own
figure from ``signoff/mre_lp4_macro.toml``, which ``make lp4-macro-mw`` writes from 2.1's
workload waveform and ``make lp4-macro-mw-check`` compares with the count after each
sign-off.

Scan chains
~~~~~~~~~~~

The cuts are chosen as for 2.0. Where no cut between units keeps the chains within two
flops, which the gates' new leaves caused, the derivative may cut inside a run of followers.

Port groups of the core tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree balances the branches behind the RTL's gates against the rest of the tree only
roughly. Without further work the two gated branches of the skid buffer reached the
centroid input registers at 2.205 and 2.265 ns at the slow corner and the ungated ones at
2.350 ns, a spread of 0.152 ns, and the frame sync and scan groups spread 0.110 and 0.104 ns.
The derivative therefore balances each port group's registers (those on a path from or to
the centroid input, marker output, frame sync and irq, and scan ports) in the tree stage on
placement parasitics and again in the route stage on the global routes
(``flow/port_groups.tcl``). A register that arrives more than 0.03 ns before its group's
latest gets a delay buffer on the highest clock net that feeds only such registers, or on
its own clock pin, or its leaf one size smaller where the leaf drives four pins or fewer,
and the leaves of each group's latest registers become one size larger. Each change is
tried and taken back unless the arrivals taken again show less shortfall without any
group's spread growing. The placement estimate alone left the routed groups at 0.112 ns
(centroid input) and 0.109 ns (scan), so the second pass on the global routes was added.

Size and results
~~~~~~~~~~~~~~~~

Synthesis gives 49,999 logic cells (52,646 with buffers and ties, 8,819 flip-flops), against
49,002 for 2.0, since the gates' enables and the claim row select outweigh the multiplexers
that the gates remove. In the same outline the floorplan utilization is 55.75% and 60.77%
once routed (64,036 cells, 1,079,887 um2). The whole sign-off reads 40.502 mW with the macro
correction, setup +1.300 ns and hold +0.025 ns in all three modes, and IR at most 0.410% on
the coarsest chip grid (runs 38 to 40).

Releases 1.3 and 2.2
--------------------

Releases 1.3 and 2.2 are the two parts laid out again with the new triangulation unit and the
core reset copy of the APB domain (specification, sections Worst frame of releases 1.3 and 2.2
and Resets). They run the flow as 1.2 (variant ``lp``) and 2.1 (derivative ``lp4``) do, in the
same outline, pins, macro places and grid, and read ``constraints/mre_func_mend.sdc`` in the
functional mode (section Timing constraints, item 18).

Size
~~~~

The unit grows from 12,362 logic cells (208,397 um2) to about 640,000 um2, most of it in
three lanes of multipliers, three dividers and a cache of the 96 calibration words. Synthesis
gives 72,002 cells at two lanes and 80,164 at four, above the planned size of 62,000
cells, and the floorplan utilization rises to 64.50% and 67.25% (68.08% and
71.50% routed). Sign-off's size check allows 1.5 times the planned size. The floorplan
check holds each part to its own utilization at the floorplan, as it holds 2.0 and 2.1 to
54.65%.

Repair
~~~~~~

The detailed routes of the unit come out longer than their global routes, and the repair on
the global routes found a few paths met that failed after the detailed route, through weak
gates on the select lines of the lane operands and chains of small rebuffers. The repair on
the global routes therefore takes margins of 30% on slew and capacitance and 0.5 ns on setup
for these parts, and the route stage repairs setup, slew, capacitance and hold once more on
the extracted detailed routes, with 0.15 ns of setup margin. That repair adds buffers alone:
every placed cell keeps its master and place, the new buffers are placed in the free sites,
and only the nets whose pins changed are routed again, as in the ECO of release 1.1 (run 47).
On 1.3 one pass took the worst setup slack on the flow's extraction from -0.351 ns to
+0.077 ns, over 2,919 nets routed again. On 2.2 the first pass of run 49's layout took it from -1.150 ns to -0.049 ns over 4,878
nets, the second to -0.008 ns over 579 and the third to +0.229 ns over 103, so 2.2 takes
three passes and keeps the margins of 30% on slew and capacitance in them, since its first
pass without them left slew over the limit by the point list's SRAM (runs 48 and 49). On the
released layout the passes took it from -1.245 ns to +0.139, +0.153 and +0.153 ns, over 4,594,
1,051 and 382 nets with the port register moves below (run 51). Each pass also repairs hold,
and 2.2 ends with 6,287 hold buffers (2.78% of the cell area).

Scan chain ends of 2.2
~~~~~~~~~~~~~~~~~~~~~~

A chain's first and last flops are port registers of the scan ports, so their clock
arrivals count in sign-off's port skew against the mean of all port registers of ``clk``.
The tree builder leaves the branches behind the RTL's clock gates later than the free tree
(behind the lane gates 0.42 ns later on average at the slow corner, run 49), and a chain
that ended on a lane register put that register 0.517 ns after the mean. Every chain of 2.2
but chain 5 therefore starts and ends on the nearest core flop whose clock passes no gate,
and the stitching stops if a chain cannot (run 51).

Port groups on the extracted routes of 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port groups are balanced in the tree stage and on the global routes as in 2.1 (section
Port groups of the core tree), but on 2.2's extracted detailed routes each register arrives
0.13 to 0.23 ns later than on the global routes, and several delay buffers of the balance
overshoot. The groups then spread up to 0.171 ns at the slow corner. Each repair pass on the detailed routes of 2.2 therefore starts
by moving every port register that lies more than 0.025 ns from its group's median on that
pass's extraction (``flow/port_sinks.tcl``). An early register gets a delay buffer of its own,
and a late one loses the delay buffer that drives it or trades leaves with a register
outside the groups, within 80 um on an earlier leaf of the same branch, so that every leaf
keeps its load count within the fanout limit of 8. A change is made only where the arrival
that it gives lies nearer the median, and the repair of the same pass times the new
arrivals. The scan group keeps five registers on full leaves of the free tree that no move
brings nearer, so it ends at 0.112 ns on the flow's extraction and 0.099 ns on sign-off's;
the other groups end within 0.085 ns on sign-off's (run 51).
