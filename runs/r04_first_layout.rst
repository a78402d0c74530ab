Run 4: first layout to GDS
==========================

The netlist of commit e94ac24 (``LANES`` = 2) went through the clock tree, repair,
routing and stream-out, and sign-off ran its timing and layout groups and its decks on it.

==========================  ==========================  ================  ===============
stage                       setup slow / fast (ns)      hold slow / fast  hold buffers
==========================  ==========================  ================  ===============
legalized, ideal clocks     -0.117 / 3.128              -0.645 / -0.269   0
clock tree and repair       1.062 / 2.830               0.102 / 0.100     1,119 (0.88%)
routed, extracted           0.711 / 3.094               0.260 / 0.072     1,773 (1.37%)
sign-off                    1.104 / 3.055               0.259 / 0.071     -
==========================  ==========================  ================  ===============

Global routing had no overflow and detailed routing left no violation; there was no antenna
fault. Sign-off passed timing, layout, DRC and LVS.

Two causes were found on the way. Hanging the macro clock pins on existing tree nets gave
leads of 0.20 to 0.82 ns and 3,364 hold buffers (2.7%), so the macros got a tree of their own
from the core clock mux. A hold margin of 0.05 ns left -5 ps at the fast corner after
extraction, so it is 0.1 ns.

The kit's own deck, run on the GDS, found 1,036 Metal2 spacing (M2.b) and 4 well-width
(NW.b1) markers along the edge where banks 2 and 1 abut. Sign-off does not read inside the
kit's macros, so it did not count them.

Fix. Banks 2 and 1 stand one row (3.78 um) apart (commit 54aa1e0).
