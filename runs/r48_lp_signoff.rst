Run 48: layout and whole sign-off of release 1.3
=================================================

Release 1.3 is the two-lane part with the mends of run 47, laid out with the flow of 1.2
(variant ``lp``) and the repairs of the route stage that run 47 chose: margins of 30% and
0.5 ns on the global routes, then one pass of repair on the extracted detailed routes that
may size cells and add buffers. Every chain but chain 5 starts on a core flop. The layout is
that of commit af40cd3; commit d5d795b gives the same commands for 1.3. The whole sign-off ran
at commit 932df66 (``signoff run signoff/mre_lp.toml --record``, 41 min 36 s) after ``make
lp-own`` (11 of 11 passed, the worst frames and the reset race among them)::

    PASS  slack        51 of 51 items passed, 246 s
    PASS  power        5 of 5 items passed, 633 s
    PASS  ir           2 of 2 items passed, 868 s
    PASS  drc          3 of 3 items passed, 2350 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS mre-lp: 30 passed; not applicable: rebuilt, levels, faults, record

=================================  ====================  ====================
figure                             1.2 (run 23)          1.3
=================================  ====================  ====================
setup, core clock, slow / fast     1.211 / 3.134         0.155 / 2.969
hold, core clock, slow / fast      0.227 / 0.065         0.381 / 0.112
workload frame, cycles             291,699               230,792
power, sign-off / own count, mW    40.391 / 46.098       41.187 / 47.079
cells at synthesis                 44,590                72,002
cell area, um2                     969,363               1,552,029
utilization, floorplan / routed    -                     64.50% / 68.08%
hold buffers                       1.44%                 1.27% (2,647)
IR drop, grid ``200``, VSS         0.042%                0.057% (0.686 mV)
RTL coverage, lines / branches     99.83% / 98.88%       99.70% / 98.56%
mutants caught, all / control      30 of 30 / 20 of 20   28 of 30 / 19 of 20
=================================  ====================  ====================

The route stage took the worst setup slack on the flow's extraction from -0.351 ns before
its repair to +0.077 ns (2,919 nets routed again, no routing violation); sign-off's
extraction gives +0.155 ns. The mutation check's survivors are the first flop of the core
reset synchronizer never reset (23), ``valid[1] && dot_2`` stuck at 1 in the logic of the
unit's ``determinant_ready`` (30) and ``state == COFACTORS_WAIT`` stuck at 1 in the logic of
its ``cofactor_shift`` (93); one more was proved equivalent. ``make lp-handoff`` writes and
reads back the views of all three modes; its pin and functional arc tables equal 1.1's. The
IR drop was run on the grid ``200`` only, and the kit's deck at the macro edges was not run.
