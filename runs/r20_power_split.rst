Run 20: the power split of the release 1.1 layout, and the power goal of release 1.2
=====================================================================================

The 1.1 layout was rebuilt from committed files (``make eco-gds`` at commit 5af4f18, into an
empty build folder) and sign-off's power check ran on it alone::

    signoff run signoff/mre_eco.toml --only power --out build/signoff/r20_power
    figures: power_mw=45.037
    SIGNOFF PARTIAL mre-eco (not signed off): 1 passed; not run: ...

The figure equals run 17's to the digits given there. ``scripts/power_split.py`` then read
the instance power and the pin activity that the check wrote, with the final netlist for
the connections, and wrote ``r20_power_split.txt`` (generated; the first line names its
source). The sum of the instances equals sign-off's ``power_mw`` (gap 0.000 mW, 0.00%),
since both come from the same table; sign-off's own class figures (clock 11.902,
sequential 26.027, combinational 4.083, macro 3.025 mW) differ from the split's classes
only in where the clock gates and clock muxes are counted.

=============================  ========  ======  ======
class                          mW        share   cells
=============================  ========  ======  ======
clock network                  11.911    26.5%   1,638
registers on free leaves       19.046    42.3%   4,123
registers behind a gate         6.982    15.5%   4,179
combinational                   4.074     9.1%   153,077 (fill and taps included)
macros                          3.025     6.7%   9
=============================  ========  ======  ======

A register on a free leaf takes 4.6 uW on average, one whose data never moves about
5.1 uW, against 1.7 uW behind the RTL's 60 gates. Of the 4,123 registers on free leaves,
1,856 load through a recirculating multiplexer, in 334 groups by the multiplexer's select
(widths and load fractions in the report), and 2,267 load in every cycle or hold through
other logic. The widest groups load in well under 1% of cycles: the frame counts and
numbers of the frame controller (95 bits, 0.0000), the group table's write address and data
(65, 0.0006), the line unit's coefficients (59, 0.012), the read data of the group table,
point list and track tables (64, 54, 59 and 54 bits, 0.0006 to 0.084), the bank read data
(eight groups of 32, 0.003 on port A and 0.39 on port B) and the configuration registers
(about 375 bits, 0.0000).

Synthesis of the patched RTL with inferred gates (the kit's ``sg13g2_slgcp_1``) gates 487
of these bits with 87 gates: the read-data registers of the SRAM wrappers, whose enable is a
register. It leaves the other groups with their multiplexers (synthesis counts 954 bits as
having a late or untimed enable), and the configuration registers keep theirs because the
crossing's maximum-delay exception ends at their data pins. The estimate (``--gated`` on
that synthesis's register record) counts for each gated register its own power and its
share of the leaf clock wires (1.017 uW a sink) in the cycles in which its group does not
load, and for each new gate the mean power of the RTL's gates (1.933 uW): 2.503 mW saved,
0.168 mW for the gates, 2.335 mW net. Power recovery by sizing is put at 5% of the
combinational power (0.20 mW), and the clock tree at no saving.

The goal of release 1.2 is therefore 45.037 - 2.335 - 0.20 = 42.50 mW, under the ceiling of
42.8 mW (5% below 1.1), with 40.5 mW as the aim. It stands in ``signoff/mre_lp.toml``
from this commit on, before the first layout of 1.2.
