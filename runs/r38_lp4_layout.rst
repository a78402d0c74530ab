Run 38: layouts and sign-off of release 2.1
===========================================

Release 2.1 is 2.0's copy with the gating patch (twelve RTL gates over 580 registers of the
widest rarely loaded groups) and the claimed-read patch (no bank read, and no lane operand,
for a candidate that is already claimed), laid out as the derivative ``lp4`` in 1.1's
outline, pins and grid. The power goal of 48.0 mW was committed before the first layout
(run 37).

First layout
------------

The first layout met timing (setup +1.431 ns, hold +0.025 ns) and read 40.229 mW with the
macro correction, but its whole sign-off failed on three checks:

- ``mutants``: the run without a mutant (``reset_both`` with a random start) failed on the
  RTL as Yosys reads it, with PSLVERR on the first calibration write at cycle 304.
- ``rtl``: sign-off's RTL reading left ``u_ingest.slot_data`` and ``slot_camera`` as a
  memory (``$mem_v2``) with no Liberty cell, since the gating patch loads each entry of the
  array on a clock of its own, and the fallback reader stopped at a signed cast.
- ``record``: no row of ``mre-lp4`` existed yet.

The mutation failure was not a fault of the mutation. The bench binary of the RTL, run from
the same random start with other seeds, failed the same way (seeds 2 and 9 of 12), and so did
2.0's copy (seed 11). A monitor on the RTL showed ENABLE at 1 while the core reset was low:
the configuration registers sit behind an RTL gate opened only by ``start``, and where the
synchronized core reset starts at 0 it never falls, so neither the reset nor a clock edge
reaches them. ``lp4/reset.patch`` enables each gate of a register group with an
asynchronous reset while the reset is asserted (configuration registers, frame cycle count,
claimed and released words). ``make lp4-random-starts`` runs all 12 bench runs from 16
random starts: 192 pass on 2.1, and 50 of 192 fail on 2.0's copy, which is its bad input.
The skid-buffer entries became packed vectors in the gating patch. The gating patch stays
proved against 2.0's copy (``make lp4-gating-equiv``, both steps EQUIVALENT); the reset
patch is not, since the checker compares next states without the reset's precedence and
finds 1,813 points that differ only while the reset holds the registers, so the side-by-side
compare covers it with the claimed-read patch (12 runs, outputs equal at every edge).

Second layout
-------------

On the patched RTL the whole sign-off passed (setup +0.902 ns, 40.459 mW), but the core
tree's spread over the port groups at the slow corner missed the 0.10 ns that 2.1 must
reach:

===================  =========  ==========  ==========
group                2.0 (r30)  2.1 second  2.1 final
===================  =========  ==========  ==========
centroid input       0.251      0.152       0.099
marker output        0.103      0.076       0.072
frame sync, irq      0.056      0.110       0.040
scan                 0.112      0.104       0.095
===================  =========  ==========  ==========

The centroid inputs are the skid buffer's registers. Its two gated branches reached them at
2.205 and 2.265 ns and the ungated control registers at 2.350 ns. The derivative now
balances each port group (physical plan, section Port groups of the core tree). On
placement parasitics alone the routed groups stayed at 0.112 ns (centroid input) and
0.109 ns (scan) with delay buffers only, and the same with an aim of 0.02 instead of 0.05 ns,
since a buffer moves a register by 0.08 to 0.14 ns. Leaf sizing, and a second pass on the
global routes, brought every group within the bound (final column). Seven delay buffers and
the resized leaves stay behind ``dont_touch``.

Final layout and sign-off
-------------------------

``make lp4-gds`` gives the same DEF from an empty flow folder twice (digest
``b8e194a3…cfccd``). The own checks pass (15 of 15), and the whole sign-off passed::

    SIGNOFF PASS mre-lp4: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: bench_frame_cycles=1.8294e+05 synth_cells=52646 ... cell_area_um2=1.0799e+06
      power_mw=40.502 period_ns=8.474 setup_slack_ns=1.2999 hold_slack_ns=0.024999

That run recorded ``mre-lp4`` in ``runs/signoff.csv``. The committed macro correction
matches the workload's count (``make lp4-macro-mw-check``), so the own count equals
sign-off's figure for 2.1::

    sign-off's figure already holds 4.621 mW of [power] macro_mw
    macros: sign-off 1.234 mW, own count 5.856 mW
    block: sign-off 40.502 mW, own count 40.502 mW (+0.0%)
    energy of a frame (182941 cycles): sign-off 62.79 uJ, own count 62.79 uJ

Power split of the final layout (``runs/r38_power_split.txt``, with the correction added to
the macros), beside 2.0's on the own count (run 37):

=============================  ===========  ===========  ===========
class                          2.0 (mW)     2.1 (mW)     change
=============================  ===========  ===========  ===========
clock network                  9.941        9.412        -0.529
register, free leaf            15.549       12.910       -2.639
register, behind a gate        10.941       8.887        -2.054
combinational                  6.341        3.438        -2.903
macro                          13.841       5.855        -7.986
total                          56.613       40.502       -16.111
=============================  ===========  ===========  ===========

Skipping the claimed reads took the reads of the banks' port B from 10.58 mW to 2.61 mW on
the own count (``build/power/lp4/macro_power.txt``) and stopped the
lanes' arithmetic for three reads in four, which is most of the drop in the combinational
and gated register classes. The goal of 48.0 mW is met by 7.5 mW.

The layout picture is ``runs/r38_lp4_final.png``.

Not checked here
----------------

The port groups are balanced at the slow corner on the flow's parasitics and measured by
``make lp4-clock-insertion``; sign-off's clock checks do not look at groups. The centroid
group keeps 1 ps of margin to the bound. The reset patch rests on the side-by-side compare
and the random starts, not on a proof.
