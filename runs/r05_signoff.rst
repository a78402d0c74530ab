Run 5: whole sign-off at the frozen outline
===========================================

Commit 54aa1e0 separated banks 2 and 1, froze the outline and fed the IR drop analysis at
the crossings of the chip's assumed TopMetal2 straps (commit d5228ea). The layout was rebuilt
from the netlist and the whole sign-off run with ``--record``.

=================================  ==================================
figure                             value
=================================  ==================================
setup slack (all modes, corners)   0.951 ns
hold slack (all modes, corners)    0.072 ns
routed cell area                   977,920 um2
hold buffers                       1,372 (1.07%) after the tree
utilization, final                 57.9% outside the keep-out
macro clock lead                   0.771 ns slow, about 0.31 ns fast
static IR drop                     0.06% VDD, 0.04% VSS
power (workload)                   44.4 mW
wire length                        3.17 m
=================================  ==================================

The run ended ``SIGNOFF FAIL`` with 27 checks passed and two failed::

    FAIL  structure    5 of 6 items passed, 27 s
            fail unread_input: 37 unread inputs not listed under [[allow]] what = "unread_input":
            apb_addr[0], apb_addr[1], apb_prot[0], apb_prot[1], apb_prot[2] and 32 more
    FAIL  crossings    6 of 7 items passed, 71 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_apb.apb_rdata[16] (pclk)
            to scan_out[5] (clk).

The unread inputs are the ones the interface specification leaves unused (address bits 1..0,
PPROT and centroid bits 63..32). The crossing is chain 5 ending on an APB-domain flop: its
output reaches ``scan_out[5]``, which the functional constraints time against ``clk``, but
``scan_out`` carries chain data only in test mode. Both were listed with their reasons, and
a run of the two checks alone then passed. The figures went to ``runs/signoff.csv``.

The IR drop is small because the TopMetal1 straps stand every 75.6 um and the assumed chip
grid feeds each of them every 200 um. A coarser chip grid must be checked again.
