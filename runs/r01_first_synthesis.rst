Run 1: first synthesis of the full RTL
=======================================

The whole RTL of commit 50073a9 was synthesized at the slow corner with the banned cells as
dont_use, at each value of ``LANES``.

======  ===========  =========  ==========  ===================  =========================
LANES   logic cells  all cells  flip-flops  cell area (um2)      slack, ideal clocks (ns)
======  ===========  =========  ==========  ===================  =========================
4       50,824       53,248     8,422       859,313              -1.235
3       47,735       50,190     8,233       825,681              -1.109
2       44,036       46,125     7,982       772,421              -1.233
======  ===========  =========  ==========  ===================  =========================

Logic cells are counted without buffers and ties. The plan's estimate was about 34,000
cells at L = 4 against the requirements' 31,000; the group builder (claimed and release bits,
about 10,000 cells), the lanes (about 3,300 cells each, without full adders) and
triangulation (about 13,000) account for most of the difference.

Decision. ``LANES`` was set to 2, whose count is nearest 31,000. The workload's worst frame
at L = 2 took 291,685 cycles in the testbench against the limit of 327,777 (205,574 at
L = 4), so throughput holds.

The worst paths were all in the lanes (``distance`` and the partial products, -1.24 to
-0.79 ns), the line unit and the triangulation multiplier, which led to the RTL rework of
run 3. The synthesis report's ideal-clock figure reads about 1 ns worse than its own layout
estimate (+0.25 ns), so the placement of run 2 was used to judge it.
