Runs
====

One row for each run that decided something. Slack is setup at the slow corner (1.08 V,
125 C) with 0.25 ns uncertainty and 5% derates; before the clock tree it is taken with ideal
clocks. Area is standard-cell area. Each run has a record beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - 50073a9
     - synthesis, LANES 2, 3, 4
     - -1.235 (L = 4)
     - -
     - -
     - -
     - -
     - 859,313 (L = 4)
     - ``r01_first_synthesis.rst``
   * - 2
     - 50073a9
     - legalized placement, L = 4
     - -0.623
     - -5.22 (global)
     - not timed
     - 0.0995
     - not run
     - 859,313
     - ``r02_first_placement.rst``
   * - 3
     - e94ac24
     - legalized placement, L = 2
     - -0.117 (-0.421 global)
     - -0.760 (-7.110 global)
     - not timed
     - 0.0990
     - not run
     - 772,521
     - ``r03_placement_after_rework.rst``
   * - 4
     - e94ac24
     - GDS, sign-off of timing, layout and decks
     - 1.104
     - 0
     - 0.071
     - 0
     - 0 (router); deck 1,040 at the bank abutment
     - 980,329
     - ``r04_first_layout.rst``
   * - 5
     - d5228ea
     - GDS, whole sign-off
     - 0.951
     - 0
     - 0.072
     - 0
     - 0
     - 977,920
     - ``r05_signoff.rst``
   * - 6
     - cab40d2
     - GDS, whole sign-off: SIGNOFF PASS
     - 0.951
     - 0
     - 0.072
     - 0
     - 0
     - 977,920
     - ``r06_signoff_pass.rst``
   * - 7
     - 19b0875
     - clean rebuild to GDS, whole sign-off: SIGNOFF PASS
     - 0.951
     - 0
     - 0.072
     - 0
     - 0
     - 977,920
     - ``r07_clean_rebuild.rst``
   * - 8
     - 926c914
     - hand-off views of the run 7 layout, each read back
     - 0.784 (flow extraction)
     - 0
     - 0.066
     - -
     - -
     - 977,920
     - ``r08_handoff.rst``
   * - 9
     - 15081fa
     - clean rebuild to GDS, narrowed exceptions, whole sign-off: FAIL on the record only
     - 1.036
     - 0
     - 0.056
     - 0
     - 0
     - 980,727
     - ``r09_narrowed_exceptions.rst``
   * - 10
     - c774e43
     - clean rebuild to GDS, whole sign-off: SIGNOFF PASS
     - 1.036
     - 0
     - 0.056
     - 0
     - 0
     - 980,727
     - ``r10_signoff_pass.rst``
   * - 11
     - ae46de8
     - release run on the run 10 layout: SIGNOFF PASS, nothing open
     - 1.036
     - 0
     - 0.056
     - 0
     - 0
     - 980,727
     - ``r11_release.rst``
   * - 12
     - 8958cb6
     - clean rebuild to GDS on a replaced machine, whole sign-off: SIGNOFF PASS; kit deck at
       the macro edges; hand-off
     - 1.036
     - 0
     - 0.056
     - 0
     - 0; kit deck none at the macro edges
     - 980,727
     - ``r12_clean_rebuild.rst``
   * - 13
     - b844778
     - release run on the run 12 layout: SIGNOFF PASS, nothing open
     - 1.036
     - 0
     - 0.056
     - 0
     - 0
     - 980,727
     - ``r13_release.rst``
   * - 14
     - 7c1d3e9
     - timing of the run 12 layout in the functional, shift and capture modes (release 1.1
       configuration, lock and timing only): all met
     - 1.036
     - 0
     - 0.056
     - -
     - -
     - 980,727
     - ``r14_capture_on_1_0.rst``
   * - 15
     - 7b66450
     - first ECO of release 1.1 on the run 12 database, GDS; sign-off without the function
       checks: crossings, parasitics, frozen, power and ir fail
     - 0.519
     - 0
     - 0.099
     - 0
     - 0 (router)
     - 992,156
     - ``r15_first_eco.rst``
   * - 16
     - 8ecc35f
     - ECO layout of release 1.1, GDS; sign-off without the function checks: all 23 checks
       pass in three modes
     - 0.613
     - 0
     - 0.101
     - 0
     - 0
     - 992,328
     - ``r16_eco_layout.rst``
   * - 17
     - ef01123
     - ECO layout of run 16, whole sign-off of release 1.1: SIGNOFF PASS
     - 0.613
     - 0
     - 0.101
     - 0
     - 0
     - 992,328
     - ``r17_eco_signoff.rst``
   * - 18
     - aacae1a
     - ECO layout of runs 16 and 17, release run of release 1.1: SIGNOFF PASS, nothing open
     - 0.613
     - 0
     - 0.101
     - 0
     - 0
     - 992,328
     - ``r18_eco_release.rst``
   * - 19
     - aacae1a
     - clean clone with an empty ``build/``: ``make signoff`` gives SIGNOFF PASS for 1.0
       and for the ECO
     - 1.036 / 0.613
     - 0
     - 0.056 / 0.101
     - 0
     - 0
     - 980,727 / 992,328
     - ``r19_clean_rebuild.rst``
   * - 20
     - 5af4f18
     - power split of the 1.1 layout (sign-off's power check alone); goal of 1.2 set
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r20_power_split.rst``
   * - 21
     - f129305
     - first layouts of 1.2: recovery by sizing, capture budgets, APB tree offset, 42.107 mW
     - 1.226
     - 0
     - 0.008
     - 0
     - not run
     - 970,094
     - ``r21_first_lp_layouts.rst``
   * - 22
     - fe163bb
     - 1.2 layout: leaf buffers, then pins of 1.1, one tie cell a load, port buffers held
     - 1.111
     - 0
     - 0.069
     - 0
     - 0
     - 969,363
     - ``r22_lp_layout.rst``, picture ``r22_lp_final.png``
   * - 23
     - fe163bb
     - whole sign-off of 1.2: SIGNOFF PASS mre-lp, 40.391 mW against the goal of 42.50
     - 1.211
     - 0
     - 0.065
     - 0
     - 0
     - 969,360
     - ``r23_lp_signoff.rst``
   * - 24
     - 3b4b55f
     - release run of 1.2: SIGNOFF PASS, release true, nothing open; CI 18 of 18
     - 1.211
     - 0
     - 0.065
     - 0
     - 0
     - 969,360
     - ``r24_lp_release.rst``
   * - 25
     - 3b4b55f
     - clean clone, empty ``build/``: ``make signoff`` gives SIGNOFF PASS for 1.0, 1.1 and
       1.2, DEFs equal to runs 13, 18 and 24
     - 1.036 / 0.613 / 1.211
     - 0
     - 0.056 / 0.101 / 0.065
     - 0
     - 0
     - 980,727 / 992,328 / 969,360
     - ``r25_clean_rebuild.rst``
   * - 26
     - 36d3530
     - hand-off of 1.2 completed: reset read-back at its cause (recovery time at zero clock
       slew in the ideal-clock model), views of shift and capture, views of 1.0 and 1.1
       equal by digest
     - 1.211
     - 0
     - 0.065
     - 0
     - 0
     - 969,360
     - ``r26_handoff_1_2.rst``
   * - 27
     - 1845ffb
     - kit's deck at the macro edges (windowed and whole) and IR on five chip grids, 1.1 and
       1.2
     - 0.613 / 1.211
     - 0
     - 0.101 / 0.065
     - 0
     - no marker at a macro edge
     - 992,328 / 969,360
     - ``r27_kit_deck_ir.rst``
   * - 28
     - cd7f003
     - four lanes on the release RTL (205,597 cycles), frame split, triangulation patch
       (182,941 cycles)
     - -
     - -
     - -
     - -
     - -
     - 865,657 (synthesis)
     - ``r28_l4_throughput.rst``
   * - 29
     - f6058ce
     - first placements at four lanes, lane region (8 trials, 2 routed)
     - -1.301 (placed), +1.326 (routed)
     - -73.2 (placed)
     - 0.080 (flow)
     - 7 edges by 1 track, all with free tracks
     - 0 (router)
     - 1,073,038 (routed trial)
     - ``r29_l4_placement.rst``
   * - 30
     - 99cdda3
     - 2.0 layout, three tries (chain cut, port buffer, 51.817 mW, slew); whole sign-off:
       SIGNOFF PASS mre-l4, 50.223 mW against the goal of 51.0, 182,941 cycles
     - 0.547
     - 0
     - 0.058
     - 0
     - 0
     - 1,072,218
     - ``r30_l4_signoff.rst``
   * - 31
     - 7ab53c0
     - release run of 2.0: SIGNOFF PASS, release true, nothing open
     - 0.547
     - 0
     - 0.058
     - 0
     - 0
     - 1,072,218
     - ``r31_l4_release.rst``
   * - 32
     - e07a4a2
     - kit's deck at the macro edges (windowed and whole) and IR on five chip grids, 2.0
     - 0.547
     - 0
     - 0.058
     - 0
     - no marker at a macro edge
     - 1,072,218
     - ``r32_l4_deck_ir.rst``
   * - 33
     - 7ab53c0
     - clean clone, empty ``build/``: ``make signoff`` gives SIGNOFF PASS for 1.0, 1.1, 1.2
       and 2.0, DEFs equal to runs 13, 18, 24 and 31, 140 minutes
     - 1.036 / 0.613 / 1.211 / 0.547
     - 0
     - 0.056 / 0.101 / 0.065 / 0.058
     - 0
     - 0
     - 980,727 / 992,328 / 969,360 / 1,072,218
     - ``r33_clean_rebuild.rst``
   * - 34
     - a3c27f6
     - proof on 2.0's surviving mutant ``u_group.member[59]``: k-induction at depth 2 passes
       at the outputs of the group, table, triangulation, fetch and bank core (835 s), with
       two guarantees proved apart; a mutant that changes outputs fails it; the pins of
       ``mre`` are not reached
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r34_member59_proof.rst``
   * - 35
     - 7cf1396
     - sign-off's macro power traced by condition (product of duties confirmed); own count of
       the nine macros for 1.0 to 2.0: 50.402 / 50.743 / 46.098 / 56.613 mW against
       sign-off's 44.695 / 45.037 / 40.391 / 50.223
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r35_macro_power.rst``
   * - 36
     - 7cf1396
     - IR on five chip grids for 1.0 to 2.0 at the own count's power: at most 0.561% (2.0,
       ``south``)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r36_ir_own_power.rst``
   * - 37
     - 7cf1396
     - power split of the 2.0 layout with the macros at their simulated rate (56.613 mW);
       75.3% of bank reads are of claimed candidates; 2.1's goal of 48.0 mW set before any
       2.1 layout
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r37_split_2_0_corrected.rst``
   * - 38
     - 842f2df to 9e25d83
     - release 2.1: first layout FAIL (mutation check's run without a mutant, RTL reading,
       no record row); reset and packed-array fixes, second layout PASS with port groups
       over 0.10 ns; port-group balancing; final whole sign-off PASS ``mre-lp4``, 40.502
       mW against the goal of 48.0, port groups at most 0.099 ns
     - 1.300
     - 0
     - 0.025
     - 0
     - 0
     - 1,079,887
     - ``r38_lp4_layout.rst``
   * - 39
     - 9e25d83
     - release run of ``signoff/mre_lp4.toml``: SIGNOFF PASS with nothing open
     - 1.300
     - 0
     - 0.025
     - 0
     - 0
     - 1,079,887
     - ``r39_lp4_release.rst``
   * - 40
     - 9e25d83
     - the kit's deck at the macro edges on the 2.1 GDS, windowed and whole; IR on the four
       other chip grids with the macro correction in, at most 0.410% (``south``)
     - -
     - -
     - -
     - -
     - 0 at a macro edge
     - -
     - ``r40_lp4_deck_ir.rst``
   * - 41
     - 9e25d83
     - clean worktree, empty ``build/``: ``make signoff`` gives SIGNOFF PASS for 1.0, 1.1
       and 1.2, then stops at the release DEF check, which named 2.0's DEF before 2.0 was
       built (fixed in 94abaa0); 2.0 then built and signed off alone (SIGNOFF PASS
       ``mre-l4``) with all four DEFs equal to runs 13, 18, 24 and 31
     - 1.036 / 0.613 / 1.211
     - 0
     - 0.056 / 0.101 / 0.065
     - 0
     - 0
     - 980,727 / 992,328 / 969,360
     - ``r41_clean_rebuild.rst``
   * - 42
     - 70840d6
     - clean worktree, empty ``build/``: ``make signoff`` gives SIGNOFF PASS for 1.0, 1.1,
       1.2, 2.0 and 2.1 in one run of 3 h 35 min, the DEFs of 1.0 to 2.0 equal to runs 13,
       18, 24 and 31, and 2.1's DEF equal to run 39's
     - 1.036 / 0.613 / 1.211 / 0.547 / 1.300
     - 0
     - 0.056 / 0.101 / 0.065 / 0.058 / 0.025
     - 0
     - 0
     - 980,727 / 992,328 / 969,360 / 1,072,218 / 1,079,887
     - ``r42_clean_rebuild.rst``
   * - 43
     - cd809fc
     - 2.1's port groups on sign-off's parasitics of run 42: centroid input 0.101 ns at the
       slow corner (bound 0.10, flow's 0.099), a miss of 2.1; sign-off's arrivals at the port
       registers lie -0.020 to +0.014 ns (slow) and +0.002 to +0.076 ns (fast) from the flow's
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r43_port_groups_signoff.rst``
   * - 44
     - 08f7c2c
     - scan chain definition written and read back by every hand-off target (1.0 to 2.1),
       chain lengths 1,031 to 1,038 and 1,101 to 1,103; fails on two swapped flops; digests
       of 1.0 and 1.1 unchanged
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r44_scan_chain_view.rst``
   * - 45
     - 778f0cf
     - CI in six lanes after the cell list and source copies, with 2.1's bench checks built
       faster: 37 of 37 steps pass in 336 s from an empty ``build/`` and ``HOME`` (1,418 s
       before)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r45_ci_lanes.rst``
   * - 46
     - 778f0cf
     - clean worktree, empty ``build/``: ``make signoff`` gives SIGNOFF PASS for 1.0 to 2.1 in
       3 h 3 min with every figure and DEF of run 42, and the port groups of run 43
     - 1.036 / 0.613 / 1.211 / 0.547 / 1.300
     - 0
     - 0.056 / 0.101 / 0.065 / 0.058 / 0.025
     - 0
     - 0
     - 980,727 / 992,328 / 969,360 / 1,072,218 / 1,079,887
     - ``r46_clean_rebuild.rst``
   * - 47
     - d41b994 to 2d30f45
     - bench runs before and after the mends; trial layouts to GDS at two and four lanes
     - -0.304 to +0.409 (trials)
     - -
     - -
     - 0
     - 0
     - 1,211,088 to 1,743,827
     - ``r47_mends.rst``
   * - 48
     - af40cd3, signed off at 932df66
     - release 1.3 to GDS, whole sign-off, ``SIGNOFF PASS mre-lp``
     - 0.155
     - 0
     - 0.112
     - 0
     - 0
     - 1,552,029
     - ``r48_lp_signoff.rst``
   * - 49
     - d75436a
     - release 2.2 to GDS, whole sign-off, ``SIGNOFF FAIL mre-lp4`` on one item of the clock
       check (port skew 0.517 ns, bound 0.5), now pending
     - 0.222
     - 0
     - 0.097
     - 0
     - 0
     - 1,685,035
     - ``r49_lp4_signoff.rst``
   * - 50
     - b4e7360
     - ``make ci`` from a clean worktree and an empty ``build/``: 42 of 42 steps in 705 s
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r49_lp4_signoff.rst``
   * - 51
     - 2123b3e, signed off at 9d3ace5
     - release 2.2 to GDS with scan chains ending on ungated flops and port registers moved on
       the extracted routes, whole sign-off, ``SIGNOFF PASS mre-lp4``
     - 0.114
     - 0
     - 0.100
     - 0
     - 0
     - 1,682,929
     - ``r51_lp4_signoff.rst``
   * - 52
     - 2a38f16
     - release 1.3, whole sign-off with the timed core reset release, ``SIGNOFF PASS mre-lp``
     - 0.155
     - 0
     - 0.112
     - 0
     - 0
     - 1,552,029
     - ``r52_lp_signoff.rst``
   * - 53
     - 1a680fa
     - ``make ci`` from a clean worktree and an empty ``build/``: 42 of 42 steps in 805 s
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r51_lp4_signoff.rst``
   * - 54
     - c20132e
     - IR on five chip grids and power split of 1.3 and 2.2; the kit's deck at the macro
       edges stopped unfinished
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r54_deck_ir.rst``
