Marker reconstruction engine specification
==========================================

The marker reconstruction engine (``mre``) receives the 2-D centroids that up to eight
capture cameras find in each frame, matches the centroids that image the same marker,
triangulates each matched marker in 3-D and tracks it from frame to frame. It is one flat
block on IHP SG13G2 with the reduced cell list, clocked at 118 MHz, with nine SRAM macros.
The hub serves eight cameras at 360 frames/s, so a frame must be processed in at most
327,777 core cycles.

The ports, registers and the outcome of requests that meet on one resource are given in
the interface specification. The floorplan, clocking and power plan are in the physical
plan. This document gives the function and the arithmetic, bit-exact with the reference
model (``model/mre_model.py``).

Frames
------

A frame is the set of centroids received between two frame sync events. The centroid banks
hold two halves. Ingest writes the write half while the engine processes the read half.

A sync event starts a frame when the engine is idle and enabled. The halves are swapped,
the per-camera counts of the write half become the frame's counts ``n[c]``, and the write
counts are cleared. A sync event while the engine is busy is an overrun: the write half is
discarded (its counts are cleared), the overrun counter and interrupt status are set, and
processing of the current frame continues. A sync event while the engine is idle and
disabled clears the write counts, so that the next frame holds only centroids received
after the last sync.

The engine is busy from the start of a frame until its trailer beat has been accepted on the
marker output. Clearing the enable stops new frames. A frame in progress completes.

From revision 0x02 of the ID register on, the engine times each frame in core cycles, from
the sync event that started it to the transfer of its trailer beat, and holds the time of
the last completed frame in ``FRAME_CYCLES``, so that firmware can watch the margin against
the frame period. The count is 24 bits wide and saturates, because a frame held off by the
marker output can last any time. An overrun does not restart it.

Formats
-------

========================  ======================================================
quantity                  format
========================  ======================================================
centroid x, y             unsigned 16 bit, 1/16 pixel
calibration word          32 bit stored; the engine uses bits 23:0 as a signed
                          24-bit integer (bits 31:24 are stored and read back)
point X, Y, Z             signed 18 bit, 1/4 mm
track position, velocity  signed 18 bit, 1/4 mm and 1/4 mm per frame
========================  ======================================================

In the formulas below all values are integers, products are exact, ``>>`` is an arithmetic
(flooring) right shift and ``|.|`` is the absolute value. ``fit(s, w)`` means that every
value of a set, shifted right by ``s``, lies in the signed ``w``-bit range
``[-2^(w-1), 2^(w-1) - 1]``. A normalizing shift is the smallest ``s >= 0`` for which
``fit(s, w)`` holds. ``sat(v, w)`` clamps ``v`` to the signed ``w``-bit range.

Calibration
-----------

The calibration RAM holds 512 words. Camera pairs ``(a, b)`` with ``a < b`` are numbered
in order, ``p(a, b) = sum over k < a of (7 - k), plus (b - a - 1)``, which gives 0 to 27.

=======================  =============  ==================================================
content                  words          layout
=======================  =============  ==================================================
fundamental matrix F_ab  ``9p`` ..      word ``9p + 3r + k`` holds ``F[r][k]``
                         ``9p + 8``
projection matrix P_c    ``252 + 12c``  word ``252 + 12c + 4r + k`` holds ``P[r][k]``
                         .. ``+ 11``
unused                   348 .. 511     stored and read back, not used by the engine
=======================  =============  ==================================================

Both kinds of matrix act on homogeneous vectors whose last coordinate is ``H = 2^14``
rather than 1, which is about the size of the other coordinates (a 4 m volume is 16,000
quarter millimetres, a 1280-pixel image 20,480 sixteenths). The entries of each matrix then
have similar magnitudes and keep their precision in 24 bits.

F maps a source centroid of camera a, as ``[x, y, H]`` in 1/16 pixel, to its epipolar line
``l`` in camera b, on which a candidate satisfies ``l . [x, y, H] = 0``. P maps
``[X, Y, Z, H]`` in 1/4 mm to ``[U w, V w, w]`` with ``U`` and ``V`` in pixels, so that the
centroid is ``u = 16 U``, ``v = 16 V``. Both are defined up to scale, and software scales
each matrix so that its largest entry is near ``2^23``.

Search
------

Cameras are numbered 0 to 7. The search is source-major: for each source camera ``a`` from
0 to 6, for each source centroid ``i < n[a]``, for each candidate camera ``b`` from
``a + 1`` to 7, the engine forms the line of ``(a, i)`` in camera b and tests every
candidate ``j < n[b]`` against it.

