Run 3: placement after the search rework, LANES = 2
===================================================

The RTL of commit e94ac24 (search pipeline rework, final triangulation, ``LANES`` = 2) was
synthesized and placed with the same scripts as run 2.

=============================  ===============  ===============
figure                         run 2 (L = 4)    run 3 (L = 2)
=============================  ===============  ===============
logic cells                    50,824           42,494
cell area (um2)                859,313          772,521
outline (um)                   2472.00 x        2415.84 x
                               1648.08          1610.28
utilization                    52.03%           52.02%
global placement overflow      0.0995           0.0990
WNS global placement (ns)      -0.571           -0.421
TNS global placement (ns)      -5.22            -7.11
WNS legalized (ns)             -0.623           -0.117
=============================  ===============  ===============

Placed timing is now within 5% of the period (-0.42 ns). The worst path runs from the
group builder's ``source_index`` through the claim decode to one of the 896 claimed bits,
behind a chain of five repair buffers on the decode's fan-out. The triangulation
multiplier's byte slices still read -1.22 ns in synthesis with ideal clocks, but are not
among the worst placed paths.
