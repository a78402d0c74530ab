Run 9: rebuild with the narrowed crossing exceptions
====================================================

Commit 15081fa narrows the functional mode's clock-crossing exceptions to the registers they
are written for (physical plan, section Timing constraints) and adds the directed bench case
and the finer reset crossing sweep. The constraints feed synthesis, so ``make signoff`` with
``build/`` empty rebuilt every stage. Synthesis of the same frozen RTL gave 42,444 logic
cells (44,768 in all) instead of 42,494, and a different netlist; the layout followed.

The run ended ``SIGNOFF FAIL`` on one item of the record check, and every other check
passed (``r09_signoff_report.txt``)::

    FAIL  record       15 of 16 items passed, 0 s
            fail excepted_endpoints: 865, recorded as 869 (within 0.02)
    SIGNOFF FAIL mre (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The count of 869 was recorded from the run 7 layout read with the new constraints. The
chain links between the two domains are stitched by location, and the new placement has
four fewer of them (items 9 to 12 of the exception table), so the count moved with the
layout. The check holds counts exactly. The figures of this layout were then recorded
(``signoff run ... --only bench,size,placement,routing,power,slack,constrained,exceptions
--record``) and the run repeated from an empty ``build/`` as run 10.

=================================  ================  ================
figure                             run 7             run 9
=================================  ================  ================
logic cells (synthesis)            42,494            42,444
setup slack (all modes, corners)   0.951 ns          1.036 ns
hold slack (all modes, corners)    0.072 ns          0.056 ns
cell area                          977,920 um2       980,727 um2
hold buffers (own check)           1,426 (1.11%)     2,111 (1.63%)
exceptions, excepted endpoints     14, 882           17, 865
timed endpoints                    37,577            37,573
wire length                        3.165 m           3.153 m
power (workload)                   44.40 mW          44.70 mW
static IR drop, VDD and VSS        0.059%, 0.045%    0.050%, 0.047%
mutants, all and control           29/30, 19/20      30/30, 20/20
=================================  ================  ================

The worst hold path moved to the point list's data inputs at the fast corner (56 ps, from
``u_point_list.u_ram.macro_wdata[52]``). The tree gave the macros a lead of 0.70 to
0.71 ns over the mean register arrival at the slow corner, against 0.77 to 0.78 ns in run
7, because the flow adds delay buffers only until the lead reaches 0.7 ns. The smaller lead
took 685 more hold buffers on the macro inputs. The share stays far under the 8% limit,
and the lead rule was not changed.

The project's own checks passed, 8 of 8: hold share 1.63%, utilization 57.94% outside the
keep-out, all 8,254 flops on the eight chains, the four-state reset check on the RTL and
the final netlist, and the lane latency bench's 7 cycles.
