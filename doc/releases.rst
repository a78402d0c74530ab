Release notes
=============

Seven releases of ``mre`` stand in this repository, each named by the commit at which it was
signed off. A new chip takes release 2.2 for four lanes or release 1.3 for two. Releases 1.0,
1.1 and 2.0 are superseded, and ``make signoff`` still rebuilds and signs off each of them.
Releases 1.2 and 2.1 are superseded by 1.3 and 2.2, which mend two of their faults, and are
built at their own commits (3b4b55f and 9e25d83), since ``make`` now builds the two parts
with the mends; every script and patch that they use is still in the tree. Each section gives
a release's description, its history and its targets against the measured results, with the
run of every figure. The runs are listed in ``runs/runs.rst``, each with its record.

Release 1.0
-----------

Release 1.0 (commit 7c1d3e9) is the block as first signed off: ``make signoff`` from an
empty ``build/`` gave ``SIGNOFF PASS`` (runs 10 and 12), and the release run of the sign-off
command passed with nothing open on the run 12 layout (run 13). Its RTL is frozen at commit
e94ac24 (``LANES`` = 2), its outline at 2415.84 x 1610.28 um (3.890 mm2), with the PLL
keep-out in the northeast corner. Its RTL, constraints and flow scripts are not edited
afterwards, and ``make signoff`` still rebuilds and signs off its database.

Release 1.0 is commit 7c1d3e9. Its release run (run 13, ``signoff run signoff/mre.toml
--release``) passed with nothing open on commit b844778, on the layout that ``make signoff``
built from an empty ``build/`` at commit 8958cb6 and signed off in run 12. The three commits
hold the same RTL, constraints, flow and bench, and 7c1d3e9 adds only documents and run
records to b844778. The release's GDS has the SHA-256 digest ``75346831ada9...e1e90bd``
(the record of run 13 gives it in full, with the DEF's and the final netlist's). An earlier
release run on the run 10 layout passed too (run 11). ``make handoff`` builds the views that
chip integration takes (GDS, final netlist, SPEF at three corners, SDC of both modes, LEF,
Liberty at slow, typical and fast, and the cell report) from that layout and reads each one
back (run 12); the integration notes describe them.

Targets
~~~~~~~

Figures are from run 12 (commit 8958cb6) unless the row names another run; run 12 rebuilt
the layout from an empty ``build/`` and repeated every figure of sign-off and of the project's
own checks that run 10 (commit c774e43) gave. Sign-off figures are at the slow (1.08 V,
125 C), typical and fast corners with extracted parasitics and 5% derates, over the
functional and the shift mode.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - core clock, all modes and corners
     - 118 MHz (8.474 ns)
     - setup slack +1.036 ns
     - 12
   * - APB and test clocks
     - 50 MHz, 25 MHz
     - met (within the same slack figures)
     - 12
   * - hold, all modes and corners
     - 0 ns
     - +0.056 ns
     - 12
   * - banned cells in every netlist
     - 0
     - 0 (synthesis, placed and final netlists)
     - 12
   * - hold buffers
     - under 8% of cell area
     - 1.63% (2,111 buffers)
     - 12
   * - static IR drop
     - under 3% a rail
     - 0.050% VDD, 0.047% VSS (chip grid of the integration notes)
     - 12
   * - frame time, eight cameras at 128 centroids
     - 327,777 cycles
     - 291,699
     - 12
   * - candidate bank read to match flag
     - 7 cycles
     - 7
     - 12 (latency bench)
   * - outline
     - 3,890,200 um2 at most
     - 2415.84 x 1610.28 um, 3,890,179 um2
     - 12
   * - utilization at the floorplan
     - 52%
     - 52.02% (57.9% routed)
     - 3, 12
   * - standard cells
     - about 31,000 (estimate)
     - 42,444 logic cells
     - 12
   * - RTL coverage
     - 90% lines and branches
     - 99.8% lines, 98.9% branches
     - 12
   * - mutants caught
     - 85% of all, 70% of control
     - 30 of 30, 20 of 20
     - 12
   * - DRC, LVS, antenna, routing
     - no marker
     - none (sign-off, macros as black boxes); kit deck at the macro edges: none
     - 12

Release 1.1
-----------

Release 1.1 adds one read-only register, FRAME_CYCLES at 0x060 (the core cycles of the last
completed frame), and revision 0x02 in the ID register, as a functional ECO on the routed
database of release 1.0, and signs off the capture cycle of scan as a third timing mode. The
RTL and bench changes are patches in ``eco/``, which make applies to a copy of the frozen
sources; the ECO is a sequence of scripted stages on the 1.0 database with its own sign-off
configuration (``signoff/mre_eco.toml``), whose frozen table keeps the ports, pins, pin
order, outline, placement and clock tree of 1.0. Release 1.1 is commit aacae1a: the whole
sign-off of the ECO passed (run 17, ``SIGNOFF PASS mre-eco``), and its release run passed
with nothing open (run 18).

Release 1.1 is commit aacae1a. The whole sign-off of ``signoff/mre_eco.toml`` passed on
the ECO layout (run 17), and its release run (run 18, ``signoff run signoff/mre_eco.toml
--release``) passed with nothing open on the same layout at commit aacae1a. The later
commits add only documents and run records. The ECO's stages run on the routed database of
release 1.0 in about three minutes: the patched RTL is synthesized with the release's script
and cell list, the fan-in cones of the 48 new registers and of the register unit's 32 read
data bits are copied in, the 128 cells that only the old read data used are swept, the new
cells take free sites next to the logic that they serve with every released cell locked,
the new flops join ungated core clock leaves (three of them on new leaves) and six of them
go into each scan chain, and the touched nets are routed again before setup and hold are
repaired in all three modes (physical plan, section Release 1.1 ECO; runs 15 to 17).
``make eco-handoff`` builds the views of 1.1 from that layout, with the constraints of all
three modes, and reads each one back; the abstract and the timing views' pins and arcs are
those of release 1.0 (integration notes, section Release 1.1). From an empty ``build/``,
``make signoff`` at commit aacae1a rebuilt both layouts, with DEFs equal to those of runs 12
and 17, and gave ``SIGNOFF PASS`` for release 1.0 and for the ECO, with every recorded figure
repeated (run 19).

Targets
~~~~~~~

Figures are from run 17 (the whole sign-off of ``signoff/mre_eco.toml`` on the ECO layout of
commit ef01123, which aacae1a repeats) unless the row names another run, over the
functional, shift and capture modes at the three corners. The limits are those of release
1.0; the ECO's own targets bound the figures of the frozen check and were set before its
first sign-off.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - core clock, three modes and corners
     - 118 MHz (8.474 ns)
     - setup slack +0.613 ns (1.0: +1.036 ns)
     - 17
   * - hold, three modes and corners
     - 0 ns
     - +0.101 ns (1.0: +0.056 ns)
     - 17
   * - capture mode of scan
     - timed, no miss
     - no failing endpoint on 1.0 (run 14) or 1.1; hold +0.101 ns
     - 14, 17
   * - banned cells in the ECO netlist and its hold fixes
     - 0
     - 0 (patched synthesis, ECO netlist and DEF)
     - 16
   * - hold buffers
     - under 8% of cell area
     - 1.67% (2,190 buffers, 79 of them new)
     - 16
   * - static IR drop
     - under 3% a rail
     - 0.050%
     - 17
   * - frame time, eight cameras at 128 centroids
     - 327,777 cycles
     - 291,699; FRAME_CYCLES equal to the bench's figure on every frame
     - 17
   * - outline, ports, pins, pin order
     - unchanged
     - unchanged (frozen check)
     - 17
   * - placement and clock tree of 1.0
     - unchanged but for the listed cells
     - 0 cells moved; 128 removed and 48 flops and 3 leaf buffers added, each listed
     - 17
   * - cells added
     - 1,400
     - 1,151
     - 17
   * - cells removed
     - 200
     - 128
     - 17
   * - nets rerouted
     - 4,000
     - 2,521
     - 17
   * - RTL coverage
     - 90% lines and branches
     - 99.83% lines, 98.88% branches
     - 17
   * - mutants caught
     - 85% of all, 70% of control
     - 30 of 30, 20 of 20; 4 of 5 in the new logic over 16 draws, the fifth caught by ``make eco-saturation``
     - 17
   * - DRC, LVS, antenna, routing
     - no marker
     - none (sign-off, macros as black boxes)
     - 17

