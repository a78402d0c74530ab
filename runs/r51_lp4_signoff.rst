Run 51: layout and whole sign-off of release 2.2 with new scan chain ends
==========================================================================

Run 49 missed one item of sign-off's clock check: the last flop of scan chain 3,
``u_line.lanes[3].lane_unit.low_magnitude[0]``, arrived 0.517 ns after the mean of the 160
port registers of ``clk`` at the slow corner (bound 0.5 ns), and spread the scan group over
0.267 ns on sign-off's parasitics (bound 0.10 ns). The flop sits behind lane 3's clock gate.
On run 49's layout the 948 registers behind the four lane gates arrived at 2.846 ns on
average at the slow corner, against 2.426 ns for the 2,777 registers of the free tree and
2.455 ns for the 9,679 behind the other gates, and the balance of the port groups then
delayed the rest of the scan group towards it.

Scan chain ends
---------------

Every chain of 2.2 but chain 5 now starts and ends on the nearest core flop whose clock
passes no clock gate (commit fa40c97). The chains keep their lengths (1,686 to 1,688 flops)
and chain 5 its fixed ends. The stitching stops when a chain still ends on a gated or APB
flop; with every flop taken as gated, on a copy of the placed database with chain 0's scan
input cut, it stopped as it must::

    Error: scan: chain of strip 0 has a gated or APB flop at an end (u_line.line_unit.high_sum\[0\]$_DFF_P_)

Port groups on the extracted routes
-----------------------------------

The first layout with the new ends put every port register of ``clk`` within 0.2 ns of
their mean on the flow's extraction, but its port groups, balanced within 0.111 ns on the global routes,
spread more on the extraction, where each register arrived 0.13 to 0.23 ns later and
several delay buffers of the balance overshot. Two
fixes were tried and dropped. Balancing again on the global-route estimate of each pass,
corrected register by register by the extraction, moved the centroid input group from 0.150
to 0.144 ns in a 20-minute pass, since the nets that it changed had no global route, and
was stopped. Trading leaves alone, tried offline, found no partner for most registers, whose
leaves hold only group members or eight loads. The route stage of 2.2 now starts each of
its three repair passes on the extracted routes with ``flow/port_sinks.tcl`` (commit
2123b3e): an early register gets a delay buffer, a late one loses the delay buffer that
drives it or trades leaves with a register outside the groups. A variant that also let
early registers trade leaves, with a fourth pass, ended worse on the scan group and was not
kept.

=====================  ===============  ==================  ==================
``clk`` group, slow    run 49, flow     new ends, flow      released, flow / sign-off
=====================  ===============  ==================  ==================
centroid input         0.092            0.149               0.086 / 0.085
marker output          0.048            0.077               0.097 / 0.082
frame sync, irq        0.010            0.166               0.056 / 0.071
scan                   0.245            0.171               **0.112** / 0.099
=====================  ===============  ==================  ==================

The bound of 0.10 ns holds for every group on sign-off's parasitics (``make
lp4-port-groups-signoff``), by 1 ps for the scan group; on the flow's extraction, which the
hand-off SPEF carries, the scan group spreads 0.112 ns. The repair passes took the worst
setup slack on the flow's extraction from -1.245 ns to +0.139, +0.153 and +0.153 ns, over
4,594, 1,051 and 382 nets routed again, with no routing violation.

Sign-off
--------

The layout is that of commit 2123b3e, and a second route stage from the same inputs gave
the same DEF (sha256 b4c721f7). ``make lp4-own`` passed 18 of 18 on it, and ``make
lp4-handoff`` wrote and read back every view; its pin and functional arc tables equal 1.1's.
The whole sign-off ran at commit 9d3ace5 (``signoff run signoff/mre_lp4.toml --record``,
beside ``make lp4-own``, the hand-off and a CI run)::

    PASS  slack        51 of 51 items passed, 347 s
    PASS  clocks       18 of 18 items passed, 645 s
    PASS  mutants      2 of 2 items passed, 464 s
    PASS  power        5 of 5 items passed, 816 s
    PASS  ir           2 of 2 items passed, 1158 s
    PASS  drc          3 of 3 items passed, 3532 s
    SIGNOFF PASS mre-lp4: 30 passed; not applicable: rebuilt, levels, faults, record

=================================  ====================  ====================
figure                             run 49                run 51
=================================  ====================  ====================
setup, core clock, slow / fast     0.222 / 3.038         0.114 / 2.987
hold, core clock, slow / fast      0.236 / 0.097         0.340 / 0.100
port skew of ``clk``, slow         0.517 (bound 0.5)     within 0.5
power, both counts, mW             44.162                44.316
cells and area, routed             103,569; 1,685,035    102,641; 1,682,929
utilization, routed                71.56%                71.50%
hold buffers                       2.75% (6,167)         2.78% (6,287)
IR drop, grid ``200``, VDD         0.141% (1.69 mV)      0.178% (2.13 mV)
RTL coverage, lines / branches     99.71% / 98.40%       99.71% / 98.40%
mutants caught, all / control      29 of 30 / 19 of 20   30 of 30 / 19 of 20
=================================  ====================  ====================

The mutation check now catches the first flop of the core reset synchronizer never reset
(mutant 23), which the copies' ``reset_core`` run times since commit 0343215 (run 52);
``state == COFACTORS_WAIT`` stuck at 1 in the logic of the unit's ``cofactor_shift`` (93)
survives. Sign-off's power is 0.154 mW above run 49's on the new layout. After the sign-off ``make
lp4-macro-mw-check`` found the committed macro correction equal to the workload's count
(44.316 mW on both counts, 43.62 uJ a frame).
The IR drop was run on the grid ``200`` only, and the kit's deck at the macro edges was not
run.

Run 53 is ``make ci`` at commit 1a680fa from a clean worktree with an empty ``build/`` and an
empty HOME, through ``.ci/run``, beside this sign-off: 42 of 42 steps passed, in 805 s for
the steps and 13 min 24 s for the whole run. Its rebuild of 1.3 to GDS gave the DEF of run
48 (sha256 ac7d2412), with the scan and route scripts of this run in the tree.
