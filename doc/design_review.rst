Design review
=============

The plan was reviewed against the requirements before design work, by working concrete
cases through it. A second set of cases came from a later reading of the plan. Each row gives
the failing case, its severity, the fix now in the specification, and the test or run that
covers it. Bench runs are named as in the testbench's run list.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two markers seen by cameras 0, 1 and 2 lie on one camera-0 epipolar line in camera
       2. Both groups take the wrong camera-2 view, both fail reprojection, and both
       markers are lost in every frame.
     - serious
     - Failing views are removed and the group is solved again. Claims of removed members
       and dropped groups are released, and the next camera's sources wait for them.
     - bench run ``review``: both markers leave as tracked points with the model's views
   * - R2
     - A reflection seen by camera 0 alone matches one view of a marker seen by cameras 4
       and 6. A two-view pair always reprojects exactly, and a test on ``|w'|`` passed it
       even behind a camera.
     - serious
     - A view passes only with ``w`` above W_FLOOR. Points outside the capture-volume box
       are dropped and their claims released. The specification states that a false
       two-view match inside the volume cannot be detected.
     - bench run ``review``: a point behind a camera and one outside the box
   * - R3
     - A core register read has been acknowledged when ``rst_n`` clears the returned data,
       and the access ends OKAY with 0. Likewise ``presetn`` clears a request that the
       core is acting on.
     - serious
     - Held request data and returned read data have no reset. The interface specification
       gives the outcome of each reset in each cycle of a crossing.
     - bench runs ``reset_core``, ``reset_apb`` and ``reset_crossing``
   * - R4
     - The enable is cleared mid-frame while camera 1's sources read F_12, a calibration
       write is accepted, and one source reads a mix of old and new matrices.
     - serious
     - Calibration is open only while the engine is disabled and idle (CAL_OPEN). A frame in
       progress completes.
     - bench run ``apb``: PSLVERR until the trailer, then OKAY
   * - R5
     - Scan shift passes chain data through the reset synchronizers, whose last stage resets
       the domain, so a pattern such as 0011 cannot pass.
     - serious
     - In test mode the reset synchronizer passes the pin reset, held inactive by the
       tester.
     - scan shift simulation of every chain with a pattern containing 0011 (after scan
       stitching)
   * - R6
     - A source at the epipole gives a vanishing line, so every candidate matches, and the
       ghost's reprojection can pass at the camera centre.
     - serious
     - LINE_FLOOR on ``l_0^2 + l_1^2`` before normalization and W_FLOOR on ``w``, both in
       the model.
     - bench run ``review``: a centroid at an epipole
   * - R7
     - A one-byte APB write to a calibration word writes all 32 bits.
     - serious
     - The calibration RAM's bit mask follows ``apb_strb``; registers honour the strobes.
     - bench run ``apb``: partial strobes read back
   * - R8
     - The channels between facing banks are about 685 x 241 um; two lanes with wrappers
       and hold buffers would fill a channel to about 69% against 52% for the block. The
       cell estimate was low.
     - serious
     - The lanes sit together with the line unit in the centre west; the channels hold only
       the bank wrappers, ties and ingest writes. The estimate is corrected.
     - first placement: density and congestion in the channels; cell count at the first
       synthesis
   * - R9
     - Hold is signed off at the slow corner too, where the macros' input hold is 0.85 to
       1.05 ns. A macro clock tap 0.3 to 0.5 ns early leaves hold misses on 416 data pins.
     - minor
     - The macro clock tap is 0.70 to 0.71 ns early at the slow corner (run 12), and hold
       is repaired at both corners.
     - clock tree stage report of macro clock arrival against the registers
   * - R10
     - The column below the keep-out is about 570 um wide and a 256x64 macro is 784 um
       wide; the ``clk`` pin beside the keep-out needs room.
     - minor
     - The southeast macros reach about 214 um west of the keep-out's column, and the group
       table ends at least 40 um short of the keep-out.
     - floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Cameras 0 to 3 in one plane; a marker seen by 0, 1 and 2 picks up a false camera-3
       view 100 pixels off. The least-squares point has errors of about 0, 35, 35 and 50
       pixels, so removing every failing view at once leaves one view and loses the
       marker.
     - serious
     - Only the view with the largest error is removed before each new solve, until all
       pass or two views remain.
     - bench run ``review``: a four-view group with one false view
   * - S2
     - Releases applied during a camera's scan make the groups depend on triangulation
       latency and on ``LANES``.
     - serious
     - Release bits are recorded during the scan and applied at the camera boundary, after
       the camera's last group is triangulated.
     - bench run ``review``: a dropped group whose release matters to a later camera
   * - S3
     - Syncs while the engine is disabled did nothing, so the first frame after enable held
       centroids of several old frames.
     - serious
     - Every sync that does not start a frame clears the write counts.
     - bench run ``frames``: syncs while disabled
   * - S4
     - A core reset during a calibration write can leave the new word in the RAM while the
       access reports PSLVERR, and a reset can upset the RAM's inputs at a clock edge.
     - serious
     - A core reset leaves the calibration RAM undefined; software reloads it before
       enable.
     - bench run ``reset_crossing`` reloads the calibration after each core reset
   * - S5
     - With all 256 track slots valid, a point with no track in its gate has no defined
       track number.
     - serious
     - Such a point leaves with the untracked bit set and track 0, counts in the trailer
       and in UNTRACKED, and changes no track.
     - bench run ``frames``: more than 256 live tracks