Release 1.2
-----------

Release 1.2 is the block of release 1.1 laid out again for power, with the same function,
register map, ports, pin positions, outline, macro placement, power grid, modes and port
budgets. Synthesis infers 87 clock gates with test enable on the SRAM read-data registers,
the layout places each gate at its registers, drives the clock leaves with the smallest
buffer that meets the slew limit, repairs hold in the capture scenes too and stitches the
scan chains again with chain 5's ends fixed. It draws 40.391 mW on the sustained workload
against 45.037 mW for 1.1 (10.3% less), under its goal of 42.50 mW set from the power split
of 1.1 before its first layout (runs 20 to 23). Its sign-off configuration is
``signoff/mre_lp.toml``, its targets are in ``lp/lp.mk``, and it is commit 3b4b55f: its
release run passed with nothing open (run 24).

Release 1.2 is commit 3b4b55f, at which its release run (run 24, ``signoff run
signoff/mre_lp.toml --release``) passed with nothing open on the layout of runs 22 and 23;
the later commits add only documents and run records. From an empty ``build/``, ``make
signoff`` at commit 3b4b55f rebuilt all three releases, with DEFs equal to those of runs 13,
18 and 24, and gave ``SIGNOFF PASS`` for 1.0, 1.1 and 1.2 (run 25, 91 minutes). The power split of the 1.1 layout (run 20) found
26% of its 45.037 mW in the clock network and 42% in the registers on ungated clock
leaves, whose 334 load-enable groups it lists with width and load fraction; the goal of
42.50 mW was committed from it before any 1.2 layout was measured. Synthesis of the ECO's
patched RTL with the release script's gating switch infers 87 gates (the kit's
``sg13g2_slgcp_1``, minimum width 2 from the physical plan) for 487 bits; the layout runs the
release's stage scripts as the variant ``lp``, which joins every gate's test enable to
``scan_en``, places each gate at its registers, drives the leaves with ``sg13g2_buf_2``,
repairs hold in the capture scenes too and fixes chain 5's ends by name (physical plan,
section Release 1.2 power recovery; runs 21 and 22). Two measures were tried and taken
out: power recovery by sizing, which tripled the hold buffers, and an offset of the APB
tree, which broke hold between the domains (run 21). The whole sign-off of
``signoff/mre_lp.toml`` passed on that layout (run 23, ``SIGNOFF PASS mre-lp``): 40.391 mW, setup
+1.211 ns, hold +0.065 ns in all three modes, frame time 291,699 cycles, cell area 969,363
um2 against 992,328 um2 in 1.1. The views of 1.2 are built by ``make lp-handoff`` from commit 36d3530 on, while its
layout stays that of commit 3b4b55f (DEF digest of run 24): at hand-off level 2 the reset
arcs take the real clock slew at the synchronizers and read back within 1 ps at all three
corners, and views of shift and capture come with their own tables; ``make
handoff-digests`` shows the views of 1.0 and 1.1 unchanged (run 26).

Targets
~~~~~~~

