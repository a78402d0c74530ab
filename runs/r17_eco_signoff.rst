Run 17: the whole sign-off of release 1.1
=========================================

With the bench patch in place (commit ef01123), the whole sign-off of the ECO ran on the
layout of run 16, which the stages of commit ef01123 repeat unchanged, on 8 threads in 26
minutes. It was the first whole run of the configuration, so it wrote the ECO's figures to
``runs/signoff.csv`` (``--record``) instead of comparing them
(``r17_eco_signoff_report.txt``)::

    signoff run signoff/mre_eco.toml -j 8 --record

    PASS  bench        17 of 17 items passed, 68 s
    PASS  coverage     3 of 3 items passed, 343 s
    PASS  gatesim      24 of 24 items passed, 604 s
    PASS  mutants      2 of 2 items passed, 705 s
    PASS  drc          3 of 3 items passed, 1537 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mre-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The bench ran the twelve runs of the patched sources, the new ``frame_time`` run among
them, on the RTL and, in gate simulation, on the patched synthesis and the ECO netlist. The
sustained workload still takes 291,699 cycles a frame, and FRAME_CYCLES read each
workload frame's time as the bench measured it (291,699, 288,031 and 289,952). The mutants
of this draw caught 30 of 30 and 20 of 20. None of this draw fell in the new logic, so
sixteen draws were run on the patched sources beforehand (``--seed`` 1 to 15, each with its
own output folder): five mutants fell in the frame timer, and four were caught by the
``frame_time`` run. The fifth moves the saturation value to 0xDFFFFF, which shows only
after 14.7 million cycles, past sign-off's bench budget; ``make eco-saturation`` (a frame
of 2^24 + 1,000 cycles, four minutes) catches it on a copy of the sources with that change,
and runs among the ECO's own checks, where it passed on the patched sources.

=============================  ==========  ==========================
figure                         limit       run 17
=============================  ==========  ==========================
setup, three modes, corners    0 ns        0.613 ns (func, slow)
hold, three modes, corners     0 ns        0.101 ns (shift, fast)
capture hold, fast             0 ns        0.101 ns
frame cycles                   327,777     291,699
coverage                       90%         99.83% lines, 98.88% branches
mutants                        85%, 70%    30 of 30, 20 of 20
static IR drop                 3%          0.050%
power (workload, typical)                  45.04 mW
cells added / removed / moved  1,400 / 200 / 0   1,151 / 128 / 0
nets rerouted                  4,000       2,521
outline                        3,890,200   3,890,179 um2
DRC, LVS, antenna, routing     no marker   none
=============================  ==========  ==========================

Sign-off's notes are those of run 16, and in addition: the rtl check rests 89 of 27,540
compare points in the triangulation multiplier on random cycles. The project's own checks
of this layout passed 9 of 9 in run 16, before the saturation run joined them.
