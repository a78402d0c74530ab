Run 22: the layout of release 1.2
=================================

Leaf buffers
~~~~~~~~~~~~

The clock network of layout d (run 21) still took 10.981 mW, 26% of the block, with leaf
buffers of ``sg13g2_buf_4`` to ``sg13g2_buf_16`` that the tree builder sized. A leaf drives
at most eight clock pins, which ``sg13g2_buf_2`` drives within the slew limit, so the tree
was built again with that buffer at the leaves (``-sink_clustering_buffer``), first as a
trial in a folder of its own and then in the flow as a setting of the variant lp; both gave
the same DEF (commit f129305 plus that setting). Sign-off's power check alone gave
40.570 mW: clock network 9.673 mW, registers on free leaves 16.572, behind a gate 7.480,
combinational 3.824, macros 3.021. Flow timing: setup 1.193 ns (slow), hold 0.059 ns
(fast), 1,431 hold buffers.

First whole sign-off, and the hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off of ``signoff/mre_lp.toml`` on that layout (27 minutes, 8 threads)
passed 28 checks and failed two besides the record, which had no row yet:

- electrical: three test inputs of the velocity table (``A_BIST_BM[39]`` to ``[41]``) had a
  slew of 1.308 ns at the slow corner against 0.595 ns. A single ``sg13g2_tielo`` drove
  1,436 SRAM test pins, and the timing-driven placement had built a tree of buffers and
  inverters on that constant; one ``sg13g2_inv_1`` drove 0.16 pF over about 500 um. The
  flow took the net as still and reported 0.065 ns.
- electrical: ``rst_n`` met logic with no buffer; timing repair had removed its port
  buffer.

``make lp-handoff`` on the same layout found the pin table different from 1.1's in 37 rows
of the west edge: the pin placer follows the netlist.

Fixes (commit fe163bb): every signal pin is placed from a table generated from 1.1's DEF
(``lp/pins_1_1.tcl``), and sign-off's frozen check holds ports, pins, pin order and outline
to that DEF; the tie nets are held whole through the timing-driven placement and each load
then gets a tie cell of its own (1,427 ``sg13g2_tielo`` and 5,687 ``sg13g2_tiehi``, which
repair brings down to 2,731 tie cells by sharing neighbours, against 1,144 in 1.1); the
port buffers are held through repair. ``make eco-gds`` and ``make release-defs`` with these
scripts found the DEFs of 1.0 and 1.1 equal to those of runs 13 and 18 again.

The layout
~~~~~~~~~~

``make lp-gds`` at commit fe163bb, 8 threads, about two minutes from netlist to GDS:

==================================  ============  ===========  ===========
figure                              1.1 (run 17)  layout d     1.2
==================================  ============  ===========  ===========
setup slow, flow (ns)               0.492         1.226        1.111
hold fast, flow (ns)                0.104         0.008        0.069
capture hold fast, flow (ns)        0.113         0.008        0.069
hold buffers                        2,190         1,770        1,846
standard cells                      55,915        55,934       54,873
standard-cell area (um2)            992,328       970,094      969,363
==================================  ============  ===========  ===========

The clock-gating report (``build/lp/flow/7_route_gating.rpt``) gives each inferred gate
6.175 ns of gating setup or more and the RTL's gates 2.100 ns or more; no inferred gate is under
the 0.2 ns threshold, so the except list of synthesis stays empty and synthesis run again
from the report gives the same netlist.

``make lp-own`` passed 9 of 9: the pin table equal to the one generated from 1.1's DEF,
feed points of the five chip grids equal to the committed tables, no banned cell in the
synthesis netlist or any netlist and DEF of the flow, hold buffers 1.44% (1,846 of 54,873
cells), utilization 57.62%, scan shift through all eight chains (1,037 to 1,038 flops) with
chain 5 from ``u_apb.apb_rdata[19]`` to ``u_apb.apb_rdata[1]``, the four-state reset check of
the final netlist, and the gating check (147 gates, 60 of the RTL and 87 inferred, none
behind another gate, every test enable on ``scan_en``).

``make lp-handoff`` wrote and read back every view; the pin and arc tables equal 1.1's row
for row, and the read-back of the final netlist passed at all three corners. The read-back
of the abstract and the slow timing view at a top failed: the arc from ``rst_n`` to
``clk`` gives 6.646 ns of slack at the top against 6.670 ns in the block, 24 ps apart, over the check's
0.02 ns tolerance (typical 11 ps, fast 6 ps, both within it). The view is the more
pessimistic. A trial that held only the port nets, so that repair could size the port
buffers (``rst_n``'s became ``sg13g2_buf_2`` as in 1.1), left the same 24 ps, and was not
kept. This miss stays open.

Insertion delay at the port registers (``make lp-clock-insertion``): the integration notes,
section Release 1.2, give the table beside 1.1's.
