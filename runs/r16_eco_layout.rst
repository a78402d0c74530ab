Run 16: the ECO layout of release 1.1 passes sign-off's layout checks
=====================================================================

The fixes of run 15 went into the ECO stages at commit 8ecc35f, which ran again from the
database of run 12 on 8 threads: about 5 minutes from the patch to the merged GDS. Every new
instance and net is now named as the database keeps flat names, the sizing of the patch runs
with every released cell locked and no cell moves, and the frozen table keeps the clock tree
with the 48 added flops and the 3 added leaf buffers listed. Sign-off then ran without the
function checks, since the bench patch was not finished (``r16_eco_layout_report.txt``)::

    signoff run signoff/mre_eco.toml --only logic,timing,layout,decks -j 8 --out build/signoff_eco_layout2

    PASS  frozen       7 of 7 items passed, 234 s
    PASS  lvs          12 of 12 items passed, 668 s
    PASS  drc          3 of 3 items passed, 1838 s
    SIGNOFF PARTIAL mre-eco (not signed off): 23 passed; not run: lock, design, bench, ...

Every check that ran passed, in all three modes at the three corners. Sign-off's worst
setup path is new logic, the frame timer's carry from ``u_ctrl.frame_timer[1]`` to
``u_ctrl.frame_timer[23]``, with 0.613 ns, against the 1.036 ns of the release's worst path,
which the ECO leaves as it was. On the flow's parasitics the read data of the register unit
came worst instead, at 0.492 ns. Hold rose to 0.101 ns at the fast corner. Before the repair
after the route it was 0.066 ns on the flow's parasitics, above the repair margin of
0.05 ns, and the repair still added 79 buffers at 78 ends that it judged too narrow. The
capture mode keeps 0.101 ns of hold, and no endpoint needed a buffer for it.

=============================  =============  =============
figure                         target         run 16
=============================  =============  =============
cells added                    1,400          1,151
cells removed                  200            128
cells resized                                 0
cells moved                    0              0
nets rerouted                  4,000          2,521
setup slack, all modes (ns)    0              0.613 (1.0: 1.036)
hold slack, all modes (ns)     0              0.101 (1.0: 0.056)
capture hold, fast (ns)        0              0.101 (1.0: 0.056, run 14)
hold buffers                   8% of area     1.67%, 2,190 (1.0: 1.63%, 2,111)
cell area (um2)                               992,328 (1.0: 980,727)
outline (um2)                  3,890,200      3,890,179, unchanged
static IR drop                 3%             0.050%
power (workload, typical)                     45.04 mW (1.0: 44.70 mW)
exceptions, excepted ends                     21, 865
=============================  =============  =============

The project's own checks of the ECO layout (``make eco-own``) passed 9 of 9 on this
layout: the frozen table's exceptions equal the patch stage's lists, the feed points equal
the committed grids, no banned cell is in the patched synthesis, the final netlist or the
DEF, hold buffers take 1.67% of the cell area, utilization is 58.27%, the scan shift
simulation passed through all eight chains of 1,037 and 1,038 flops (8,302 in all), and the
four-state reset check passed on the patched RTL and on the ECO netlist, as did the lane
latency bench on the patched RTL. ``make eco-clock-bad-input-check`` put one new flop on a
gated leaf of the line unit, and the clock-source check failed on it as it must.

Not run here: the bench, coverage and mutants of the patched sources, gate simulation, the
lock, the goals and the record check, which need the whole sign-off.
