Run 26: hand-off views of release 1.2
=====================================

``make lp-handoff`` ran on the 1.2 layout of runs 22 to 24 (DEF digest 027c0c7c…cc1da),
4 threads, in 77 s from an empty hand-off folder, on the scripts of commit 91d1131 with the
changes of this run. No layout stage ran, and the DEFs of 1.0, 1.1 and 1.2 kept their
digests. Before the change, the read-back of the slow-corner view failed::

    presetn to pclk: slack 19.613 ns in the block, 19.598 ns at the top
    rst_n to clk: slack 6.670 ns in the block, 6.646 ns at the top
    read-back: FAIL: rst_n to clk differs by more than 0.02 ns between the block and the top

Cause
-----

The arcs under a latency-free bound come from a second timing model, written after the
clocks are made ideal. That model drops the clock latency, as it must, but it also drops
the clock slew at the registers, and the recovery time of the reset synchronizers depends
on it. The path from ``rst_n`` to ``u_core_reset.stage1`` is the same with propagated and
with ideal clocks. Only the library recovery time moves. Traced at the slow corner, in the
block with the view's constraints and SPEF and at a top that holds the abstract and the
view:

==================================  ==================================  ===============================
term                                block                               top
==================================  ==================================  ===============================
port buffer ``input14679``          ``sg13g2_buf_1``, input slew        inside the model; ``u_mre/rst_n``
                                    0.0001 ns, load 0.0257 pF           slew 0.000 ns, pin 0.0048 pF
derate                              1.05 late on cell and net delays,   none, the model's values carry
                                    none on the check                   the block's
arrival at ``RESET_B``              1.5860 ns, slew 0.1135 ns           0.000 ns at ``u_mre/rst_n``
clock at ``CLK``                    latency 1.9988 ns (ignored by the   latency 0, slew 0 at
                                    bound), slew 0.1259 ns              ``u_mre/clk``
table index                         recovery ``CLK`` to ``RESET_B`` at  setup arc ``clk`` to ``rst_n``
                                    (0.1259, 0.1135) in the             at (0, 0), the first entry
                                    0.0186..0.5164 square
recovery time, propagated clocks    0.2179 ns
recovery time, ideal clock, before  0.2419 ns (clock slew 0,            arc 1.8279 ns = 1.5860 + 0.2419
                                    extrapolated below 0.0186)
recovery time, ideal clock, after   0.2179 ns (clock transition         arc 1.8039 ns = 1.5860 + 0.2179
                                    0.1259 ns)
slack                               6.6701 ns                           6.6461 ns before, 6.6701 ns
                                                                        after
==================================  ==================================  ===============================

The 24 ps of ``rst_n`` to ``clk`` is the recovery time at zero clock slew. The arcs of
``pclk`` were off the same way, by 15 ps for ``presetn`` and 16 ps for ``rst_n``, within
the read-back's 20 ps. The views of 1.0 and 1.1 have the same error, smaller (at most
13 ps in their hand-offs of this run), so their read-backs passed.

Fix
---

``flow/handoff_lib.tcl`` now sets each ideal clock's transition, before the ideal-clock
model is written, to the propagated slew (rise and fall) at the clock pin of the worst
register under each latency-free bound. Bounds on one clock whose registers see different
slews get ideal models of their own, and each replaced arc comes from its own model. At
every corner ``clk`` takes one model and ``pclk`` three (slow corner, rise slews in ns):

============================  ==========================================  ========
bound                         worst register                              slew
============================  ==========================================  ========
``rst_n`` to ``clk``          ``u_core_reset.stage1``                     0.1259
``rst_n`` to ``pclk``         ``u_apb_core_reset.stage1``                 0.0868
``presetn`` to ``pclk``       ``u_apb_reset.stage1``                      0.0778
``scan_in[5]`` to ``pclk``    ``u_apb.apb_rdata[19]``                     0.0842
============================  ==========================================  ========

The change sits behind ``HANDOFF_LEVEL``, which ``make lp-handoff`` sets to 2 and the
hand-offs of 1.0 and 1.1 leave at 1. The same level adds the timing views of shift and
capture below. The tolerance of the read-back stays 20 ps.

===============================  ===============  ===============  ===============
read-back, block / top (ns)      slow             typ              fast
===============================  ===============  ===============  ===============
``rst_n`` to ``clk``, before     6.670 / 6.646    7.380 / 7.369    7.781 / 7.775
``rst_n`` to ``clk``, after      6.670 / 6.670    7.380 / 7.380    7.781 / 7.780
``rst_n`` to ``pclk``, before    7.815 / 7.799    8.079 / 8.071    8.226 / 8.222
``rst_n`` to ``pclk``, after     7.815 / 7.815    8.079 / 8.079    8.226 / 8.226
``presetn`` to ``pclk``, before  19.613 / 19.598  19.765 / 19.758  19.847 / 19.843
``presetn`` to ``pclk``, after   19.613 / 19.613  19.765 / 19.765  19.847 / 19.847
===============================  ===============  ===============  ===============

