Run 2: first placement
======================

The netlist of run 1 at L = 4 was taken through the floorplan, scan swap, power grid, global
placement with scan stitching and legalization.

- Outline 2472.00 x 1648.08 um from 52% utilization over the core outside the keep-out
  (52.03% measured); keep-out from (1853.76, 1096.20) to the die corner.
- Global placement overflow 0.0995 at a target density of 0.62.
- Worst setup slack -0.571 ns after global placement (TNS -5.22 ns), -0.623 ns after
  legalization.

The worst paths were logic depth, not wire: ``u_line.line_unit.job_degenerate`` through 43
gate levels and a 0.09 pF net, the lanes' ``line_value`` to ``distance`` add, the
triangulation multiplier's byte slices, and the group builder's ``pair_dist``. Without
timing-driven placement the legalized design read -1.07 ns.

Placement put part of the lanes into channel A between banks 0 and 2, and the group
builder's claimed bits into channel B. Capping the channels' density at 30% cost 0.6 ns of
slack, so the channels carry no cap.

Fix. The long paths were fixed in the RTL (commit 46755da): the lanes share one adder
tree, split the final add and compare against +T and -T, and the line unit sums its
products in 14-bit pieces. The lane latency rose from six to seven cycles, the limit.
