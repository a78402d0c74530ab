Run 47: the two mends of releases 1.3 and 2.2, before their layouts
=====================================================================

Two faults were reported against releases 1.2 and 2.1. A frame in which many groups run all
of their removals can exceed the frame limit, because the search waits at each camera
boundary for triangulation and nothing bounded that wait. And ``rst_n`` falling just before a
``pclk`` edge reached the D inputs of several APB-side flops through the copy of the core
reset, whose assertion was asynchronous, so those flops could split on one event. This run
covers the new bench runs, the mends on the RTL and the trial layouts that chose the
triangulation unit and the repair of the final layouts (commits d41b994 to 2d30f45).

Bench runs before the mends
---------------------------

``make mend-bad-input`` runs the two new runs on copies of the parts as released (1.2: the
ECO's patches; 2.1: its own) with ``mend/bench.patch`` alone. Both fail at both lane counts:

==============================  ==========================  ==========================
frame (worst frames run)        1.2, two lanes              2.1, four lanes
==============================  ==========================  ==========================
0.5 px noise, nothing occluded  326,308                     **207,995**
10% occluded                    316,891                     **201,999**
20% occluded                    302,006                     190,642
strict (every removal)          **742,709**                 **563,767**
limit                           327,777                     200,000
==============================  ==========================  ==========================

Every beat and register matched the model (627 beats); only the time is over. The strict
frame has 256 groups and 1,557 solves. The reset race failed on every seed at both lane
counts. Seed 1 with no error limit gave 22 OKAY reads of 0, 48 second ``apb_ready`` pulses
and 12 transfers that were never answered, for example::

    read of 05c, rst_n 0.030 ns before pclk edge 3 of the transfer (request pending), ...
    u_apb.apb_ready new u_apb.apb_slverr old: OKAY with read data 00000000, not the true data 4d520202

Core reset mend
---------------

``mend/core_reset.patch`` samples ``rst_n`` by two ``pclk`` flops that the APB reset clears
to a running core. On both copies the race passes six seeds, and 300 transfers an edge on two
more; only the first flops of the new synchronizer and of the acknowledge synchronizer ever
take a split value. Trial layouts with this mend alone routed with positive slack at both
corners, and sign-off's crossings, constrained, exceptions and sdc checks passed on the
two-lane one with ``constraints/mre_func_mend.sdc`` (one endpoint for the new bound).

Triangulation unit
------------------

Three versions of the new unit were bit-exact on every bench run and the worst frames at both
lane counts. t(8) and t(7) are traced on the strict frame, from a group's first cofactor to the
next group's, and the worst frame A of the specification follows from them.

=====================================  ============  ==========  ============  ==========
version                                unit area     t(8) +      worst frame   strict
                                       um2           t(7)        A, four       frame
                                                                 lanes
=====================================  ============  ==========  ============  ==========
first (commit 29aaa35)                 744,283       1,064       199,682       186,162
registers gated, one-stage lanes       641,432       1,003       191,874       180,309
(commit 2d30f45, taken)                (alone)
rows of every view dropped             573,659       1,080       201,730       189,232
=====================================  ============  ==========  ============  ==========

The unit's area is from the synthesis that keeps modules, of the unit in the four-lane block
or, where marked, of the unit alone (the present unit: 208,397 um2 in the block).
The version without the rows of every view forms a removed view's rows again, at 16 cycles a
removal against 9, and its worst frame A is over the limit at four lanes, so it was not taken.
The version taken has t(8) = 548 and t(7) = 455, a solve of n views in 35 + 5n cycles, a
removal in 9 and a front end in 9V + 12. The strict frame of the worst frames run splits, at
four lanes, into 54 cycles to the first step, 114,688 of search, 381 of line bubbles, 64,655
of boundary waits (41,242 at camera 0, 23,301 at camera 1 and 28 at each empty boundary) and
531 of drain. The workload's frame is 230,792 cycles at two lanes and 116,156 at four
(291,699 and 182,941 before).

Synthesis of the taken version gives 72,011 cells at two lanes and 80,173 at four (1,211,088
and 1,307,818 um2), above the planned size of 62,000 that the project held as its ceiling;
sign-off's size check allows 1.5 times the planned size. Sign-off's lock, design, bench,
coverage and mutant checks passed on the four-lane copy, with two survivors (the first flop
of the core reset synchronizer never reset, and ``state == COFACTORS_WAIT`` stuck at 1 in
the cofactor shift's logic).

Trial layouts
-------------

=====================================  ======  ===========  ============  ==========================
layout                                 lanes   setup, slow  utilization   other
=====================================  ======  ===========  ============  ==========================
first unit, flow as for 2.1            4       -0.133       79.7%         7 pins over capacitance
first unit, flow as for 1.2            2       -0.056       76.9%
rows dropped, flow as for 2.1          4       +0.073                     slew and capacitance
                                                                          over at the banks
rows dropped, flow as for 1.2          2       +0.409
taken unit, flow as for 1.2            2       -0.304
taken unit, repair margins 30%, 0.3    2       -0.133
taken unit, margins 30%, 0.5 ns        2       -0.115
=====================================  ======  ===========  ============  ==========================

The last failing paths run from the triangulation sequencer's state through weak gates that
drive the select lines of the lane operands (an ``a21oi_1`` of 1.61 ns and an ``o21ai_1`` of
1.33 ns on the routed wires), and from the error registers' select through a chain of
``buf_1`` rebuffers. The repair on the global routes found them met even with 0.5 ns of
margin, so the flow of the two parts repairs setup, slew and capacitance once more on the
extracted detailed routes, by buffers alone, with every placed cell kept and only the nets
whose pins changed routed again (``flow/route.tcl``, as the ECO of release 1.1 does). The
first unit's four-lane trial drew 46.259 mW on sign-off's power check (goal 48.0 mW).