The slow-corner ``rst_n`` to ``pclk`` figure before the change is from the trace; the
read-back stopped at ``rst_n`` to ``clk``.

Views of shift and capture
--------------------------

``make lp-handoff`` now also writes ``mre_shift_{slow,typ,fast}.lib`` and
``mre_capture_{slow,typ,fast}.lib`` from ``mre_shift_view.sdc`` and
``mre_capture_view.sdc``, and reads each back at the top::

    read-back of the abstract and mre_shift_slow.lib: passed, 51 port rows agree with its arcs
    read-back of the abstract and mre_capture_slow.lib: passed, 51 port rows agree with its arcs

The same line came at the typical and fast corners. Each view has 414 timing groups, all
related to ``test_clk``, and no edited arc. The views of shift and capture differ by at most
0.48 ps in value, because the kit's scan flip-flops time their data and scan data pins at
either level of the scan enable. The top timed ``scan_in[0]`` and ``scan_out[0]`` in shift
(30.774 ns and 26.623 ns at the slow corner) and ``cin_valid`` and ``mout_valid`` in capture
(28.987 ns and 26.880 ns), each on ``test_clk``. The tables
``doc/integration_arcs_shift_1_2.inc`` and ``doc/integration_arcs_capture_1_2.inc`` are new.
The functional arc table and the pin table still equal those of 1.1 row for row.

Views of 1.0 and 1.1
--------------------

``make handoff`` and ``make eco-handoff`` ran before any file was changed and again after,
and every ``SHA256SUMS`` line was the same. ``make handoff-digests`` now builds both and
compares every view but the GDS with ``runs/handoff_views_1_0_1_1.sha256``, which it wrote
itself on this run::

    view_digests: 27 views of 1.0 and 1.1 equal to runs/handoff_views_1_0_1_1.sha256

===================  ================  ================
view                 1.0               1.1
===================  ================  ================
``mre.def``          7f1477ebdff94273  7a7b4d2b1c8ac6bb
``mre.v``            6d4d52af51d17651  0b837e60ab5411af
``mre.lef``          474ff766db09011e  474ff766db09011e
``mre_cells.txt``    f680ff3de8fc4aac  a6f4574d5f28a882
``mre_slow.spef``    3e9f0767194585fd  eb248b08d8cbed48
``mre_typ.spef``     87dbb9958f4e151f  9bcb32acdf3c759c
``mre_fast.spef``    8621b6cd312de9b6  b5361f8ba0bf5d56
``mre_slow.lib``     06f94cdf6ea24995  dcd32991c91090a6
``mre_typ.lib``      4dbd5f887fd46bdc  73d8466e50c9dc9c
``mre_fast.lib``     e73231bb83d07bd6  a6b0a189ea5a9da6
``mre_func.sdc``     25a792eaa3bcd7f0  26d6b9e904180279
``mre_shift.sdc``    d9cbacd7aa7e9cbc  09f088f716c328a7
``mre_capture.sdc``  -                 d97ea90f827dd852
``mre_banned.txt``   a5cf5f0e57dda1e8  7014ad5a05d97deb
===================  ================  ================

The digests are shortened to 16 digits here and are the same before and after the change.
The GDS of 1.0 was missing and was streamed again from the 1.0 DEF by the first
``make handoff`` (13d71bcd…b040). Neither GDS was written again after the change, so both
kept their digests, and the GDS is compared only through its DEF. No layout XOR was run.

Bad inputs
----------

Each new check failed on its bad input::

    read-back: FAIL: rst_n to clk differs by more than 0.02 ns between the block and the top
    read-back: FAIL: no constrained path through the input arc of scan_in[0]
    view_digests: FAIL: 1.1/mre_slow.lib differs from runs/handoff_views_1_0_1_1.sha256, ...

The first is the 1.2 view written at level 1 (``make lp-handoff-bad-input-check``, run by
``make lp-bad-input-check``), the second a shift view written without the input delays of
``scan_in``, and the third the 1.1 views with one byte of ``mre_slow.lib`` changed
(``make eco-handoff-bad-input-check``). ``make handoff-bad-input-check`` passed as before.
``make lp-bad-input-check`` runs the hand-off's bad inputs only where the 1.2 layout stands.
CI builds only to placement, so there it prints that they were not run.

Not checked: the slack of the shift and capture views against the block's own (these
modes have no latency-free bound, and the top's port delays count from the clock port),
reading the views with a tool other than the router, a GDS XOR of 1.0 or 1.1, and the CI
run of the changed ``lp-bad-input-check``. The clock slew set on the ideal model is the
early slew at the worst register of each bound, and other registers under the same bound
keep that register's slew in the view.