Line
~~~~

With ``x, y`` the source centroid and ``F`` the signed 24-bit entries of F_ab::

    l_r  = F[r][0] x + F[r][1] y + F[r][2] H         r = 0, 1, 2
    sh   = normalizing shift of {l_0, l_1} to 16 bits
    m_0  = l_0 >> sh,  m_1 = l_1 >> sh,  m_2 = sat((l_2 H) >> sh, 36)
    s    = m_0^2 + m_1^2
    r    = floor(sqrt(s))
    T    = DIST_THRESHOLD * r

The line is degenerate, and matches nothing, when ``sh = 0`` and ``s < LINE_FLOOR``. This
is the floor on ``l_0^2 + l_1^2`` before normalization: with ``sh > 0`` that sum is at
least ``2^30``, above any value of the 30-bit register. It rejects a source at the epipole
of camera b, where ``F [x, y, H]`` vanishes and every candidate would match. A line
through a source near, but not at, the epipole keeps its threshold in proportion (``T``
scales with ``r``) and is tested normally.

Candidate test
~~~~~~~~~~~~~~

For candidate ``(x_j, y_j)`` of camera b::

    d_j = m_0 x_j + m_1 y_j + m_2
    e_j = |d_j|
    match_j = (line not degenerate) and (e_j <= T)

``e_j / r`` is the distance from the candidate to the line in 1/16 pixel, so a match means
a distance of at most about ``DIST_THRESHOLD``. Because ``T < 2^32``, the distance of a
match fits 32 bits.

Lanes and cycles
~~~~~~~~~~~~~~~~

``LANES`` (L, 2 to 4) lanes test L candidates a cycle: lane ``l`` takes candidate
``L t + l`` at step ``t``. A line takes ``ceil(n[b] / L)`` steps. The line unit delivers a
line at least every 32 cycles and computes the next line while the lanes scan the current
one. The match flag of a candidate is registered seven cycles after its bank read is
launched, which is the limit: the bank wrapper registers the data, the lane registers its
operands, two stages reduce both products and the offset to a carry-save pair, one stage adds
them, and the last compares ``d`` against ``T`` and ``-T`` and registers the flag and ``e_j``.

Grouping
--------

Each centroid of cameras 1 to 7 has a claimed bit and a release bit. Both are cleared at the
start of a frame.

For each line ``(a, i, b)`` the best candidate is the matching candidate with the smallest
``e_j`` among those whose claimed bit is clear, the lowest ``j`` on a tie. When all lines of
source ``(a, i)`` are done, a group is formed from ``(a, i)`` and the best candidate of
every camera b that has one, unless no camera has one or ``(a, i)`` is itself claimed.
Claimed bits are evaluated in search order: a group formed by source ``i`` is seen by every
result of source ``i + 1``.

Forming a group writes it to the group table and sets the claimed bit of each member. The
group table holds 256 groups a frame. A group that finds the table full is dropped,
``GROUP_DROPS`` counts it, and it claims nothing.

A group entry has one byte per camera c, at bits ``8c + 7 .. 8c``: bit 7 is set when
camera c is a member and bits 6..0 hold the member's index.

Camera boundaries
~~~~~~~~~~~~~~~~~

After the last source of camera ``a`` (``a`` = 0 to 5), the search waits until every group
formed so far has been triangulated. It then clears the claimed bit of every centroid whose
release bit is set, clears the release bits, and starts the sources of camera ``a + 1``.
Triangulation sets release bits only (see below), so claims change during a camera's scan
only by groups formed in that scan. The groups therefore depend only on the frame's data and
not on the pipeline's latency or on ``LANES``. The search ends after camera 6.

Triangulation
-------------

Groups are triangulated in table order. A group's active views are its members. For each
active view c with centroid ``(u, v)`` and the signed 24-bit entries ``P`` of P_c::

    A[0][k] = u P[2][k] - 16 P[0][k]     k = 0 .. 3
    A[1][k] = v P[2][k] - 16 P[1][k]
    sv      = normalizing shift of the eight A values to 18 bits
    B[q][k] = A[q][k] >> sv

The normal equations are summed over both rows of every active view::

    M[j][k] = sum of B[q][j] B[q][k]      j, k = 0 .. 2
    g[j]    = - sum of B[q][j] B[q][3]

    sm      = normalizing shift of {M00, M01, M02, M11, M12, M22, g0, g1, g2} to 24 bits
    N       = M >> sm,  h = g >> sm