Review of the ECO
-----------------

Release 1.1 adds FRAME_CYCLES and ID revision 0x02 as an ECO on the routed layout of
release 1.0 and times the capture cycle of scan. The plan of that ECO was reviewed in the
same way. Figures in the last column come from the reports of the named runs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Capture hold sized from the functional trees, where ``clk`` arrives at about 2.1 ns
       and ``pclk`` at 0.76 ns, would take hold buffers of about 1.3 ns. In capture both
       clock muxes select ``test_clk``, which reaches the APB registers at 1.761 to
       1.767 ns and every register at 1.761 to 1.965 ns at the slow corner (0.715 to
       0.782 ns at the fast corner), so the domains lie at most about 0.2 ns apart.
     - serious
     - Capture hold is judged on the timed capture mode at every corner, in both
       directions between the domains, and a miss is repaired from that slack alone.
     - run 14: capture on the 1.0 layout, no failing endpoint, worst capture hold
       0.056 ns, closest data path between the domains 0.168 ns; run 16: worst capture
       hold 0.101 ns on the ECO layout
   * - E2
     - A delay added to the APB tree in test mode would move the APB registers in shift as
       well. Chain 5 has a link from a core flop into an APB flop whose ``SCD`` hold in
       shift would then miss by about 1 ns, and the capture paths from the core into the
       APB registers would miss too.
     - serious
     - The clock trees are left as released. A capture miss is repaired with hold buffers
       at the failing ``D`` pins.
     - run 16: shift and capture timing of the ECO layout, worst hold 0.101 ns in both
       modes; the frozen clock tree changed only by the 48 new flops and 3 leaf buffers
   * - E3
     - Capture timed by a script of the project would repeat a sign-off check on the
       flow's parasitics, which differ from sign-off's extraction by up to 0.09 ns at the
       fast corner.
     - serious
     - Capture is the third mode of the release 1.1 sign-off configuration, with a
       constraints file and ``test_clk`` clock and port entries of its own. The ECO's repair
       loads capture scenes beside the functional and shift ones, so its hold is repaired
       in the layout flow.
     - sign-off timing of the three modes on the 1.0 layout (run 14, timing checks only)
       and on the ECO layout (run 16)
   * - E4
     - The clock leaf nearest the new flops may be a gated leaf of triangulation, which is
       not enabled at the trailer beat, so the held frame time would never be written, or
       a ``pclk`` leaf, which would count at 50 MHz.
     - serious
     - A new flop joins only an ungated ``clk`` leaf with a free slot whose arrival is
       within 0.05 ns of the frame control registers', or a new leaf under the parent of
       such leaves. The patch stage traces the clock of every new flop and fails on any
       source but the core clock mux.
     - the clock-source check of the patch stage, seen to fail on a flop put on a gated
       leaf (``make eco-clock-bad-input-check``); equivalence of the ECO netlist with the
       patched RTL, clocks of 8,302 of 8,302 registers (run 16); the bench and gate
       simulation of the ECO netlist, 17 of 17 and 24 of 24 (run 17)
   * - E5
     - The released cases expect ID 0x4D520102 and read 0x060 as an unmapped address, and
       the model asserts the old ID. No case reads the time of a frame with an overrun, so
       a count restarted by every sync event would pass.
     - serious
     - The bench patch changes the model and the case generator, and the cases are made
       again in the patched copy with the unmapped address moved to 0x064. The bench adds
       an overrun in mid-frame and a sync event at the edge of the trailer transfer.
     - bench runs ``frame_time`` and ``apb`` (run 17); of five mutants drawn in the frame
       timer over sixteen draws, four are caught by ``frame_time`` and the fifth, a moved
       saturation value, by ``make eco-saturation`` (record of run 17)
   * - E6
     - The router moves neighbouring wires and clock trunks, and a leaf that takes new
       sinks delays its old ones by 10 to 20 ps at the slow corner, while release 1.0
       keeps 56 ps of hold at the fast corner. A repair of the changed paths alone leaves
       misses, and a target that only the changed nets are rerouted cannot be met.
     - minor
     - After the ECO route, setup and hold are repaired over every endpoint in every mode
       at both corners. The target of rerouted nets allows for the nets that the router
       touches.
     - run 16: every slack positive in the three modes at the three corners (setup
       0.613 ns, hold 0.101 ns), 2,521 nets rerouted against a target of 4,000
   * - E7
     - 48 new flops put into the nearest chains cannot keep the eight chains of 1,031 and
       1,032 flops within two flops of each other. Appended to the end of chain 5, they
       would end it on a core flop, and the false path from ``pclk`` to ``scan_out`` would
       match nothing.
     - minor
     - Every chain takes 4 to 8 new flops, inserted after a core flop near the new logic,
       and keeps its first and last flop.
     - run 16: scan shift simulation of the ECO netlist through every chain (1,037 to
       1,038 flops), and sign-off's exception check with a path for each of the 21
       exceptions; the floorplan check's scan item was not run on the ECO layout

