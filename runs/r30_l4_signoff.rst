Run 30: the 2.0 layout and its whole sign-off
=============================================

The four-lane RTL with the triangulation patch (run 28) was laid out with the stage
scripts of release 1.2 and the derivative's settings (``make l4-gds``), then checked by the
project's own checks (``make l4-own``) and signed off whole (``signoff run
signoff/mre_l4.toml --record``), 8 threads. Three layouts were needed.

First layout
------------

The own checks failed on the chains: stitched by 1.2's greedy cut, they held 1,101 to
1,104 flops. The derivative now picks all seven cuts at once (physical plan, section
Release 2.0, Scan chains), and the chains hold 1,101 to 1,103 flops. The layout with that
cut passed every own check, and its whole sign-off (commit f65efbf, before the port
buffers' fix) failed two checks::

    FAIL  electrical   27 of 28 items passed, 218 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    figures: power_mw=51.817

Placement had put a buffer alone on ``rst_n``'s net, ``buffer_ports`` left the port as it
was, and repair took that buffer out. The derivative holds such a buffer as the port's
buffer. The power missed the goal of 51.0 mW by 0.817 mW:

=========================  ===========  ===========  ========
class (mW)                 estimate     layout 1     1.2
=========================  ===========  ===========  ========
registers                  28.96        27.77        24.06
clock buffers              10.15        9.85         9.13
macros                     4.82         7.45         3.02
logic and other buffers    6.95         6.74         4.18
total                      50.88        51.82        40.39
=========================  ===========  ===========  ========

Each bank took 1.666 mW against 0.672 in 1.2, 2.48 times, while its read duty rose 1.59
times (port B's enable high 62.2% of the time against 39.2%). Sign-off takes the
probability of a macro's read condition as the product of the duties of its memory enable
and read enable, which are one signal on port B, so the banks' power follows the square of
the read rate; the estimate had scaled it linearly. The registers and the clock network
came in under the estimate. Among the registers on free leaves, the register unit's 261
configuration and interrupt-enable bits took about 5.0 uW each and load only on an APB
write. ``l4/power.patch`` (commit 3bb678b) clocks them through one gate of the RTL's wrapper
whose enable is ``start``, which depends only on core-domain registers, so the crossing's
bounds at their data pins stay as they were. Sign-off's bench passed on the patched copy,
and its power run of the patched layout read 50.239 mW.

Second layout
-------------

The whole sign-off of the patched layout failed one check before it was stopped::

    FAIL  electrical   25 of 28 items passed, 306 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_track.offset[42]$_DFF_P_/D 2.748 ns (at most 2.507), _047689_/X 2.743 ns (at most 2.507)

An ``sg13g2_xor2_1`` in the track channel drives ``u_track.offset[42]`` 181 um north across
the velocity table, and the detailed route came out longer than the global route that
repair had judged; the flow's own routed timing listed the same two pins. The derivative's
repair after global routing keeps a margin of 20% on slew and capacitance (commit
99cdda3), and the flow's routed timing then lists no violator. Every check that had run
before the stop passed, the bench, equivalence, crossings, slack and frozen checks among
them.

Third layout
------------

With the margin the layout (commit 99cdda3) passed the twelve own checks (``make l4-own``:
pins, feed points, banned cells, hold share, utilization, scan shift through all eight
chains, four-state reset check on the RTL and the final netlist, lane latency, gating, chain
ends, case compare) and the whole sign-off, 40 minutes on 8 threads beside the kit's deck
of run 27 (``r30_l4_signoff_report.txt``)::

    PASS  drc          3 of 3 items passed, 2143 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mre-l4: 30 passed; not applicable: rebuilt, levels, faults, record

=====================================  ==================  ==================
figure                                 release 2.0         release 1.2 (r23)
=====================================  ==================  ==================
frame cycles (goal 200,000)            182,941             291,699
power, workload (goal 51.0 mW)         50.223 mW           40.391 mW
energy a frame                         77.9 uJ             99.8 uJ
setup slack (all modes, corners)       +0.547 ns           +1.211 ns
hold slack (all modes, corners)        +0.058 ns           +0.065 ns
static IR drop, grid 200               0.119% VDD,         0.042%
                                       0.094% VSS
cells at synthesis (sign-off's count)  51,792              44,590
logic cells                            49,002              42,220
placed cells                           62,359              54,873
cell area                              1,072,218 um2       969,363 um2
utilization (own check, routed)        60.55%              57.62%
hold buffers                           1,293 (0.92%)       1,846 (1.44%)
wire length                            3.677 m             3.052 m
timed endpoints                        58,498              55,406
coverage                               99.83% lines,       99.83%, 98.88%
                                       99.02% branches
mutants                                29 of 30, 20 of 20  30 of 30, 20 of 20
DRC, LVS, antenna, routing             no marker           no marker
=====================================  ==================  ==================

The power split (``make l4-power-split``, ``r30_power_split.txt``) gives the clock network
9.941 mW, registers on free leaves 15.549 mW, registers behind a gate 10.941 mW, logic
6.341 mW and the macros 7.452 mW (1.2: 9.558, 16.570, 7.489, 3.754 and 3.020). The register
unit's registers fell from about 1.9 mW to 0.631 mW behind their new gate. The worst setup path lies in the track unit, the
worst hold (0.058 ns, fast corner) at the point list's SRAM inputs, as in 1.2. The chains
hold 1,101 to 1,103 flops, chain 5 from ``u_apb.apb_rdata[19]`` to ``u_apb.apb_rdata[1]``.

One mutant of sign-off's draw survived: ``u_group.member[59]`` held at 1 on the hold input
of its multiplexer, which synthesis maps to bit 3 of camera 0's member word (the mutated
netlist's select is ``line_end && !line_camera``). The check passed at 96.7% against its
85%. Camera 0 is never a line camera, so the word is always 0, and the table byte that it
feeds is overwritten when the source is camera 0, while triangulation fetches and releases
only member cameras and never releases camera 0. The RTL and a copy with the mutation made
by hand ran side by side under a monitor that folds every output into a checksum each
cycle, over all 12 bench runs: the outputs were equal in every cycle, and the mutation
reached the group table 737 times. The mutant is equivalent by that reasoning and
simulation; sign-off's own proof reached no verdict within its time limit, and no other
proof was run.

``make l4-handoff`` wrote and read back the views of the three modes at all three corners;
its pin table and functional arc table equal 1.1's row for row, and the tables of shift and
capture equal 1.2's. ``make l4-clock-insertion`` gave the insertion delays of the
integration notes. The layout picture ``r30_l4_final.png`` is ``make l4-picture``'s.

What was not checked
--------------------

The kit's deck at the macro edges and IR on the four other chip grids were not run on the
2.0 layout, which keeps the macro places, halos and grid of 1.0; sign-off's DRC, with the
kit's extra rules, and its IR on the grid 200 passed. The first two layouts' sign-offs were
stopped or failed and give no figures beyond those above.
