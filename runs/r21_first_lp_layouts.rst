Run 21: the first layouts of release 1.2
========================================

All layouts of this run were built from the synthesis of the patched RTL with inferred
clock gates (87 gates for 487 register bits) on 8 threads, each to GDS in two to three
minutes, and judged on the flow's routed timing and, where named, sign-off's power check
alone. The flow scripts were those of commit f129305 with the changes named in each row;
none of these layouts was signed off.

A preview layout of the gated netlist with the release flow (no variant switches) was
built while the goal of run 20 was being written. Its power was measured only after the
goal had been committed (bca7fcb), and the goal was not changed.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - setup slow (ns)
     - hold fast (ns)
     - hold buffers
     - power (mW)
   * - preview
     - gated netlist, release flow
     - 0.885
     - 0.052
     - 1,192
     - 42.589
   * - a
     - variant lp with power recovery by sizing after the tree
       (``repair_timing -recover_power 100`` keeping 0.5 ns)
     - 0.206
     - 0.004
     - 3,776
     - not measured
   * - b
     - a without the recovery
     - 0.206
     - 0.004
     - 3,359 at the tree
     - not measured
   * - c
     - b with buffers at the APB tree's root to meet the core tree's mean arrival
     - 0.409 (global route)
     - not routed
     - 4,598 at the tree
     - not measured
   * - d
     - b with the capture constraints read again after the tree, no APB buffers
     - 1.226
     - 0.008
     - 1,770
     - 42.107

Layout a: the recovery removed 1,317 buffers, resized 3,249 cells and rebuilt 174 cones,
and the hold repair behind it then found 731 misses (worst -1.594 ns) and added 3,305
buffers. The recovery was taken out. Layout b still needed 3,359 hold buffers at the tree:
a query of its hold before repair showed capture misses of up to 3.2 ns at the slow corner
on the APB input registers, whose input budgets still counted from the ideal clock, because
the capture constraints had been read before the tree and, unlike the functional and shift
ones, not again after it. Layout c, with 17 root buffers on the APB tree, brought the two
trees' means within 0.065 ns but made shift and capture hold miss by up to 1.4 ns on the
links between the domains (finding E2 of the ECO's review foresaw this); the buffers were
taken out. Layout d, with the capture constraints read again after the tree, kept every
hold miss before repair within 0.12 ns, as in shift, and met the goal of 42.50 mW
(42.107 mW), with the clock network at 10.981 mW against 11.911 mW on 1.1.