Review of release 1.2
---------------------

Release 1.2 lays the block of release 1.1 out again for power, with clock gates inferred at
synthesis. Its plan was reviewed by working cases through it before the work; each finding
gives the failing case, its severity, the fix, and the test or run that covers it. Figures
in the last column come from the records of the named runs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The plan counted six clock gates in the core domain, but the RTL has 60 (56 on the
       group builder's claim and release words, one in each lane, one in triangulation,
       one in the track unit). A goal set from the wrong count would ask more of the
       remaining registers than they hold, and a gate inferred behind an RTL gate would put
       two gates in one branch.
     - serious
     - The physical plan counts 60 gates. The goal is set from the measured split before
       the first layout of 1.2. No gate is inferred behind an RTL gate, and a check of the
       netlist traces every gate's clock.
     - run 20: split of the 1.1 layout, 4,179 registers behind the 60 RTL gates and 4,123
       on free leaves, 334 load-enable groups with width and load fraction, gap to
       sign-off's figure 0.000 mW, goal 42.50 mW committed before the first 1.2 layout
       was measured; ``scripts/gating_check.py`` on the synthesis and final netlists, seen
       to fail on test enables that are not on ``scan_en`` (``make lp-bad-input-check``);
       sign-off's ``power_mw`` of 1.2 (run 23)
   * - P2
     - Synthesis with zero clock latency judges every enable against the registers' edge,
       while a gate's clock leads its registers by the gated branch, so an enable loses
       about 0.4 ns that layout cannot give back.
     - serious
     - Synthesis runs with a latency above zero under gating, so that it counts the tree
       behind each gate. The layout writes a clock-gating slack report, and synthesis takes
       an except list made from it.
     - run 22: gating setup 6.175 ns or more on every inferred gate and 2.100 ns or more on
       the RTL's (``7_route_gating.rpt``), no gate under the 0.2 ns threshold, so the
       except list stays empty; sign-off's slack in three modes (run 23)
   * - P3
     - Stitching by location on a new placement moves every strip; chain 5 could end on a
       core flop, leaving the false path from ``pclk`` to ``scan_out[5]`` matching nothing
       and the crossing entry from ``u_apb`` to ``scan_out`` untrue.
     - serious
     - Chain 5's first and last flops are fixed by name as 1.1's (``u_apb.apb_rdata[19]``,
       ``u_apb.apb_rdata[1]``), its strip is cut two flops shorter, and a strip closes
       ahead of a run of followers that would overshoot.
     - ``make lp-chain-ends`` on the final netlist and ``make lp-chain-ends-placed`` in CI,
       seen to fail on swapped ends; scan shift simulation through all eight chains
       (1,037 to 1,038 flops, run 22); sign-off's exceptions and crossings checks (run 23);
       the arcs of the 1.2 timing views against 1.1's (``make lp-handoff``, run 22)
   * - P4
     - 1.1's ECO synthesizes the same patched RTL with the same script, so gating turned on
       in the shared script would change the copied cones and 1.1's DEF, which a check of
       1.0's DEF alone would not see.
     - serious
     - The gating switch and the layout variant ``lp`` are set only by 1.2's targets;
       ``make signoff`` checks the DEFs of 1.0 and 1.1 against runs 13 and 18 by digest
       (``runs/release_defs.sha256``).
     - run 22: both DEFs rebuilt with the edited scripts of commits f129305 and fe163bb
       equal those of runs 13 and 18; ``make signoff`` from an empty build folder (run 25)
   * - P5
     - The rebuilt tree moves the ``test_clk`` arrivals behind 1.1's capture hold of
       0.101 ns, and only functional gating checks were named as close.
     - minor
     - Every repair of 1.2 takes the capture scenes, and the capture constraints are read
       again after the tree so that their port budgets count from the tree's arrivals. The
       insertion delay of each clock at the port registers is given beside 1.1's.
     - run 21: the first 1.2 layout with capture budgets left at the ideal clock took
       3,359 hold buffers; run 22: capture hold 0.069 ns at the fast corner after repair
       on the flow's parasitics; run 23: sign-off's capture hold 0.065 ns (fast) and
       0.227 ns (slow); integration notes, section Release 1.2 (insertion delay table)