Figures are from run 23 (the whole sign-off of ``signoff/mre_lp.toml`` on the layout of
run 22) unless the row names another run, over the functional, shift and capture modes at
the three corners. The limits are those of releases 1.0 and 1.1; the power goal is
release 1.2's own, set in run 20 before its first layout.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - power on the sustained workload
     - goal 42.50 mW (ceiling 42.8, aim 40.5), on sign-off's figure
     - 40.391 mW (1.1: 45.037); own count of the macros 46.098 mW (50.743)
     - 23, 35
   * - core clock, three modes and corners
     - 118 MHz (8.474 ns)
     - setup slack +1.211 ns (1.1: +0.613)
     - 23
   * - hold, three modes and corners
     - 0 ns
     - +0.065 ns (1.1: +0.101)
     - 23
   * - banned cells in every netlist
     - 0
     - 0 (synthesis, every flow netlist and DEF)
     - 22
   * - hold buffers
     - under 8% of cell area
     - 1.44% (1,846 buffers; 1.1: 1.67%, 2,190)
     - 22
   * - static IR drop
     - under 3% a rail
     - 0.042% (200 um grid); feed points of all five grids equal to the committed tables
     - 22, 23
   * - frame time, eight cameras at 128 centroids
     - 327,777 cycles, and equal to 1.1
     - 291,699
     - 23
   * - outline, ports, pins, pin order
     - those of 1.1
     - unchanged (sign-off's frozen check against the 1.1 DEF; pin and arc tables of the views equal 1.1's)
     - 22, 23
   * - clock gates
     - none behind another; test enable on ``scan_en``
     - 147 (60 of the RTL, 87 inferred for 487 bits), none behind another, all on ``scan_en``
     - 22
   * - scan chains
     - eight, within two flops; chain 5's ends as 1.1's
     - 1,037 to 1,038 flops; chain 5 from ``u_apb.apb_rdata[19]`` to ``u_apb.apb_rdata[1]``
     - 22
   * - standard cells
     - about 31,000 (estimate)
     - 42,220 logic cells (1.1: 42,695); 54,873 cells with buffers and ties, 969,363 um2 (1.1: 55,915, 992,328 um2)
     - 22, 23
   * - utilization
     - 52% at the floorplan
     - 57.62% routed (1.1: 58.27%)
     - 22
   * - RTL coverage
     - 90% lines and branches
     - 99.83% lines, 98.88% branches
     - 23
   * - mutants caught
     - 85% of all, 70% of control
     - 30 of 30, 20 of 20
     - 23
   * - DRC, LVS, antenna, routing
     - no marker
     - none (sign-off, macros as black boxes, the kit's extra DRC rules included)
     - 23

Release 2.0
-----------

Release 2.0 is the four-lane derivative (``LANES`` = 4) in 1.1's outline, pins, macro places
and grid, so that a chip takes it in place of 1.2. Its RTL is a copy of the released sources
with three patches of its own in ``l4/``: the lane count (in the top and the model, with the
cases made again), a triangulation that fetches each view's calibration rows as the view
before frees them, and a clock gate on the register unit's configuration registers. Its
worst workload frame takes 182,941 cycles (1.55 ms) against the goal of 200,000 and 1.2's
291,699. The lanes stand in a region of their own east of channel A's mouth. Its sign-off
configuration is ``signoff/mre_l4.toml`` (``mre-l4``), its targets are in ``l4/l4.mk``, and
it is commit 7ab53c0 (runs 28 to 33).

Release 2.0 is commit 7ab53c0, at which its release run (run 31, ``signoff run
signoff/mre_l4.toml --release``) passed with nothing open on the layout of run 30. At four
lanes on the released RTL the workload's worst frame took 205,597 cycles. Its split (run 28)
put 89,653 of them in the waits at the camera boundaries, 87,941 at camera 0's, where the
search waits for triangulation: every reprojected view waited 14.1 cycles for the
calibration words that the view before still held. ``l4/triangulation.patch`` fetches them row
by row as they are freed, and triangulation's time a group falls from 820 to 667 cycles; the
frame takes 182,941 cycles, bit-exact, with the lane latency still 7 cycles. At four lanes
half of the lanes' cells filled channel A (run 29, as in run 2). An inclusive region of
475 x 650 um east of channel A's mouth, the lanes' area at the placement density, holds
them, and the macros keep their places, since the trial route found no overflow over the
bank column. The power goal of 51.0 mW, set from 1.2's split before the first layout of the
patched RTL, was missed by the first layout (51.817 mW): sign-off counts a macro's read
condition as the product of two equal duties, so the banks took 7.45 mW against an
estimated 4.82. ``l4/power.patch`` clocks the register unit's 261 configuration bits through
one RTL gate opened at the start of an APB access, and the layout then reads 50.223 mW.
The scan cuts of 2.0 are chosen all at once to keep the chains within two flops, a buffer
that placement puts alone on a port's net is held as its port buffer, and repair after
global routing keeps a 20% margin on slew (run 30). ``make l4-handoff`` writes and reads
back the views of all three modes; its pin and functional arc tables equal 1.1's. From an
empty ``build/``, ``make signoff`` at commit 7ab53c0 rebuilt all four releases, with DEFs equal
to those of runs 13, 18, 24 and 31, and gave ``SIGNOFF PASS`` for 1.0, 1.1, 1.2 and 2.0 (run
33, 140 minutes).

Targets
~~~~~~~

Figures are from run 30 (the whole sign-off of ``signoff/mre_l4.toml`` on the 2.0 layout)
unless the row names another run, over the functional, shift and capture modes at the
three corners, with release 1.2's figure beside. The limits are those of the earlier
releases, with the frame goal of 2.0's own limits and the power goal that 2.0 set before
its first layout of the patched RTL.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured (1.2)
     - run
   * - frame time, eight cameras at 128 centroids
     - 200,000 cycles
     - 182,941 (291,699)
     - 28, 30
   * - power on the sustained workload
     - goal 51.0 mW, on sign-off's figure
     - 50.223 mW (40.391); 77.9 uJ a frame (99.8); own count of the macros 56.613 mW (46.098), 87.8 uJ (114.0)
     - 30, 35
   * - core clock, three modes and corners
     - 118 MHz (8.474 ns)
     - setup slack +0.547 ns (+1.211)
     - 30
   * - hold, three modes and corners
     - 0 ns
     - +0.058 ns (+0.065)
     - 30
   * - candidate bank read to match flag
     - 7 cycles
     - 7
     - 30 (latency bench)
   * - banned cells in every netlist
     - 0
     - 0 (synthesis, every flow netlist and DEF)
     - 30
   * - hold buffers
     - under 8% of cell area
     - 0.92% (1,293 buffers; 1.44%, 1,846)
     - 30
   * - static IR drop
     - under 3% a rail
     - 0.119% VDD, 0.094% VSS (200 um grid)
     - 30
   * - outline, ports, pins, pin order
     - those of 1.1
     - unchanged (frozen check against the 1.1 DEF; pin and functional arc tables of the views equal 1.1's)
     - 30
   * - scan chains
     - eight, within two flops; chain 5's ends as 1.1's
     - 1,101 to 1,103 flops; chain 5 from ``u_apb.apb_rdata[19]`` to ``u_apb.apb_rdata[1]``
     - 30
   * - clock gates
     - none behind another; test enable on ``scan_en``
     - 150 (63 of the RTL, 87 inferred), none behind another, all on ``scan_en``
     - 30
   * - standard cells
     - ceiling 62,000 at synthesis
     - 49,002 logic cells, 51,792 at synthesis by sign-off's count (42,220; 44,590)
     - 30
   * - cells and area, routed
     - -
     - 62,359 cells, 1,072,218 um2 (54,873; 969,363)
     - 30
   * - utilization
     - -
     - 54.65% at the floorplan, 60.55% routed (51.96%, 57.62%)
     - 30
   * - RTL coverage
     - 90% lines and branches
     - 99.83% lines, 99.02% branches
     - 30
   * - mutants caught
     - 85% of all, 70% of control
     - 29 of 30 (the survivor found equivalent by reasoning and simulation, an open item), 20 of 20 of control
     - 30
   * - DRC, LVS, antenna, routing
     - no marker
     - none (sign-off, macros as black boxes, the kit's extra DRC rules included)
     - 30

Release 2.1
-----------

Release 2.1 is the power recovery of the four-lane part: 2.0's function, results, register
map, ID word, latency and frame time in 1.1's outline, pins, macro places and grid, so that
a chip takes it in place of 2.0 or 1.2. Its copy adds three patches in ``lp4/``: twelve RTL
clock gates on the widest rarely loaded register groups, no bank read for a candidate that
is already claimed, and the gated registers with a reset clocked during reset. It draws
40.502 mW on the workload with every macro counted at its simulated rate, against 56.613 mW
for 2.0 on the same count (28% less), under its goal of 48.0 mW. Its sign-off configuration
is ``signoff/mre_lp4.toml`` (``mre-lp4``), its targets are in ``lp4/lp4.mk``, and it is
commit 9e25d83 (runs 37 to 40; all five releases rebuilt from an empty ``build/`` and signed
off in one ``make signoff``, run 42).

Release 2.1 is commit 9e25d83, at which its release run (run 39, ``signoff run
signoff/mre_lp4.toml --release``) passed with nothing open on the layout of run 38. Its
split started from 2.0 with every macro counted at its simulated rate (run 37): the reads of
the banks' port B took 10.58 mW of 56.613, and 75.3% of the bank reads on the workload were
of candidates already claimed, whose results the lookup throws away. The goal of 48.0 mW
was committed from that split before the first 2.1 layout. ``lp4/claimed.patch`` skips those
reads and their lanes' operands, and ``lp4/gating.patch`` clocks the twelve widest rarely
loaded groups (580 registers) through the clock gate wrapper; the gating patch is proved
equal to 2.0's copy register by register with the gates as enables (``make
lp4-gating-equiv``), and the other patches run beside 2.0's copy over every bench run with
the outputs compared at every clock edge (``make lp4-side-by-side``). The first layout's
sign-off failed on the mutation check's run without a mutant: from a random start the RTL
kept random configuration values, because a gated register with an asynchronous reset
sees neither a falling reset nor a clock edge where the core reset is low from the start.
2.0's copy fails 50 of 192 bench runs from random starts in the same way, and
``lp4/reset.patch`` clocks such groups during reset, after which all 192 pass (``make
lp4-random-starts``). The derivative ``lp4`` of the flow then balances each port group's clock
arrivals, which brought the centroid inputs from 0.152 to 0.099 ns at the slow corner
(physical plan, section Release 2.1 power recovery of the four-lane part). The whole
sign-off passed (run 38, ``SIGNOFF PASS mre-lp4``): 40.502 mW, 28% under 2.0's own count of
56.613 mW and 7.5 mW under the goal, setup +1.300 ns and hold +0.025 ns. ``make lp4-handoff``
writes and reads back the views of all three modes, whose pin and functional arc tables
equal 1.1's. Run 40 adds the kit's deck at the macro edges and IR on all five chip grids
with the macro correction in. ``make signoff`` from an empty ``build/`` at commit 9e25d83
signed off 1.0, 1.1 and 1.2 again and then stopped at the release DEF check, which listed
2.0's DEF before 2.0 was built (run 41); commit 94abaa0 moves the check after 2.0's
sign-off. From an empty ``build/``, ``make signoff`` at commit 70840d6 then rebuilt all five
releases and gave ``SIGNOFF PASS`` for 1.0, 1.1, 1.2, 2.0 and 2.1 in one run of 3 hours 35
minutes, with the DEFs of 1.0 to 2.0 equal to those of runs 13, 18, 24 and 31 and 2.1's
equal to run 39's (run 42). The commits after 9e25d83 change no input of a layout stage.
Run 43 measured the port groups again on the parasitics that sign-off extracted in the
whole run of run 42: the centroid inputs spread 0.101 ns at the slow corner, 1 ps over the
bound (section Port groups of 2.1 on sign-off's parasitics).

Targets
~~~~~~~

Figures are from run 38 (the whole sign-off of ``signoff/mre_lp4.toml`` on the 2.1 layout)
and run 39 (its release run) unless the row names another run, over the functional, shift
and capture modes at the three corners, with release 2.0's figure beside. Sign-off's power
of 2.1 holds the macro correction, so its figure is the own count, and 2.0's is given on
both counts.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured (2.0)
     - run
   * - power on the sustained workload, every macro at its simulated rate
     - goal 48.0 mW
     - 40.502 mW (own count 56.613, sign-off 50.223)
     - 37, 38
   * - energy a frame
     - -
     - 62.8 uJ (own count 87.8, sign-off 77.9)
     - 38
   * - frame time, eight cameras at 128 centroids
     - 182,941 cycles
     - 182,941 (182,941)
     - 38
   * - core clock, three modes and corners
     - 118 MHz (8.474 ns)
     - setup slack +1.300 ns (+0.547)
     - 38, 39
   * - hold, three modes and corners
     - 0 ns
     - +0.025 ns (+0.058)
     - 38, 39
   * - candidate bank read to match flag
     - 7 cycles
     - 7
     - 38 (latency bench)
   * - results, register map, ID word
     - 2.0's, bit for bit
     - every bench run equal to 2.0's copy at every clock edge; ID 0x4D520204
     - 38 (side by side)
   * - banned cells in every netlist
     - 0
     - 0 (synthesis, every flow netlist and DEF)
     - 38
   * - hold buffers
     - under 8% of cell area
     - 1.12% (1,598 buffers; 0.92%, 1,293)
     - 38
   * - static IR drop, five chip grids, macro correction in
     - under 3% a rail
     - 0.063% on the 200 um grid, at most 0.410% (``south``) (0.119%, 0.503%)
     - 39, 40
   * - outline, ports, pins, pin order
     - those of 1.1
     - unchanged (frozen check against the 1.1 DEF; pin and functional arc tables of the views equal 1.1's)
     - 38
   * - scan chains
     - eight, within two flops; chain 5's ends as 1.1's
     - 1,101 to 1,103 flops; chain 5 from ``u_apb.apb_rdata[19]`` to ``u_apb.apb_rdata[1]``
     - 38
   * - core tree spread over each port group, slow corner
     - 0.10 ns
     - at most 0.099 ns on the flow's parasitics (centroid inputs; 0.251); on sign-off's
       parasitics 0.101 ns (centroid inputs), a miss
     - 38, 43
   * - clock gates
     - none behind another; test enable on ``scan_en``
     - 162 (75 of the RTL, 87 inferred), none behind another, all on ``scan_en``
     - 38
   * - standard cells
     - ceiling 62,000 at synthesis
     - 49,999 logic cells, 52,646 at synthesis (49,002; 51,792)
     - 38
   * - cells and area, routed
     - -
     - 64,036 cells, 1,079,887 um2 (62,359; 1,072,218)
     - 38
   * - utilization
     - -
     - 55.75% at the floorplan, 60.77% routed (54.65%, 60.55%)
     - 38
   * - RTL coverage
     - 90% lines and branches
     - 99.83% lines, 99.00% branches
     - 38
   * - mutants caught
     - 85% of all, 70% of control
     - 30 of 30, 20 of 20
     - 38
   * - DRC, LVS, antenna, routing
     - no marker
     - none (sign-off, the kit's extra rules in the whole run); the kit's deck at the macro edges finds none
     - 38, 40

Release 1.3
-----------

Release 1.3 is the two-lane part with two mends: a triangulation unit whose cycle counts bound
the frame time for any scene, and a copy of the core reset in the APB domain whose assertion
reaches the APB side through two ``pclk`` flops. It keeps the function, register map (ID word
0x4D520202), ports, pin positions, outline, macro placement, power grid, modes and port budgets
of releases 1.1 and 1.2, and 1.2's power recovery (clock gates inferred at synthesis, the flow
variant ``lp``), so a chip takes it in place of either. Its sign-off configuration is
``signoff/mre_lp.toml`` (``mre-lp``), its targets are in ``lp/lp.mk`` and ``mend/mend.mk``, and
its layout is of commit af40cd3 and its sign-off of commit 2a38f16 (runs 47, 48 and 52).

Its copy of the sources takes the ECO's patches, 2.0's triangulation patch and the three
patches of ``mend/``: the new triangulation unit, the core reset copy and the two bench runs
(specification, sections Worst frame of releases 1.3 and 2.2 and Resets; microarchitecture
notes, section Unit notes). On 1.2's copy the worst frames run took 742,709 cycles for its
strict frame, and the reset race ended accesses with OKAY and read data 0, with a second
``apb_ready`` pulse or with no response (run 47, ``make mend-bad-input``). On 1.3 the worst
frame derived from the unit's cycle counts is 271,242 cycles against the limit of
327,777, the strict frame takes 243,846 and the workload's frame 230,792 (291,699
in 1.2), and the reset race passes six seeds. The unit is larger than the one it replaces, and
the block's synthesis gives 72,002 cells against 44,590 for 1.2. The flow of the part
repairs setup, slew and capacitance once more on the extracted detailed routes, by buffers
alone (physical plan, section Releases 1.3 and 2.2). The whole sign-off gave ``SIGNOFF PASS mre-lp`` at 41.187 mW, under the goal of 42.50 mW
set for 1.2, with setup +0.155 ns and hold +0.112 ns (run 48), and again with the copy's
``reset_core`` run timing the core reset's release to the edge, with every recorded figure
unchanged (run 52).

Targets
~~~~~~~

Figures are from runs 48 and 52 (the whole sign-offs of ``signoff/mre_lp.toml`` on the 1.3 layout)
unless the row names another run, over the functional, shift and capture modes at the three
corners, with release 1.2's figure beside.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured (1.2)
     - run
   * - frame time, workload (eight cameras at 128 centroids)
     - 327,777 cycles
     - 230,792 (291,699)
     - 48
   * - worst frame, derived from the unit's cycle counts
     - 327,777 cycles
     - 271,242 (not bounded)
     - 47
   * - worst frames run, strict frame
     - 327,777 cycles
     - 243,846 (742,709)
     - 47, 48
   * - reset race, six seeds
     - PSLVERR and 0, or OKAY and the true data
     - passes (fails on every seed)
     - 47, 48
   * - core clock, three modes and corners
     - 118 MHz (8.474 ns)
     - setup slack +0.155 ns (+1.211)
     - 48
   * - hold, three modes and corners
     - 0 ns
     - +0.112 ns (+0.065)
     - 48
   * - candidate bank read to match flag
     - 7 cycles
     - 7 (1.1's lanes)
     - -
   * - results, register map, ID word
     - 1.1's, bit for bit
     - every bench run passes with the model's cases; ID 0x4D520202
     - 48
   * - banned cells in every netlist
     - 0
     - 0
     - 48
   * - hold buffers
     - under 8% of cell area
     - 1.27% (2,647 buffers; 1.44%)
     - 48
   * - static IR drop
     - under 3% a rail
     - 0.057% on the 200 um grid, at most 0.394% (``south``) (0.396% on ``south``)
     - 48, 54
   * - outline, ports, pins, pin order
     - those of 1.1
     - unchanged (frozen check against the 1.1 DEF; pin and functional arc tables of the views equal 1.1's)
     - 48
   * - scan chains
     - eight, within two flops; chain 5's ends as 1.1's
     - 1,623 to 1,624 flops; chain 5 from ``u_apb.apb_rdata[19]`` to ``u_apb.apb_rdata[1]``; no other chain starts on an APB flop
     - 48
   * - power on the sustained workload
     - goal 42.50 mW on sign-off's figure
     - 41.187 mW (40.391); own count 47.079 mW (46.098)
     - 48
   * - standard cells
     - planned 62,000 at synthesis
     - 69,340 logic cells, 72,002 at synthesis (42,220; 44,590)
     - 48
   * - cells and area, routed
     - -
     - 91,133 cells, 1,552,029 um2 (969,363 um2)
     - 48
   * - utilization
     - -
     - 64.50% at the floorplan, 68.08% routed
     - 48
   * - RTL coverage
     - 90% lines and branches
     - 99.70% lines, 98.56% branches
     - 48
   * - mutants caught
     - 85% of all, 70% of control
     - 29 of 30, 19 of 20
     - 52
   * - DRC, LVS, antenna, routing
     - no marker
     - none (sign-off, the kit's extra rules in the whole run); the kit's deck at the macro edges not run
     - 48

Release 2.2
-----------

Release 2.2 is the four-lane part with the same two mends as 1.3, on 2.1's power recovery of
2.0's function. It keeps 2.1's function, register map (ID word 0x4D520204), ports, pin
positions, outline, macro placement, power grid, modes and port budgets, so a chip takes it in
place of 2.1, 2.0 or 1.3. Its sign-off configuration is ``signoff/mre_lp4.toml``
(``mre-lp4``), its targets are in ``lp4/lp4.mk`` and ``mend/mend.mk``, and its layout is of
commit 2123b3e and its sign-off of commit 9d3ace5 (runs 47 and 51).

Its copy takes the patches of the ECO, of 2.0 and of 2.1 and then those of ``mend/``. The
side-by-side compare now runs it beside 2.0 with the mends (``build/l4m``), which isolates
2.1's own patches, and its cases equal that copy's. On 2.1's copy the worst frames run took
207,995 cycles for its clean frame and 563,767 for its strict one, and the reset race failed
as on 1.2 (run 47). On 2.2 the worst frame derived from the unit's cycle counts is
191,874 cycles against the limit of 200,000, the strict frame takes 180,309 and the
workload's frame 116,156 (182,941 in 2.1). The block's synthesis gives 80,164 cells
against 52,646 for 2.1. The macro correction of sign-off's power was generated again from
2.2's workload. The first layout of 2.2 missed one item of sign-off's clock check, at a
scan chain's last flop behind a lane's clock gate (run 49). Every chain but chain 5 now
starts and ends on an ungated flop, and the route stage moves the port registers toward
their group's median on each repair pass's extraction (physical plan, section Releases 1.3
and 2.2). The whole sign-off gave ``SIGNOFF PASS mre-lp4`` at 44.316 mW on both counts, under
the goal of 48.0 mW set for 2.1, with setup +0.114 ns and hold +0.100 ns (run 51).

Targets
~~~~~~~

Figures are from run 51 (the whole sign-off of ``signoff/mre_lp4.toml`` on the 2.2 layout)
unless the row names another run, over the functional, shift and capture modes at the three
corners, with release 2.1's figure beside.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured (2.1)
     - run
   * - frame time, workload (eight cameras at 128 centroids)
     - 200,000 cycles
     - 116,156 (182,941)
     - 51
   * - worst frame, derived from the unit's cycle counts
     - 200,000 cycles
     - 191,874 (not bounded)
     - 47
   * - worst frames run, strict frame
     - 200,000 cycles
     - 180,309 (563,767)
     - 47, 51
   * - reset race, six seeds
     - PSLVERR and 0, or OKAY and the true data
     - passes (fails on every seed)
     - 47, 51
   * - core clock, three modes and corners
     - 118 MHz (8.474 ns)
     - setup slack +0.114 ns (+1.300)
     - 51
   * - hold, three modes and corners
     - 0 ns
     - +0.100 ns (+0.025)
     - 51
   * - clock arrival at the port registers of ``clk``
     - within 0.5 ns of their mean
     - every one of the 160 within (run 49: the last flop of scan chain 3 0.517 ns after the mean)
     - 51
   * - core tree spread over each port group of ``clk``, slow corner
     - 0.10 ns
     - 0.099 ns (scan) at most on sign-off's parasitics; 0.112 ns (scan) on the flow's extraction (0.101)
     - 51
   * - candidate bank read to match flag
     - 7 cycles
     - 7
     - 51 (latency bench)
   * - results, register map, ID word
     - 2.0's, bit for bit
     - every bench run equal to 2.0 with the mends at every clock edge; ID 0x4D520204
     - 51 (side by side)
   * - banned cells in every netlist
     - 0
     - 0 (synthesis, every flow netlist and DEF)
     - 51
   * - hold buffers
     - under 8% of cell area
     - 2.78% (6,287 buffers; 1.12%)
     - 51
   * - static IR drop
     - under 3% a rail
     - 0.178% on the 200 um grid, at most 0.420% (``south``) (0.410% on ``south``)
     - 51, 54
   * - outline, ports, pins, pin order
     - those of 1.1
     - unchanged (frozen check against the 1.1 DEF; pin and functional arc tables of the views equal 1.1's)
     - 51
   * - scan chains
     - eight, within two flops; chain 5's ends as 1.1's
     - 1,686 to 1,688 flops; chain 5 from ``u_apb.apb_rdata[19]`` to ``u_apb.apb_rdata[1]``; no other chain starts on an APB flop, and each of those starts and ends on an ungated flop
     - 51
   * - power on the sustained workload, every macro at its simulated rate
     - goal 48.0 mW
     - 44.316 mW (40.502)
     - 51
   * - energy a frame
     - -
     - 43.6 uJ (62.8)
     - 51
   * - standard cells
     - planned 62,000 at synthesis
     - 77,321 logic cells, 80,164 at synthesis (49,999; 52,646)
     - 51
   * - cells and area, routed
     - -
     - 102,641 cells, 1,682,929 um2 (64,036; 1,079,887)
     - 51
   * - utilization
     - -
     - 67.25% at the floorplan, 71.50% routed (55.75%, 60.77%)
     - 51
   * - RTL coverage
     - 90% lines and branches
     - 99.71% lines, 98.40% branches
     - 51
   * - mutants caught
     - 85% of all, 70% of control
     - 30 of 30, 19 of 20
     - 51
   * - DRC, LVS, antenna, routing
     - no marker
     - none (sign-off, the kit's extra rules in the whole run); the kit's deck at the macro edges not run
     - 51

Power on two counts
-------------------

Sign-off's power check takes the probability of each power condition of a macro's Liberty
model as the product of its pins' duties. A macro's memory enable and read enable are
nearly the same signal, and on the banks' port B they are one net, so sign-off counts a read
in d x d of the cycles instead of d, and an idle condition that never holds in d (1 - d).
Run 35 traced this term by term for the banks of 1.2 and 2.0, the calibration RAM and the
position table of 2.0: the product of duties gives each instance's figure in sign-off's
table to the fifth decimal of a milliwatt. The project's own count (``scripts/macro_power.py``,
run after each release's sign-off) counts the clock edges of the workload's waveform at
which each condition holds and replaces sign-off's share for the nine macros, keeping the
rest of sign-off's figure. From release 2.1 on, the four-lane part passes sign-off each
macro's difference from a file generated from its own workload (``signoff/mre_lp4_macro.toml``,
generated again for 2.2), so its figure and the own count agree.

.. list-table::
   :header-rows: 1

   * - release
     - sign-off (mW)
     - own count (mW)
     - energy a frame, sign-off / own (uJ)
     - goal
     - run
   * - 1.0
     - 44.695
     - 50.402
     - 110.5 / 124.6
     - -
     - 35
   * - 1.1
     - 45.037
     - 50.743
     - 111.3 / 125.4
     - -
     - 35
   * - 1.2
     - 40.391
     - 46.098
     - 99.8 / 114.0
     - 42.50 mW on sign-off's figure
     - 35
   * - 2.0
     - 50.223
     - 56.613
     - 77.9 / 87.8
     - 51.0 mW on sign-off's figure
     - 35
   * - 2.1
     - 40.502
     - 40.502
     - 62.8 / 62.8
     - 48.0 mW with the macro correction
     - 38
   * - 1.3
     - 41.187
     - 47.079
     - 80.6 / 92.1
     - 42.50 mW on sign-off's figure (set for 1.2)
     - 48
   * - 2.2
     - 44.316
     - 44.316
     - 43.6 / 43.6
     - 48.0 mW with the macro correction (set for 2.1)
     - 51

The own count is the power that chip integration budgets (integration notes, section Power
for the chip's budget). The goals of 1.2 and 2.0 were set on sign-off's figure, from sign-off
figures of earlier layouts that carry the same under-count, so each goal stays judged on
sign-off's figure, where both passed, and neither moves. Measured one way throughout, 1.2
saves 4.65 mW on 1.1 on either count: 10.3% of sign-off's figure and 9.2% of the own. At the
own count's power (the differences passed to sign-off's power and drop checks through
``[power] macro_mw`` in scratch configurations) the static IR drop stays at most 0.561% on the
coarsest chip grid, for 2.0 (run 36).

Building and testing
--------------------

The test command is ``make ci``. It runs the RTL checks of sign-off (lock, design, bench,
coverage, mutants), the four-state reset check, synthesis, the layout flow through global
placement, the banned-cell report, equivalence of the placed netlist with the RTL, the scan
shift simulation of the placed netlist, the early sign-off of the placed design, the
floorplan check, the RTL checks of the release 1.1 configuration (lock, design, bench)
on the patched copy of the sources, so that the patches keep applying, and for release 1.3
the RTL checks of its configuration, the synthesis with inferred clock gates and its gating
check, its flow through global placement with the early sign-off, the floorplan check and
the chain-end check, the bad inputs of its two own checks, its layout to GDS with its
hand-off and the bad inputs of its read-backs, and for release 2.0 the RTL checks of its
configuration on the four-lane copy, the case compare, the gating check, its flow through
global placement with the early sign-off and the floorplan check, and the bad inputs of the
case compare, the chain-end and the gating checks, and the bad inputs of the macro power
count, and for release 2.2 the RTL checks of its configuration, the case compare, the
gating check, the proof of 2.1's gating patch against 2.0's copy, its flow through global
placement with the early sign-off and the floorplan check, and the bad inputs of the
side-by-side compare and of the random starts, and for both 1.3 and 2.2 the worst frames
run and the reset race, with their bad input, the parts as released before the mends
(``make mend-bad-input``). ``.ci/run`` installs what a fresh machine lacks and calls it.

``make ci`` builds the cell list and the five patched source copies first and then runs
the steps in eight lanes side by side, each lane in order (``CI_LANES`` in the Makefile). Each
release's synthesis, layout stages and early sign-off stay in its own lane, since every step
that calls them checks their stamps again, and a step in no lane or in two stops the run at
once. From an empty ``build/`` it took 705 s for its 42 steps beside a whole sign-off (run 50), against 336 s for the 37
steps before the mends (run 45).

``make signoff`` builds every stage of release 1.0 to GDS, runs the project's own checks and
the whole sign-off of ``signoff/mre.toml``, then builds the ECO on that database and runs the
ECO's own checks and the whole sign-off of ``signoff/mre_eco.toml``, builds release 1.3 and
runs its own checks and the whole sign-off of ``signoff/mre_lp.toml``, then builds release 2.0
and runs its own checks and the whole sign-off of ``signoff/mre_l4.toml``, checks the DEFs of
1.0, 1.1 and 2.0 against runs 13, 18 and 31 (``make release-defs``), and last builds
release 2.2 and runs its own checks and the whole sign-off of ``signoff/mre_lp4.toml``. After each release's sign-off the
own count of macro power runs on its workload waveform and sign-off's power folder (``make
macro-power``, ``eco-macro-power``, ``lp-macro-power``, ``l4-macro-power``, ``lp4-macro-power``, with
the report in ``build/power/RELEASE/``), and for 2.2 the committed macro correction is
compared with that count (``make lp4-macro-mw-check``). Other targets of release
1.0: ``make synth``, ``make place``, ``make sim-bench`` (every bench run in both simulators),
``make sim-latency``, ``make clock-insertion`` (insertion delay and skew at the port registers),
``make kit-drc`` (the kit's own deck around the macros; ``make kit-drc-whole`` on the whole
GDS), ``make hold-paths``, ``make route-density`` and ``make handoff`` (GDS, final netlist and
DEF, SPEF and Liberty views at the slow, typical and fast corners, LEF abstract, the
constraints of both modes and the cell report, in ``build/handoff/``, each read back as the
integration notes describe). Targets of release 1.1: ``make eco-src`` (the patched copy in
``build/eco/src`` and its cases), ``make eco-gds`` (the ECO's stages to the merged GDS in
``build/eco/flow``), ``make eco-own`` (its own checks, the 2^24-cycle saturation run among
them), ``make eco-clock-bad-input-check``, ``make eco-handoff`` (the views of 1.1 with the
constraints of all three modes, in ``build/eco/handoff/``) and ``make signoff-eco``. Targets of
release 1.3 (``lp/lp.mk``, all output in ``build/lp/``): ``make lp-src``, ``make lp-synth``, ``make lp-gds``,
``make lp-own`` (its own checks), ``make lp-clock-insertion`` (beside 1.1's),
``make lp-handoff`` (its views with those of shift and capture, each read back),
``make lp-bad-input-check``, ``make lp-handoff-bad-input-check`` and ``make signoff-lp``.
``make lp-power-split`` splits the power of its sign-off run by class, unit and load-enable
group, as ``scripts/power_split.py`` did for 1.1 in run 20. Targets of the mends
(``mend/mend.mk``): ``make lp-worst-frames`` and ``make lp4-worst-frames`` (the worst frames
against the frame limit), ``make lp-reset-race`` and ``make lp4-reset-race`` (the core reset
racing ``pclk`` edges, six seeds), ``make mend-bad-input`` (both on the parts as released
before the mends, where they must fail) and ``make l4m-src`` (2.0's copy with the mends). ``make handoff-digests`` builds the
views of 1.0 and 1.1 and compares them with ``runs/handoff_views_1_0_1_1.sha256``. Targets of
release 2.0 (``l4/l4.mk``, all output in ``build/l4/``): ``make l4-src`` (the four-lane copy and
its cases), ``make l4-case-compare``, ``make l4-frame-split`` (and ``make eco-frame-split`` at two
lanes), ``make l4-synth``, ``make l4-gds``, ``make l4-lane-report`` (lanes by place, slack at
their registers and the trial route's guide cover over the bank column and the channels),
``make l4-own``, ``make l4-clock-insertion``, ``make l4-handoff``, ``make l4-bad-input-check`` and
``make signoff-l4``. Targets of release 2.2 (``lp4/lp4.mk``, all output in ``build/lp4/``): ``make
lp4-src``, ``make lp4-synth``, ``make lp4-gds``, ``make lp4-own`` (its own checks, among them ``make
lp4-side-by-side``, every bench run on the copy of 2.0 with the mends and on 2.2's with the
outputs compared at every clock edge, ``make lp4-gating-equiv``, the proof of 2.1's gating
patch, and ``make lp4-random-starts``, every bench run from 16 random starts), ``make lp4-clock-insertion``, ``make
lp4-handoff``, ``make lp4-power-split``, ``make lp4-macro-mw`` (writes the macro correction from
the workload's count), ``make lp4-port-groups-signoff`` (the port groups on sign-off's
parasitics beside the flow's, after the sign-off), ``make lp4-small-picture`` (the README's
picture) and ``make signoff-lp4``. The layout checks beyond sign-off run on any release's layout with
``FLOW_BUILD`` set to its folder, such as ``make kit-drc FLOW_BUILD=build/lp/flow``.
Build output goes to ``build/``, which may be a link to a cache folder.

Open items
----------

Nothing is waived, and ``signoff/pending`` is empty: every check of every release passes.
The centroid port group of 2.1 misses the part's own bound by 1 ps on sign-off's parasitics
(section Port groups of 2.1 on sign-off's parasitics), and 2.2's scan group misses it on the
flow's extraction (section Port groups of 2.2 on the flow's extraction).
What follows is what the checks do not cover, or a figure that misses an estimate or a
release's own target.

Cell count above the estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cell count is 42,444 logic cells in release 1.0 (runs 10 and 12) and 42,695 in
release 1.1 (run 17), about 37% above the specification's estimate of 31,000 at
``LANES`` = 2. The group builder's 1,792 claim and release bits (about 8,900 cells) and
triangulation (about 13,000) are the largest parts (run 1). The specification's ceiling
is 62,000 cells, twice the estimate, and both releases stay under it.

Compare points resting on random cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rtl check of sign-off proves 27,305 of 27,396 compare points; 91 in the triangulation
multiplier rest on 20,000 random cycles (run 12). In release 1.1 it is 89 of 27,540 (run 17).

Test mode in the bench
~~~~~~~~~~~~~~~~~~~~~~

The bench does not run test mode; the scan shift simulation (``make scan-sim``) shifts every
chain of the final netlist instead, and the four-state reset check (``make xcheck``) covers
the control outputs after reset.

False stall of the claim hazard check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stuck camera bit in the claim hazard check also adds a stall where none is needed
(camera c + 4 right after camera c). The directed case catches the mutant by the duplicate
group it forms, but no cycle count checks the false stall.

Macro edges in DRC and LVS
~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's macros are black boxes to sign-off's DRC and LVS, so sign-off does not cover
the macro edges. The kit's own DRC deck on the merged GDS stands in for them (``make
kit-drc``, windows 20 um around the macros): on the final GDS of run 12 it found no marker
at a macro-to-macro or macro-to-logic edge or over a macro. It found 4,612 markers that the
macros' own layouts carry, 129 density markers (the GDS has no fill), and 5,942 within
3 um of the windows' cuts, which the windowed run leaves out. On the whole GDS (``make
kit-drc-whole``) it found only the macros' own 4,612 and 108 density markers, and none
elsewhere (record of run 12). Inside the macros, LVS and DRC rest on the kit's
own layouts, and the block has no metal fill. On the GDS of releases 1.1 and 1.2 the deck,
windowed and whole, found the same: the macros' own 4,612 markers, 129 and 108 of density,
and none at a macro edge, over a macro or in the logic (run 27). On the GDS of 2.0 the
windowed and the whole deck found the same, 4,720 markers on the whole GDS (run 32), and
on the GDS of 2.1 too (run 40).

Chip grid of the IR figure
~~~~~~~~~~~~~~~~~~~~~~~~~~

The IR figure rests on a chip TopMetal2 grid. Five grids were analysed (integration notes,
section Chip grid and IR drop); the coarsest, one strap pair along the south edge, gives
0.44% in 1.0, 0.45% in 1.1 and 0.40% in 1.2 (run 27). A grid that leaves regular straps
unfed was not analysed, and the drop is static. Release 2.0, at 50.22 mW, drops 0.50% on
that grid and 0.119% on the 200 um one (runs 30 and 32), and 2.1, at 40.50 mW with its
macro correction, 0.41% and 0.063% (runs 39 and 40).

What sign-off leaves out
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's own notes say what its checks leave out (report of run 12). The crossing check
did not search the shift mode, takes two sources as static by their listed reason
(``u_apb.*`` to ``scan_out``, defined only in test mode, and ``test_mode``, held by the tester),
and checks structure only, leaving Gray coding, pulse widths and data stability to the
bench. Equivalence is proved with ``scan_en`` low, without the scan outputs. The slow and
fast parasitics scale the nominal extraction by 1.12 and 0.88. The routing check skips
some enclosure rules of the LEF and holds the clock root nets that have a non-default
rule to the LEF's spacing; the kit's DRC deck, which sign-off also runs, passed. Power
leaves out glitches, and density was not checked, since the block has no fill. The release run (run
13) left out the kit's extra DRC rules at this size; the whole sign-off of run 12 ran them.

Flat timing
~~~~~~~~~~~

The block is one level, so its own timing is its flat timing; no separate flat run exists.

Capture cycle of release 1.0, closed by runs 14 and 17
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 did not constrain or time the capture cycle of scan (``test_mode`` high,
``scan_en`` low). Release 1.1 times it as a mode of its own; on the 1.0 layout no endpoint
fails either (run 14), so release 1.0 needs no change for it.

Timing views of shift and capture for 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing views of ``make handoff`` and ``make eco-handoff`` cover the functional mode only,
so shift and capture are timed flat at the chip for 1.0 and 1.1; 1.2 and 2.0 have views of
both (run 26), whose read-back checks paths and arcs but compares no slack, since those
modes have no latency-free bound. Their arcs of ``rst_n``, ``presetn`` and ``scan_in[5]`` are edited for the block's
exceptions, and the arcs of ``scan_out[5]`` stay pessimistic (integration notes, section
Exceptions in the timing views).

Fast-corner hold of 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold at the fast corner keeps 56 ps after repair with a 0.1 ns margin (runs 10 and 12), on the
point list's SRAM inputs. The flow adds macro clock lead only up to 0.7 ns at the slow
corner, so the hold buffers rose from 1.11% to 1.63% between runs 7 and 9. Release 1.1
keeps 101 ps (run 17): its repair after the ECO route added 79 buffers at ends that it
judged too narrow, although none was below its 0.05 ns margin on the flow's parasitics.

Setup slack of 1.1
~~~~~~~~~~~~~~~~~~

Release 1.1's setup slack is 0.613 ns against 1.036 ns in 1.0. The worst path is new, the
carry of the 24-bit frame timer; the release's paths keep their slack.

Clock leaves of the ECO's flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO picks the new flops' clock leaves by arrival, from a timing session that reads no
wire parasitics, so the arrivals only rank the leaves. The chosen leaves' arrivals lie
within 0.031 ns of the frame control registers' there; sign-off's clock checks passed on
the result (run 17).

Floorplan and scan check on the ECO layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan and scan check of CI reads the release's own stages, so it was not run on
the ECO layout; the scan shift simulation of the ECO netlist (``make eco-scan-sim``) and the
frozen check cover the chains and the placement there.

Saturation mutant of 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

One mutant of the new logic, which moves the saturation value, shows only after 14.7
million cycles and survives sign-off's bench runs. ``make eco-saturation`` catches it and
runs among the ECO's own checks, not in sign-off.

Groups left ungated in 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 gates only the 487 read-data bits that synthesis takes (87 gates). The power
split of 1.1 lists wider groups that load in under 1% of cycles and keep their
multiplexers: the frame controller's counts (95 bits), the group table's write address
and data (65), the line unit's coefficients (59 and 48), the track unit's point (54), and
others; synthesis counts 954 bits as having a late or untimed enable and does not report
the rest as candidates. The configuration registers (about 375 bits) keep theirs because
the crossing's maximum-delay exception ends at their data pins. No RTL patch was written
for them, since the goal was met without one (runs 20 and 23).

Ideal-clock views of 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views of 1.0 and 1.1 keep the ideal-clock model of their hand-off, whose arcs under
a latency-free bound take the reset synchronizers' recovery time at zero clock slew. Their
read-backs pass within 13 ps, and they are held unchanged by digest (``make
handoff-digests``); the views of 1.2 and 2.0 take the real clock slew and read back within
1 ps (run 26). The ideal model of a bound takes the slew of its worst register for every
register under that bound.

Power recovery by sizing
~~~~~~~~~~~~~~~~~~~~~~~~

Power recovery by sizing, which the plan names, was tried and taken out: after the tree it
removed 1,317 buffers and resized 3,249 cells, and hold repair then added 3,305 buffers
(run 21). The saving of 1.2 comes from the gates, the leaf buffers and the tree.

Capture hold of 1.2
~~~~~~~~~~~~~~~~~~~

Release 1.2's capture hold at the fast corner is 0.065 ns, below 1.1's 0.101 ns, at the
point list's SRAM write data, where the functional hold sits too.

Tie cells of 1.2
~~~~~~~~~~~~~~~~

Release 1.2 has 2,731 tie cells (1.1: 1,144), since each load first gets its own and
repair then merges neighbours; they take 2.0% of the cell area and no switching power.

Scan chains and patterns of 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan chains of 1.2 are new but for chain 5's ends; no test patterns come with the block.
From run 44 on, every release's hand-off target writes its chain definition as a view and
reads it back from the final netlist (integration notes, section Scan), which closes the
part of this item that concerned the chain order.

Release digests
~~~~~~~~~~~~~~~

``make signoff`` checks the DEFs of 1.0, 1.1 and 1.2 by digest, and of 2.0 too from commit
94abaa0 on (``make release-defs``); their GDS files differ between builds only in their time
stamps.

Lock check in a worktree
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's lock check reads "not applicable" when the checkout is a worktree outside the
project's own folder, as in the clean rebuilds of runs 33, 41 and 42. It passed in the
project's checkout in the release runs 38 and 39.

Macro power on sign-off's count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check counts a macro's power conditions with the product of its pins'
duties, which undercounts every macro whose enables move together: 5.7 to 6.4 mW (12.7 to
14.1%) in releases 1.0 to 2.0 (run 35). The figures on both counts are in section Power on
two counts; the goals stay judged on sign-off's figure, and releases 1.0 to 2.0 keep their
configurations, so their sign-off figures still carry the under-count. It is a fault of
the check, not of the design; no check of any release fails on it, so no pending row names
it.

Centroid port group of 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's core tree reaches its centroid input registers over 0.251 ns at the slow
corner (1.2: 0.051 ns), and its port budgets count from the mean arrival as before
(integration notes, section Release 2.0).

Surviving mutant of 2.0
~~~~~~~~~~~~~~~~~~~~~~~

One mutant of 2.0's draw survived sign-off's bench runs: ``u_group.member[59]`` held at 1
where the register keeps its value, which is bit 3 of camera 0's member word. Camera 0 is
never a line camera, so that word is always 0 in the design; the table byte that it
feeds is overwritten for source camera 0, and for the others triangulation neither
fetches nor releases camera 0 through it. A side-by-side simulation of the RTL and a copy
with the mutation made by hand, over all 12 bench runs, found the outputs equal cycle for
cycle while the mutation reached the group table 737 times. Sign-off's proof of
equivalence reached no verdict in its time limit. A proof by k-induction at depth 2
(``tests/proof/run.sh``, run 34) shows the mutant's outputs equal to the design's at the
outputs of a core of the group builder, group table, triangulation, view fetch and the four
banks, with two guarantees of the line unit and triangulation proved apart and a mutant
that changes outputs failing the same proof. It does not reach the pins of ``mre``, joins its
three proofs by hand, and takes the macros' read data as equal in both copies, so the
mutant still counts as caught by no test.

Frame time of 1.2 and 2.1, closed by 1.3 and 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The triangulation patch of 2.0 was not applied to 1.2, which keeps its 291,699-cycle frame.
Neither 1.2 nor 2.1 bounds the frame for every scene: a frame in which every group runs all
of its removals took 742,709 cycles on 1.2 and 563,767 on 2.1, and a clean frame of 0.5 pixel
noise 207,995 on 2.1 (run 47). Releases 1.3 and 2.2 bound it by the cycle counts of their
triangulation unit (sections Release 1.3 and Release 2.2).

Worst frames beyond the testbench's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst frame of 1.3 and 2.2 is derived from the unit's cycle counts, and three of its
terms (the empty boundary of 28 cycles, the line bubbles and the drain of a frame without
points) are taken from the strict frame of the testbench. The worst frames run has no frame
of the tracking-bound kind (B in the specification), whose points come from camera 6 at the
end of the search, and the derivation's bounds on a group's way to the unit (100 cycles) and
on the tail of a camera (50) are estimates, not measurements.

Cell count above the planned size
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The triangulation unit of 1.3 and 2.2 holds three multiply lanes, three dividers and a cache
of the 96 calibration words, and the block's synthesis gives 72,002 cells at two lanes and
80,164 at four, above the planned size of 62,000 that the earlier releases kept as a
ceiling. Sign-off's size check allows 1.5 times it and passes. A smaller unit (573,659 um2
against about 640,000) took 16 cycles a removal and put the derived worst frame at four lanes
over the limit (run 47).

Surviving mutants of 1.3 and 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutation check passes on 1.3 (29 of 30, 19 of 20, run 52) and 2.2 (30 of 30, 19
of 20, run 51). The first flop of the core reset synchronizer never reset, a survivor of
runs 48 and 49, now fails the copies' ``reset_core`` run, which times the release to the
edge. Two survive: ``state == COFACTORS_WAIT`` stuck at 1 in the logic of the triangulation
unit's cofactor shift (both) and ``valid[1] && dot_2`` stuck at 1 in the logic of its
``determinant_ready`` (1.3). By a reading of the RTL neither changes an output in the
functional mode: the shift is loaded again with the same cofactors while nothing writes
them, and the ready term is read only where both versions agree. The first differs only
with ``scan_en`` high, when the cofactor gates open. A k-induction proof on the unit alone
did not close, so both rest on that reading (run 52), and no test can tell them apart.

Port groups of 2.2 on the flow's extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On sign-off's parasitics every ``clk`` port group of 2.2 lies within the part's 0.10 ns at
the slow corner, the scan group by 1 ps (0.099 ns). On the flow's extraction, which the
hand-off SPEF carries, the scan group spreads 0.112 ns and the others 0.056 to 0.097 ns
(run 51). Five of the group's fourteen registers sit on full leaves of the free tree, where
the route stage's moves find no change that brings them nearer the median. A chip that
times 2.2 with the hand-off SPEF sees that spread.

Checks not run on 1.3 and 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The static IR drop of 1.3 and 2.2 was run on all five chip grids, the worst at 0.394% and
0.420% on ``south`` (run 54), and the power split by unit is in ``runs/r54_lp_power_split.txt``
and ``runs/r54_lp4_power_split.txt``. The kit's DRC deck at the macro edges (``make kit-drc``) was started on both layouts and
stopped before its single-threaded rules had finished on the windows, so it gave no result. The insertion delay tables of 1.3 (``make
lp-clock-insertion``) were not made, since the target builds the 1.3 layout again first, and
the release runs of both parts (``signoff run ... --release``) were not made.

Reset race of 1.3 and 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~

The reset race drops ``rst_n`` only. Its rise, an APB reset racing ``pclk``, and the flops of
the core domain are not raced. 2.1's reset patch, which 2.2 keeps, enables configuration clock
gates with the core reset's assertion in the core domain itself; every register on those
clocks is held by the same reset, so a glitch there changes no register, by reasoning only.

Trial layouts of the lane region
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial layouts that chose the lane region (run 29) were made on the release RTL before
the power goal was set, and no power was read from them.

Scan chains and patterns of 2.0 and 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan chains of 2.0 are new but for chain 5's ends; no test patterns come with it.
Those of 2.1 are new again, with the same ends and lengths, and no patterns either.

Random starts of 2.0's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's RTL, simulated from a random start whose core reset is low from the first
instant, keeps random values in its gated configuration registers and claimed words, and
50 of 192 bench runs from random starts fail on its copy (run 38). Silicon is not affected,
since the reset acts at its level, and the gate-level simulations of sign-off passed, but
a chip's own RTL simulation of 2.0 can start that way. 2.0 stays as released; 2.1 carries
the fix.

Reset patch of 2.1 and the equivalence proof
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset patch of 2.1 is not covered by the equivalence proof of its gating patch, since
the checker compares next states without the asynchronous reset's precedence (1,813
points differ only while the reset holds the registers). It rests on the side-by-side
compare with 2.0's copy over every bench run and on the random starts.

Port groups of 2.1 on sign-off's parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port groups of 2.1 are balanced on the flow's parasitics and measured by ``make
lp4-clock-insertion``, not by sign-off; the centroid inputs keep 1 ps of margin to the
0.10 ns bound (0.099 ns). The balancing adds seven delay buffers and resizes leaves, all
held by ``dont_touch``.

Run 43 measured the groups again with the parasitics that sign-off extracted in its whole
run (``make lp4-port-groups-signoff``, which ``make signoff`` now runs after 2.1's
sign-off). There the centroid inputs spread 0.101 ns at the slow corner, 1 ps over the
bound, which is a miss of release 2.1 and stands in ``signoff/pending`` under the key
``lp4_port_groups``. Sign-off's extraction puts the earliest data
registers of the skid buffer 10 ps earlier than the flow's and its latest control
registers 7 ps earlier. The other groups stay within the bound at both corners (marker
output 0.063 ns, frame sync and irq 0.049 ns, scan 0.087 ns at the slow corner). 2.1's
layout is not changed for it. At the port registers, sign-off's arrivals lie from 0.020 ns
earlier to 0.014 ns later than the flow's at the slow corner and up to 0.076 ns later at
the fast corner, so a chip that times 2.1 with the hand-off SPEF sits that far from the
block's sign-off (integration notes, section Release 2.1).

Fast-corner hold of 2.1
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 keeps +0.025 ns of hold at the fast corner, at the point list's SRAM write
data, below 2.0's +0.058 ns (run 38).
