Run 8: hand-off views
=====================

The final layout of run 5, which the clean rebuild of run 7 reproduced file for file in its
figures, was handed off by ``make handoff`` of commit 926c914. Its stages were up to date by
their digests and were not run again. The routed-timing extraction and the GDS stream-out
were then still keyed by date, so they were held back with make's ``-o`` option and their
files taken as built; commit 0c65e14 keys them by content.

=======================================  ===========================================
figure                                   value
=======================================  ===========================================
``make handoff``, from nothing           33 s and 36 s in two runs, 4 threads, 0.6 GB
``make handoff``, up to date             2 s
instances of the final netlist           54,537, of which 9 macros
standard cells                           54,528, 977,920 um2
hold buffers                             1,426, 1.11% of the standard-cell area
banned instances                         0
abstract                                 249 signal pins, ``VDD`` in 93 and ``VSS`` in
                                         41 sections on TopMetal1
base layers in the keep-out              NWell 0.24 um, pSD 0.07 um from its west edge
=======================================  ===========================================

Every read-back passed. The final netlist, read with the hand-off SPEF and constraints,
gave these worst slacks in ns.

======  =============  ============  ==============  =============
corner  func setup     func hold     shift setup     shift hold
======  =============  ============  ==============  =============
slow    0.784          0.164         26.621          0.163
typ     2.524          0.096         27.846          0.096
fast    3.110          0.066         28.532          0.066
======  =============  ============  ==============  =============

The functional slow-corner figures equal those of the flow's routed timing. Sign-off
extracts its own parasitics and read 0.951 ns and 0.072 ns on the same layout (run 5).

The timing model writer credited the capture clock's latency to the check arcs of the
reset ports and of ``scan_in[5]``, whose paths the block bounds with delays that ignore
clock latency. The hand-off views take those arcs from a model with ideal clocks. The
table gives, in ns, how much the edited arc exceeds the arc as written at zero slew.

============================  ======  ======  ======
arc                           slow    typ     fast
============================  ======  ======  ======
``rst_n`` to ``clk``          1.976   1.226   0.811
``rst_n`` to ``pclk``         0.721   0.452   0.298
``presetn`` to ``pclk``       0.725   0.454   0.300
``scan_in[5]`` to ``pclk``    0.723   0.453   0.299
============================  ======  ======  ======

A top holding the block under the block's own reset bounds then read the block's slack
within 14 ps at each corner (``rst_n`` to ``clk`` at the slow corner, 7.592 ns in the block
and 7.578 ns at the top). With the arcs as written it read ``presetn`` 0.717 ns better at
the slow corner, and the read-back failed, as it must.

``make handoff-bad-input-check`` showed each check failing on a bad input::

    check_lef: no macro mre                                   (abstract cut at 1,000 lines)
    FAIL: no obstruction inside the keep-out ... (6 found)    (abstract as the router writes it)
    FAIL: 3 input cin_camera, max 3 min 0 on clk: limit max 3.4 min 0, ...
    FAIL: 10 exceptions and case analyses, each with its reason right above it
    GDS check: FAIL: cannot read .../mre.gds: Unexpected end-of-file ...
    read-back: FAIL: presetn to pclk differs by more than 0.02 ns between the block and the top

``make handoff`` itself, with ``build/handoff/mre.lef`` cut to its first 1,000 lines, stopped
at the LEF check, and with ``make -k`` also at the top netlist and the pin tables, which
read the same file. The router refuses such a file too (its LEF reader reports that the
file ends too early).

Not checked here: timing of the block in a real chip, a shift-mode timing view (none is
written), reading the views with tools other than the router and KLayout, and whether
sign-off would choose the same reference pins as the hand-off constraints. The hold buffer
count of 1,426 is that of the final layout; the 1,372 recorded for run 5 was the count after
the clock tree stage (run 7 record).