Review of release 2.0
---------------------

Release 2.0 lays out the block of release 1.1 at four lanes, with a frame within 200,000
cycles, in 1.1's outline and pins. Its plan, with the completion of 1.2's hand-off, was
reviewed by working cases through it before the work. Each finding gives the failing case,
its severity, the fix, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - ``LANES`` = 4 set only for synthesis: the top declares 2 and the bench instantiates
       it without overrides, so sign-off's bench, coverage, mutants and gate simulation
       run at two lanes, the frame reads 291,699 cycles against 200,000, and the rtl
       check compares a four-lane netlist with two-lane RTL.
     - serious
     - A patch of the derivative (``l4/lanes.patch``) sets the default of ``LANES`` to 4
       in the copied top after the ECO's patch, and synthesis takes the value from that
       copy (``make l4-lanes`` fails unless it reads 4).
     - run 28: sign-off's bench of ``mre-l4`` at four lanes, 205,597 and then 182,941
       cycles; run 30: the whole sign-off of ``mre-l4``, rtl check on the four-lane
       netlist, ID word 0x4D520204 read by the bench's ``apb`` case
   * - D2
     - The cases carry the ID word in their stimulus (0x4D520202 in the ECO copy), and the
       generator takes the lane count from the model's constant, so at four lanes the
       bench fails at the first ID read and the locked generator cannot write four-lane
       cases.
     - serious
     - The same patch sets the model's constant to 4 in the copy, and the cases are made
       again there. ``scripts/case_compare.py`` holds every ``.expect`` file equal to the
       ECO copy's byte for byte and every ``.stim`` file equal but for the data of the ID
       reads.
     - ``make l4-case-compare`` in CI (12 files, 4 ID reads differ), seen to fail on a
       workload case with one changed output word (``make l4-case-compare-bad-input``,
       run by ``make l4-bad-input-check`` in CI)
   * - D3
     - The only placement at four lanes (run 2) put lanes into channel A and claimed bits
       into channel B, with TopMetal1 overflow across the bank column; a density cap on
       the channels cost 0.6 ns, and the plan looked only at the channels' east mouths.
     - serious
     - The lanes get an inclusive region of their own, sized in the physical plan from
       their area at the placement density, and the first placement's trial route is
       judged over the bank column, at the mouths and on the lane paths.
     - run 29: 7,246 lane cells in channel A without the region and 7 with it, trial
       routes within capacity over the bank column (TopMetal1 guides on 26% of its
       tracks over banks 2 and 1), slack at the lane registers, eight regions tried and
       two routed; ``make l4-lane-report``
   * - D4
     - The view scripts and the read-back are shared by the hand-offs of 1.0, 1.1 and 1.2,
       so a fix there changes views already delivered, which DEF digests cannot see, and
       new mode views add arcs that 1.2's comparison with 1.1 would reject.
     - serious
     - The fix and the mode views sit behind the hand-off level, which only the hand-offs
       of 1.2 and 2.0 raise; the functional arc table is compared with 1.1's, and the test
       modes get tables of their own.
     - run 26: ``make handoff-digests``, 27 views of 1.0 and 1.1 equal to their digests
       before and after, seen to fail on a view changed in one byte; ``make lp-handoff``
       passing with every view read back at three corners
   * - D5
     - The 205,574 cycles at four lanes predate the rework of run 3. At four lanes the
       line unit keeps up with the lanes, so the added cycles are boundary waits and
       drain, that is triangulation, whose growth no estimate held.
     - serious
     - The frame is measured at four lanes on the released RTL and split first;
       triangulation is changed where the split puts the cycles, and its area and timing
       are estimated before the power goal is set.
     - run 28: split before and after the patch (boundary waits 89,653 to 67,035 cycles,
       frame 205,597 to 182,941), ``make l4-frame-split``, seen to fail on a record with
       a line taken out; sign-off's ``bench_frame_cycles`` (run 30)