The solve uses the adjugate of the symmetric matrix N::

    C00 = N11 N22 - N12^2     C01 = N02 N12 - N01 N22     C02 = N01 N12 - N02 N11
    C11 = N00 N22 - N02^2     C12 = N01 N02 - N00 N12     C22 = N00 N11 - N01^2
    sc  = normalizing shift of the six C values to 24 bits
    K   = C >> sc                                  (K is symmetric: K10 = K01, ...)
    D   = N00 K00 + N01 K01 + N02 K02
    Q_j = K_j0 h0 + K_j1 h1 + K_j2 h2             j = 0 .. 2

The rows state ``A[q][0] X0 + A[q][1] X1 + A[q][2] X2 + A[q][3] H = 0``, so the solution
is ``H Q / D``. The solve fails when ``D < DET_FLOOR * 2^16`` (a negative or small
determinant) or when ``|H Q_j| >= 2^17 D`` for any ``j``. Otherwise ``X_j = H Q_j / D``,
rounded toward zero, which lies within signed 18 bits. A failed solve drops the group.

Each active view is then reprojected::

    w  = P[2][0] X0 + P[2][1] X1 + P[2][2] X2 + P[2][3] H
    pu = P[0] . [X0, X1, X2, H],  pv = P[1] . [X0, X1, X2, H]
    e  = max(|16 pu - u w|, |16 pv - v w|)
    err = 4096                        if w <= W_FLOOR (W_FLOOR unsigned 32 bit)
    err = min(4095, floor(e / w))     otherwise

``err`` is the reprojection error in 1/16 pixel. A view passes when ``err <= ERROR_LIMIT``.
The floor on ``w`` fails a point behind or at the camera. When every active view passes,
the point survives if it lies inside the capture-volume box (``XMIN <= X0 <= XMAX`` and
likewise for Y and Z, signed); otherwise the group is dropped. When some view fails and
more than two views are active, the view with the largest ``err`` (the lowest camera number
on a tie) is removed and the group is solved again from its normal equations. With two
active views left, a failure drops the group. A group of V members is solved at most
``V - 1`` times.

A survivor is appended to the point list (256 entries)::

    bits 17..0  X0    bits 35..18  X1    bits 53..36  X2
    bits 61..54 view mask (the active views of the last solve)    bits 63..62  zero

Every removed view and every member of a dropped group sets its release bit (cameras 1 to
7). ``TRI_DROPS`` counts dropped groups.

A false match of two views that lies inside the capture volume reprojects exactly, since
two rays in one epipolar plane always meet, and cannot be detected. Such a point leaves as a
marker. A false view in a group of three or more is removed by the reprojection test.

Tracking
--------

The track unit keeps 256 tracks. Each has a position ``p`` and velocity ``q`` (signed 18 bit
per axis, in the position and velocity tables), a miss count (4 bit), and valid and taken
bits. Points are taken in point-list order. For a point ``x``, every track that is valid and
not taken is predicted and scored::

    dist = |p_X + q_X - x_X| + |p_Y + q_Y - x_Y| + |p_Z + q_Z - x_Z|

A track is in the gate when ``dist <= TRACK_GATE``. The nearest track in the gate is
chosen, the lowest track number on a tie. It is updated with ``q = sat(x - p, 18)`` per
axis, ``p = x``, misses 0, and marked taken. A point with no track in the gate starts a
new track in the lowest-numbered free slot, with ``p = x``, ``q = 0``, misses 0, valid and
taken. A point with no track in the gate and no free slot leaves as untracked, with track
number 0, and the tables are unchanged (``UNTRACKED`` counts it).

After the last point of a frame, every valid track that was not taken advances,
``p = sat(p + q, 18)`` per axis, and its miss count rises by one (saturating at 15). A track
whose miss count then exceeds ``MISS_LIMIT`` is freed. Then every taken bit is cleared.
A core reset frees every track.

Marker output
-------------

Each point leaves as one beat in point-list order, followed by one trailer beat a frame, so
that an empty frame is still seen.

=======  =============  ====================================================
beat     ``mout_last``  ``mout_data``
=======  =============  ====================================================
point    0              17..0 X, 35..18 Y, 53..36 Z, 61..54 track number,
                        62 new track, 63 untracked
trailer  1              31..0 frame number, 40..32 point count, 63..41 zero
=======  =============  ====================================================

