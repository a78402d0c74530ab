Run 15: the first ECO of release 1.1 on the routed 1.0 database
===============================================================

The ECO stages ran for the first time at commit 7b66450 on the database of run 12
(``build/flow/8_final.odb``), 8 threads: the patched RTL was synthesized with the release's
script and cell list (42,704 logic cells and 8,302 registers against 42,444 and 8,254), the
fan-in cones of the 48 new registers and the 32 bits of the register unit's read data were
copied in (948 gates), 128 cells of the old read data were swept, and the new cells were
placed, clocked, stitched, sized and routed. Sign-off then ran without the function checks,
whose bench patch was not written yet::

    signoff run signoff/mre_eco.toml --only logic,timing,layout,decks -j 8 --out build/signoff_eco_layout

    FAIL  crossings    10 of 11 items passed, 95 s
    FAIL  parasitics   0 of 3 items passed, 137 s
    FAIL  frozen       4 of 6 items passed, 195 s
    ERROR power        0 of 1 items passed, 340 s
    ERROR ir           0 of 1 items passed, 340 s

Timing, equivalence with the patched netlist, the rtl check, routing, antennas, LVS and the
grid passed, with setup at 0.519 ns and hold at 0.099 ns.

Before that run, the first route of the patch had missed setup by 1.88 ns at the slow corner
on the flow's extraction. The copied gates come sized for synthesis's estimate of the
layout, and on the read data's path from the APB request a ``nand3_1`` drove five loads with
1.25 ns of slew. Repair on the extracted routes changed nothing: every move it tried was
taken back. Sizing the patch on placement estimates, before its route, took the slack to
+0.30 ns on the flow's extraction, and 76 buffers were then added for hold, for a margin of
0.05 ns at the fast corner (not the release's 0.1 ns, which padded 845 ends that the patch
had not moved).

Causes of the failures, and the fixes in the next run:

- parasitics, power and ir: the new cells and nets were named with plain brackets
  (``u_ctrl.frame_timer[13]$_DFFE_PP0P_``), where the database keeps the brackets of flat
  names escaped. The netlist and the parasitics then read the names as bit selects and did
  not match: 179 nets had partial parasitics, and the power analysis stopped. The ECO now
  escapes every name that it creates as the release's netlist did.
- frozen placement: 11 released cells moved by one to five sites. Setup repair in the patch
  stage moves cells to shorten wires; it now runs with ``-skip_cell_moves`` and with every
  released cell locked.
- frozen exceptions: the 48 added flops matched no change, because added cells are not
  changes of the placement. They are changes of the clock tree, which the frozen table now
  keeps too, with the flops and the three new leaf buffers listed.
- crossings: the configuration's entry for the resets in capture matched no crossing, since
  the case analysis holds both resets, and was removed.

========================  =========  ======
figure                    target     run 15
========================  =========  ======
cells added               1,400      1,132
cells removed             200        128
cells moved               0          11
nets rerouted             4,000      2,444
setup slack (ns)                     0.519
hold slack (ns)                      0.099
========================  =========  ======