Points left open by the review: whether 62,000 cells could be read against the final cells
with one tie cell a load (sign-off checks the synthesized cells, 51,887 at four lanes);
the line coefficients fanning out to four lanes if the lanes split toward both channels
(the region keeps them together); 2.0's settings leaking into 1.2's layout, which only
``make signoff``'s digest check would catch (they sit behind the derivative's switch); the
calibration RAM's share between the line unit and triangulation (4,158 refused requests of
triangulation in the worst frame, run 28); and the time of ``make signoff`` with four
releases.

Release 2.1
-----------

Release 2.1 is the power recovery of the four-lane part, a new layout of 2.0's function in
1.1's outline and pins, with every macro counted at its simulated rate. Its plan, with the
count of the macros' power in releases 1.0 to 2.0, was reviewed by working cases through
it before the work; a first plan for a compact outline was dropped by that review.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The goals of 1.2 (42.50 mW) and 2.0 (51.0 mW) were set from sign-off figures that
       count the macros low; judged on a corrected count both would miss, from mixing two
       measures, while their DEFs are held by digest.
     - serious
     - Each goal is judged on the figure it was set on; the own count stands beside
       sign-off's for every release as the power to budget. 2.1's goal is set on the
       corrected count, from a split on it, before its first layout.
     - run 35 (trace of a bank of 1.2 and 2.0, the calibration RAM and a track table by
       condition; the own count of 1.0 to 2.0); ``make macro-power-bad-input-check`` in
       CI; run 37 (2.1's goal)
   * - C2
     - A compact outline starts at 65.6% instead of the requirements' 52%, and a
       proportional keep-out lets the tables overlap the PLL.
     - serious
     - The compact outline was dropped; 2.1 keeps 1.1's outline and pins.
     - none needed; sign-off's frozen check of 2.1 holds 1.1's outline and pins
   * - C3
     - A spare flip-flop with its clock tied is an unclocked register.
     - moderate
     - 2.1 takes no spare cells (C8).
     - sign-off's constraint check on 2.1 (run 38)
   * - C4
     - The compact plan's usable core and density were miscounted.
     - minor
     - Moot; 2.1's figures are those of its own netlist in 1.1's outline.
     - the floorplan check of 2.1 (``make lp4-check-floorplan``, in CI)
   * - C5
     - A clock gate with its enable tied low is a constant clock to the timer in every
       mode, so spare flops behind it are unclocked.
     - serious
     - No spare flops or cells; every RTL gate of 2.1 has a functional enable and its test
       enable on ``scan_en``.
     - sign-off's constraint check (no unclocked register in any mode); the gating check
       of the final netlist (``make lp4-gating-final``)
   * - C6
     - The track tables and the calibration RAM are counted low as the banks are.
     - moderate
     - The own count covers all nine macros; from 2.1 on each macro's difference is passed
       to sign-off through ``[power] macro_mw`` from a file generated from 2.1's workload
       (``signoff/mre_lp4_macro.toml``), checked against the simulation.
     - run 35 (the table by instance); ``make lp4-macro-mw-check`` after 2.1's sign-off,
       seen to fail on a changed entry (``make lp4-macro-mw-bad-input``)
   * - C7
     - Two candidates could not deliver as stated: every lane slot reads a real
       candidate, and holding calibration words costs far more than it saves.
     - moderate
     - Calibration refetch removal dropped; the bank candidate recast as skipping reads of
       claimed candidates, counted on the bench first (75.3% of the reads); the track
       tables' reads added to the split.
     - run 37 (the split on the corrected count and the claimed share)
   * - C8
     - Spare gates with tied inputs have constant outputs, and the requirements have every
       cell serve the function.
     - moderate
     - 2.1 takes no spare cells.
     - none needed
   * - C9
     - Sign-off compares 2.1 only with its own RTL, so "bit for bit with 2.0" would rest on
       the bench alone, and skipped reads change macro enables that no register-by-register
       proof relates to 2.0.
     - minor
     - The gating patch is proved against 2.0's copy register by register with the gates
       taken as enables; the claimed-read and reset patches run beside 2.0's copy over every
       bench run with outputs compared at every edge.
     - ``make lp4-gating-equiv`` (in CI) and ``make lp4-side-by-side`` (among 2.1's own
       checks; its bad input in CI), run 38

One fault outside the review came to light at 2.1's first whole sign-off (run 38). The
mutation check's run without a mutant, on the RTL as Yosys reads it and from a random start,
refused the first calibration write. Each register behind an RTL clock gate with an
asynchronous reset kept its start value wherever the simulated core reset was low from the
first instant, since the reset then has no falling edge and the gated clock no edge either.
Release 2.0 carries the fault in its configuration registers and claimed words (50 of 192
runs from random starts fail on its copy), and 2.1's gating patch had added it to the frame
cycle count. It is a fault of simulation only, because in silicon the reset acts at its
level, but a chip's own simulations start the same way. 2.1's reset patch enables each such
gate during reset, and ``make lp4-random-starts`` runs every bench run from 16 random starts
(192 runs, all pass on 2.1; its bad input, 2.0's copy, fails in CI). The equivalence checker
cannot cover that patch, since it compares each register's next state without the reset's
precedence, and the enables differ only while the reset holds the registers (1,813
differing points); the side-by-side compare with 2.0's copy covers it with the claimed-read
patch.

Two doubtful points were answered by the layouts. The gated groups of the track unit cost
no slack (setup +1.300 ns routed, against +0.547 ns in 2.0). The core tree did not hold every
port group within 0.10 ns by itself: the skid buffer's gated branches spread the centroid
inputs over 0.152 ns, and the flow now balances each port group (0.099 ns at most, run 38).
``make signoff`` from an empty build folder rebuilt and signed off all five releases in
3 hours 35 minutes (run 42).

Releases 1.3 and 2.2
--------------------

Releases 1.3 and 2.2 replace the triangulation unit and the APB domain's copy of the core
reset. The plan of both changes (the specification's worst frame and resets, the
microarchitecture notes of the new unit and the interface's outcome table) was reviewed
against the requirements alone, by working cases through it, after the unit had passed the
bench and before the layouts that were signed off.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - ``presetn`` rises with ``rst_n`` high and a write starts at once. Read as written, the
       copy of the core reset was cleared to "in reset" by the APB reset, so the write would
       be refused with PSLVERR two edges later, where the interface promises that the first
       access after ``presetn`` completes normally.
     - serious as written
     - None in the design: the APB reset sets the copy to a running core, and the request
       waits two edges after the APB reset for the acknowledge synchronizer, by which time
       the copy holds ``rst_n``. The specification and the microarchitecture notes now say so.
     - bench runs ``reset_apb`` and ``reset_both`` (access in the first cycle after each
       reset), run 47
   * - M2
     - At two lanes 128 markers seen only by cameras 6 and 7 form 128 points late in the
       frame, and camera 0's 128 groups are dropped as in the worst frame. The track unit's
       274 cycles a point then end the frame at about 271,000 cycles, past the 253,730 that
       the plan gave as the worst.
     - moderate
     - The specification gives this frame (B) beside the triangulation-bound one (A): 271,242
       cycles at two lanes (limit 327,777), 189,066 at four, where A stays the worst at
       191,874 (limit 200,000).
     - derivation only; the worst frames run has no such frame (open item)
   * - M3
     - ``rst_n`` rises just before a ``pclk`` edge and the first copy flop resolves low, so
       the APB side sees the reset end one edge later than the outcome table said.
     - minor
     - The table now gives the second edge, or the third if the first sample is metastable.
     - reasoning; the reset race run drops ``rst_n`` only
   * - M4
     - The phases of a solve listed in the microarchitecture notes added up to 30 + 5n
       cycles, where the table and the worst frame use 35 + 5n.
     - minor
     - The last phase is 12 cycles, from the last view's products to the decision.
     - solve lengths traced on the strict frame, run 47

Points found sound in the same review include t(V) for V = 2 to 8, the sums of frame A, the
fall of a group's excess over its scan with the camera number, the exactness of a removal from
the kept rows, the fill of the calibration cache before the first group, that the cache holds
the frame's words, the order of points and releases, and the refusal of a request raised
while the copy asserts. The review left open that the derivation takes the empty boundary
(28 cycles), the line bubbles (381) and the drain (531) from one frame of the testbench.