The frame number is the value that ``FRAME_COUNT`` held before the frame started, so the first
frame after a core reset is number 0. The point count is the number of point beats of the frame.

Throughput
----------

With eight cameras at 128 centroids the scans take ``28 x 128 x ceil(128 / L)`` cycles
(114,688 at L = 4, 154,112 at L = 3, 229,376 at L = 2). ``LANES`` is 2, the value whose cell
count came nearest the planned 31,000 at the first synthesis. Triangulation and tracking overlap the search
through the group table and the point list. The waits at the six camera boundaries depend on
triangulation, whose time grows with the number of views and removals. The testbench
measures the worst frame of its sustained workload, from the sync event to the trailer beat,
as ``FIGURE frame_cycles``; the limit is 327,777.

The frame splits into the search, the line bubbles (the claim-hazard stalls), the waits at
the six camera boundaries, in which the search waits for triangulation before the next
camera's release bits apply, and the drain from the end of the search to the trailer beat.
The groups depend only on the frame's data (section Camera boundaries), so the boundary
waits are triangulation time. A monitor around the testbench takes the split of the
workload's worst frame (``make eco-frame-split`` at L = 2, ``make l4-frame-split`` at
L = 4), and the terms must add up to ``FIGURE frame_cycles``:

===================  ==========  =====================  =====================
term (cycles)        L = 2       L = 4, release RTL     L = 4, release 2.0
===================  ==========  =====================  =====================
sync to first step   54          54                     54
search               229,376     114,688                114,688
line bubbles         381         381                    381
boundary waits       61,355      89,653                 67,035
drain                533         821                    783
frame                291,699     205,597                182,941
===================  ==========  =====================  =====================

Nearly all of the boundary waits fall at camera 0's boundary, since camera 0's scans form
most of the frame's groups. At L = 4 the search is half as long and triangulation's share
of the frame grows.

Release 2.0 is built with ``LANES`` = 4, and its frame limit is 200,000 cycles. Its
triangulation requests the 12 calibration words of a view row by row (row 2, then rows 0
and 1, the order in which a view last reads them), each row as soon as the view before
has read it for the last time, so that the next view's words arrive while the current view
still runs. Every operation issues in the same order with the same operands as before,
only earlier, so the results are those given above. A group then takes 667 cycles of
triangulation instead of 820 in the workload's worst frame (run 28).

Worst frame of releases 1.3 and 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limit holds for every frame of up to eight cameras at 128 centroids, whatever the scene and
the configuration registers. Releases 1.3 and 2.2 triangulate with the unit of the
microarchitecture notes (section Unit notes), whose cycle counts give the worst frame. A group
of V views that goes through all of its removals is solved V - 1 times. Counted from its
first cofactor to that of the next group of V views, it holds triangulation for::

    t(V) = sum over n = 3 .. V of (35 + 5n + 9)  +  35  +  9V + 12

cycles: the solves of 3 to V views with their removals, the first 35 cycles of the last solve
of two views, and the next group's front end, which runs beside the rest of that solve. So
t(8) = 548 and t(7) = 455. A group with fewer views, fewer solves or an early point or drop
takes less.

The search forms at most one group per source and the table holds 256, so the most
triangulation that a frame can hold is 128 groups of eight views, from camera 0, and 128 of
seven, from camera 1. In that frame (A) every group of camera 0 is dropped after all its
removals, so that camera 1's sources are unclaimed again and form the other 128, which are
dropped likewise, and cameras 2 to 6 form no group. Each group takes longer than the scan that
forms the next (``7 s`` and ``6 s`` cycles, with ``s = ceil(128 / L)``), so triangulation runs
without a gap from camera 0's first group to camera 1's boundary. A group's excess over its
scan falls with the camera number, so no other share of the 256 groups between the cameras
waits longer. A frame that ends in points instead waits on the track unit, which takes 274
cycles a point and 518 at the end of a frame (microarchitecture notes, section Unit notes).
Its worst (B) has camera 0's 128 groups dropped as in A and camera 6 form 128 groups of two
views with camera 7 that become points, whose tracking starts within camera 6's scan and ends
128 x 274 cycles later. With ``p`` = 100 cycles to bound a group's way from its source's last
line to the unit (line unit, lanes and group table) and ``q`` = 50 the drop and count of a
camera's last group:

