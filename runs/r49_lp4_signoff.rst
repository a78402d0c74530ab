Run 49: layout and whole sign-off of release 2.2
=================================================

Release 2.2 is the four-lane part with the mends of run 47, laid out with the flow of 2.1
(derivative ``lp4``) and the repairs of the route stage. Its tree stage stopped at first on a
buffer that the port-group balancing tried before a delay buffer kept in an earlier round
(RSZ-3017); such a change is now not kept. After one pass of the repair on the detailed
routes, slew was over the limit on four pins by the point list's SRAM (-0.26 ns); with the
margins of the repair on the global routes kept in that pass, one path into a divider ended
at -0.049 ns, and after a second pass at -0.008 ns on the flow's extraction (+0.040 ns on
sign-off's), which the hand-off's read-back of the final netlist refused. The third pass
routed 103 nets again:

======  ==================  ===============  ==================
pass    nets routed again   setup before     setup after
======  ==================  ===============  ==================
1       4,878               -1.150           -0.049
2       579                 -0.049           -0.008
3       103                 -0.008           +0.229
======  ==================  ===============  ==================

The layout is that of commit d75436a. ``make lp4-own`` passed on it in two parts (the RTL
checks, 9 of 9 with ``make mend-bad-input``, and the layout checks, 9 of 9). The macro
correction generated from a power run of this layout equals the committed one. The whole
sign-off ran at commit d75436a (``signoff run signoff/mre_lp4.toml --record``, 50 min 49 s, beside a CI run)::

    PASS  slack        51 of 51 items passed, 513 s
    FAIL  clocks       17 of 18 items passed, 758 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.51708 ns (at most 0.5),
            u_line.lanes[3].lane_unit.low_magnitude[0]$_DFF_P_/CLK at 2.941, mean 2.424;
            1 of 160 port registers over
    PASS  power        5 of 5 items passed, 840 s
    PASS  drc          3 of 3 items passed, 3030 s
    SIGNOFF FAIL mre-lp4 (not signed off): 29 passed; failed: clocks; not applicable: rebuilt,
    levels, faults, record

=================================  ====================  ====================
figure                             2.1 (run 38)          2.2
=================================  ====================  ====================
setup, core clock, slow / fast     1.300 / 3.149         0.222 / 3.038
hold, core clock, slow / fast      0.118 / 0.025         0.236 / 0.097
workload frame, cycles             182,941               116,156
power, both counts, mW             40.502                44.162
energy a frame, uJ                 62.8                  43.5
cells at synthesis                 52,646                80,164
cell area, um2                     1,079,887             1,685,035
utilization, floorplan / routed    55.75% / 60.77%       67.25% / 71.56%
hold buffers                       1.12%                 2.75% (6,167)
IR drop, grid ``200``, VDD         0.063%                0.141% (1.69 mV)
RTL coverage, lines / branches     99.83% / 99.00%       99.71% / 98.40%
mutants caught, all / control      30 of 30 / 20 of 20   29 of 30 / 19 of 20
=================================  ====================  ====================

The failed item is the clock arrival of the last flop of scan chain 3, which drives
``scan_out[3]``, 0.517 ns after the mean of the 160 port registers of ``clk`` at the slow
corner (bound 0.5 ns). The flow balances each port group's arrivals within the group, not
against the mean of all port registers, and the chain ends in the lane region. The item now
stands in ``signoff/pending``, and ``signoff run signoff/mre_lp4.toml --only clocks`` with
that row reads ``OPEN  clocks  17 of 18 items passed`` (a whole run would then end in
``SIGNOFF OPEN``; none was made). The layout has not been changed for it. The survivors of the mutation check are the first flop of the core reset
synchronizer never reset (23) and ``state == COFACTORS_WAIT`` stuck at 1 in the logic of the
unit's ``cofactor_shift`` (93). After the sign-off ``make lp4-macro-mw-check`` found the
committed correction equal to the count (44.162 mW on both counts, 43.47 uJ a frame), and
``make lp4-port-groups-bad-input`` measured the port groups on sign-off's parasitics:

=====================  ======================  ======================
``clk`` group          slow, flow / sign-off   fast, flow / sign-off
=====================  ======================  ======================
centroid input         0.092 / 0.094           0.046 / 0.052
marker output          0.048 / 0.051           0.026 / 0.032
frame sync, irq        0.010 / 0.009           0.018 / 0.029
scan                   **0.245 / 0.267**       0.055 / 0.070
=====================  ======================  ======================

The scan group spreads over the 0.10 ns bound of the four-lane part at the slow corner on
both extractions, from the same late flop at the end of chain 3; it stands in
``signoff/pending`` under the key ``lp4_port_groups``. The other groups stay within the
bound. Over the 490 port registers, sign-off's arrivals lie from 0.036 ns earlier to 0.098 ns
later than the flow's at the slow corner and up to 0.146 ns later at the fast corner.

``make lp4-handoff`` writes and reads back the views of all three modes at commit 5b39a9c;
its pin and functional arc tables equal 1.1's. The IR drop was run on the grid ``200`` only,
and the kit's deck at the macro edges was not run.

Run 50 is ``make ci`` at commit b4e7360 from a clean worktree with an empty ``build/`` and an
empty HOME, through ``.ci/run``, beside this sign-off: 42 of 42 steps passed, in 705 s for the
steps and 11 min 45 s for the whole run. The run before it, at d75436a, failed the floorplan
checks of 1.3 and 2.2, which held both parts to the utilization of 1.2 and 2.1; commit
b4e7360 holds each part to its own.
