Run 44: scan chain definition as a hand-off view
================================================

Until now the chain order was written only by the project's own shift simulation, into a
folder of the own checks, and the integration notes sent a pattern generator there or to
the final netlist. Every hand-off target now writes ``mre_scan_chains.txt`` into its views
folder from the ``mre.v`` beside it and reads it back by tracing that netlist again from each
``scan_in`` port (integration notes, section Scan, for the format).

At commit 08f7c2c the five hand-off targets ran on the final layouts of run 42, whose DEFs
equal those of the release runs, and each wrote and read back its definition:

========  ========================  ==============================================  ===========
release   target                    flops of chains 0 to 7                          ``clk`` /
                                                                                    ``pclk``
========  ========================  ==============================================  ===========
1.0       ``make handoff``          1032 1032 1031 1032 1032 1032 1031 1032         8161 / 93
1.1       ``make eco-handoff``      1038 1038 1037 1038 1038 1038 1037 1038         8209 / 93
1.2       ``make lp-handoff``       1038 1038 1037 1038 1038 1038 1037 1038         8209 / 93
2.0       ``make l4-handoff``       1101 1101 1102 1103 1103 1103 1103 1103         8726 / 93
2.1       ``make lp4-handoff``      1102 1103 1103 1103 1101 1101 1103 1103         8726 / 93
========  ========================  ==============================================  ===========

::

    chain definition: build/lp4/handoff/mre_scan_chains.txt read back against build/lp4/handoff/mre.v,
    chains of 1102 1103 1103 1103 1101 1101 1103 1103 flops, ports, order, inversion and clocks
    (8726 on clk, 93 on pclk) equal to the trace

No chain inverts, chain 5 runs from ``u_apb.apb_rdata[19]`` to ``u_apb.apb_rdata[1]`` in
every release, and in every release the order equals the one that the own shift simulation
wrote. The read-back failed on a copy of 1.2's definition with flops 10 and 11 of chain 5
swapped (``make lp-handoff-bad-input-check``, which CI runs)::

    scan chains: FAIL: chain 5 position 10: u_apb.apb_rdata[13]$_DFF_PP0_ in the view, u_apb.apb_rdata[8]$_DFF_PP0_ in the netlist

The views of 1.0 and 1.1 are held by digest. The new file sits beside them, and ``make
handoff-digests`` still finds the 27 listed views equal to the committed digests::

    view_digests: 27 views of 1.0 and 1.1 equal to runs/handoff_views_1_0_1_1.sha256; not in it
    yet, each read back against the view it is made from: 1.0/mre_scan_chains.txt, 1.1/mre_scan_chains.txt

The chain files of 1.0 and 1.1 are not in the committed digest list; they are generated
from the listed netlist and read back against it in each hand-off. No test patterns were
generated.