=================================  ==================================  ==================================
term                               A, cycles                           B, cycles
=================================  ==================================  ==================================
sync event to the first step       54                                  54
camera 0                           ``7 s + p + 128 t(8) + q``          ``7 s + p + 128 t(8) + q``
camera 1                           ``6 s + p + 128 t(7) + q``          ``6 x 128 s``
cameras 2 to 5                     ``14 x 128 s``                      ``14 x 128 s``
camera 6                           ``128 s``                           ``s + p + 30 + 45``, then
                                                                       ``128 x 274 + 518``
empty boundaries                   4 x 28                              5 x 28
line bubbles                       381                                 381
table and fetch waits              at most one a group, 256            256
drain                              531                                 in camera 6's term
=================================  ==================================  ==================================

The boundary of an empty camera (28 cycles), the line bubbles (381) and the drain of a frame
without points (531) are those of the strict frame below (run 47). The worst frame is the
larger of A and B:

====  ====  ============  ============  ==============
L     s     A             B             limit
====  ====  ============  ============  ==============
2     64    253,730       271,242       327,777
4     32    191,874       189,066       200,000
====  ====  ============  ============  ==============

The worst frames run of the testbench (``make lp-worst-frames``, ``make lp4-worst-frames``)
sends such frames: with 0.5 pixel noise and 0, 10 and 20% of the views occluded, and a strict
frame (DIST_THRESHOLD 40, ERROR_LIMIT 0) whose 256 groups run 1,557 solves, which took 243,846
cycles at two lanes and 180,309 at four (run 47).

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is asserted
asynchronously and released through a two-flop synchronizer in its own domain. The APB
domain also holds a copy of the core reset, so that it can refuse core accesses while the
core is in reset. In releases 1.3 and 2.2 the copy is ``rst_n`` sampled by two ``pclk``
flops, so both edges of ``rst_n`` reach the APB side two ``pclk`` edges later, and no
APB-side register sees the reset's assertion except through them. An APB reset sets the copy
to a running core, and the APB side takes no request until the copy has sampled ``rst_n``
twice, so an access in the first cycles after ``presetn`` rises waits for the copy. In
the earlier releases the copy is asserted asynchronously with ``rst_n`` and released
through two ``pclk`` flops.

========= ====================================== =========================================
reset     minimum length                         reason
========= ====================================== =========================================
rst_n     3 cycles of ``clk`` and 3 of ``pclk``  two-flop release in each domain that
          (60 ns)                                sees it, plus one cycle for the phase
presetn   3 cycles of ``pclk`` (60 ns)           two-flop release in the APB domain
========= ====================================== =========================================

A core reset alone returns the engine to idle and disabled, frees every track, clears every
count and register and leaves the calibration RAM content undefined: software reloads the
calibration before it sets the enable. The APB domain keeps running. An APB reset alone
leaves the core running; the outcome for an access in flight is given in the interface
specification.

While ``rst_n`` is low, and until its release reaches the domain, ``cin_ready`` and
``mout_valid`` are low. While ``presetn`` is low, ``apb_ready`` is low.

Test mode
---------

While ``test_mode`` is high, both domains are clocked by ``test_clk`` and each reset
synchronizer passes its pin reset straight through, so that scan data in the synchronizer
flops never resets a domain. The tester holds both resets inactive during shift. Eight
scan chains (``scan_in[7:0]`` to ``scan_out[7:0]``, shifted while ``scan_en`` is high) hold
every flip-flop of both domains. No chain ends on the first stage of a synchronizer.

RTL freeze
----------

The RTL is frozen at commit e94ac24, with ``LANES`` = 2. Its synthesis gives 42,494 logic
cells (44,761 with buffers and ties, 8,254 flip-flops) and 772,521 um2 of cell area, and the
outline is frozen at 2415.84 x 1610.28 um (3.890 mm2) with the keep-out from
(1811.52, 1073.52) to the northeast corner. A later RTL change needs a reason from a report,
a review or a failing test, written in its commit.

The constraints were narrowed after the freeze (run 9), and synthesis of the same RTL now
gives 42,444 logic cells (44,768 with buffers and ties) and 772,406 um2.

Release 2.0 sets ``LANES`` to 4, changes triangulation as above and clocks the
configuration registers through a clock gate, by patches to a copy of the released
sources. Its synthesis gives 49,011 logic cells (51,801 with buffers and ties, 8,819
flip-flops) and 865,209 um2 (49,055 logic cells at four lanes on the release RTL), so the
planned size of the four-lane part is corrected from the 50,824 logic cells of the first
synthesis (run 1, before the rework of run 3) to about 49,000. The ceiling of 62,000 cells
stands.
