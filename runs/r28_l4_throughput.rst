Run 28: the frame at four lanes, its split, and the triangulation patch
======================================================================

The four-lane copy (``make l4-src``: the frozen sources with the ECO's patches and
``l4/lanes.patch``, which sets the default of ``LANES`` to 4 in the top and the model's lane
constant to 4, with the cases made again) passed sign-off's lock, design and bench checks of
``mre-l4`` at commit 37accb8 (``make l4-signoff-rtl``), and its workload gave::

    figures: bench_frame_cycles=2.056e+05

205,597 cycles against the goal of 200,000. Run 1's 205,574 at L = 4 predates the rework of
run 3 and the final triangulation, so the frame was split first.

Split
-----

A monitor around the testbench (``l4/frame_split.sv``, a top that holds the bench and reads
the design by hierarchical names) records each cycle of each frame in one term, and
``scripts/frame_split.py`` prints the worst frame and fails unless the terms add up to the
bench's ``FIGURE frame_cycles`` and to the engine's own frame timer. The boundary wait runs
from a camera's end marker to the next camera's first lane step, and the drain from the
search's end marker to the trailer beat. Worst frame of the workload, frame 0 in every
case:

===================  ==========  =====================  =====================
term (cycles)        L = 2       L = 4, release RTL     L = 4, with the patch
===================  ==========  =====================  =====================
sync to first step   54          54                     54
search               229,376     114,688                114,688
line bubbles         381         381                    381
line unit waits      0           0                      0
boundary waits       61,355      89,653                 67,035
drain                533         821                    783
frame                291,699     205,597                182,941
===================  ==========  =====================  =====================

The line bubbles are 127 x 3 cycles: only camera 6 has consecutive lines of one source
camera, and its first line follows a boundary. The boundary waits by camera were 87,941,
1,554, 28, 74, 28 and 28 cycles at L = 4 on the release RTL, and 65,862, 1,061, 28, 28, 28
and 28 with the patch. Camera 0's scans take 28,672 cycles and form most of the frame's
166 groups, and the search then waits at camera 0's boundary until triangulation has taken
them all; the later boundaries cost only the group pipeline and the restart. The line unit
never held the lanes back.

Triangulation was busy 136,089 cycles of the worst frame, 820 a group (239 solves, 1,110
row passes of a view and 1,433 reprojected views). By state, per group:

=======================================  ===========  ===========
phase (cycles a group)                   release RTL  with patch
=======================================  ===========  ===========
normal equations (view rows, products)   329.0        287.4
solve (sums, cofactors, determinant,     194.5        194.5
three divides)
reprojection                             290.1        179.1
table read, point, count, removal        6.4          6.4
busy                                     819.8        667.3
=======================================  ===========  ===========

The cause is the fetch of a view's calibration words. The 12 words of a view's matrix P
sit in one set of registers, and the next view's fetch started only once the current view
had let them go, at step 10 of its reprojection or step 7 of its row pass. A fetch takes 12
requests, 3 cycles of return and a handover, so every reprojected view waited 14.1 cycles
for its words (state ``REPROJECT_VIEW``), as long as its own 14 cycles of work: 23,541
cycles of the worst frame, 15,317 of them inside the boundary waits. Sharing the calibration
RAM with the line unit cost triangulation 2,895 cycles of refused requests, and the drain
is under 0.5% of the frame.

Patch
-----

``l4/triangulation.patch`` changes ``rtl/mre_tri.sv`` only. The rows of P are requested in
the order in which a view last reads them, row 2 first, then rows 0 and 1. Each row has a
taken bit, set at its first request and cleared at the view's last read of that row, and a
full bit, set when its fourth word arrives. The next view requests a row as soon as the
current one has read it for the last time, and each row pass and reprojection step waits
only for the row and position that it reads. The wait state between the row values and
the products (``ROWS_WAIT``) is gone, since each row value is written at least 3 cycles
before the first product reads it and neither state can stall. Every operation issues in
the same order with the same operands, only earlier, so the results are bit-exact.

With the patch at L = 4 every one of the bench's 12 runs passed with the same marker beats
checked as before, the lane latency bench gave 7 cycles against its limit of 7, and
sign-off's lock, design and bench checks of ``mre-l4`` passed with
``bench_frame_cycles=1.8294e+05`` (commit cd7f003). The line unit now refuses 4,158 of
triangulation's requests, since triangulation asks more often. Synthesis counts 49,149
logic cells and 8,819 flip-flops against 49,055 and 8,813 without the patch (94 cells and
6 flip-flops), 865,657 um2 against 865,313, and estimates the clock met with 0.19 ns to
spare (0.25 ns without the patch).

The split's check failed on a record with one state line taken out (``make
frame-split-bad-input``)::

    frame split: build/l4/split/bad.split frame 0: triangulation states of search sum to 106774, not 114688

What was not done
-----------------

The patch was not tried at L = 2, where release 1.2 stands unchanged (a trial of the
workload alone gave 268,085 cycles). The cycles of the divides (65 a solve) and of the
reprojection's own work were left as they are, since the frame met its goal without them.
