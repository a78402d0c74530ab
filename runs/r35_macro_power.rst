Run 35: macro power with correlated enables, releases 1.0 to 2.0
=================================================================

Sign-off's power of a macro was taken apart by power condition, and the project's own count
of the nine macros was run on the workload of each release. The layouts are those of runs
13, 18, 24 and 31, and sign-off's figures are those of their whole sign-off in run 33 (from
an empty build at 7ab53c0; equal to runs 12, 17, 23 and 30).

Trace of sign-off's figure
--------------------------

Sign-off's power folder holds the tool's script (``power/power.tcl``), which reads the
activity of every pin from ``activity/activity.tcl`` (toggle rate and duty from the gate-level
workload run) and writes each instance's internal, switching and leakage power to
``power/instances.tsv``. The log ends with ``PINS 215667`` and no unannotated pin. The
macros' Liberty models (typical corner) give the clock pins' energy under conditions on the
memory enable (``MEN``), write enable (``WEN``) and read enable (``REN``) of the port, and
the address, data and mask pins small energies under ``MEN``.

``scripts/macro_power.py --terms`` evaluates every internal power group of every macro pin
with each condition's probability taken as the product of its pins' duties (``!x`` as
``1 - d``), times the pin's toggle rate and the mean of the rise and fall energies. For each
of the nine instances of each release this sum equals the internal power of sign-off's
instance table to the fifth decimal of a milliwatt, for example:

===================================  =========  =================  =================
instance                             release    sign-off's table   product of duties
===================================  =========  =================  =================
``u_bank0.u_macro``                  2.0        1.65666 mW         1.65666 mW
``u_bank0.u_macro``                  1.2        0.66720 mW         0.66720 mW
``u_cal.u_ram.u_macro``              2.0        0.50486 mW         0.50486 mW
``u_track.u_pos_table.u_macro``      2.0        0.11218 mW         0.11218 mW
===================================  =========  =================  =================

A read counted at its own rate instead gives a bank of 2.0 about 2.65 mW, so no other
reading of the table fits. The product of duties is confirmed term by term, and the terms
that carry the power are these:

====================  ======  ================================  =========  ==========  =========
instance              rel.    condition (energy)                duties     sign-off p  sign-off
====================  ======  ================================  =========  ==========  =========
bank 0, port B        2.0     ``MEN & !WEN & REN`` (36.01 pJ)   0.622237   0.387179    1.6453 mW
                              ``!MEN & !WEN & REN`` (0.32 pJ)   each       0.235058    0.0090 mW
bank 0, port B        1.2     ``MEN & !WEN & REN`` (36.01 pJ)   0.391698   0.153427    0.6520 mW
                              ``!MEN & !WEN & REN`` (0.32 pJ)   each       0.238271    0.0091 mW
calibration RAM       2.0     ``MEN & !WEN & REN`` (36.01 pJ)   0.341165,  0.116106    0.4934 mW
                              ``!MEN & !WEN & REN`` (0.32 pJ)   0.340535   0.224215    0.0086 mW
position table        2.0     ``MEN & !WEN & REN`` (49.63 pJ)   0.134628,  0.017837    0.1045 mW
                              ``!MEN & !WEN & REN`` (0.31 pJ)   0.132740   0.114653    0.0042 mW
====================  ======  ================================  =========  ==========  =========

On the banks' port B the memory enable and the read enable are one net and the write enable
is low, so a read is counted in d x d of the cycles instead of d, and the condition of an
idle port with its read enable high, which never holds, in d (1 - d). The calibration RAM's
and the track tables' wrappers raise the memory enable for every request and the read enable
for every request that does not write, so their enables are nearly equal too.

The own count
-------------

``scripts/macro_power.py`` runs the workload of each release on its RTL with the nine macros'
pins in a waveform (``make macro-power``, ``eco-macro-power``, ``lp-macro-power``,
``l4-macro-power``; 1.1 and 1.2 share one waveform, since their RTL is the same). At every
edge of each macro clock pin it takes the pins' values settled before the edge, counts the
edges at which each condition holds and multiplies them by the condition's energy at the
typical corner. The rest of each macro's figure (its other pins' internal power, switching
and leakage) stays as sign-off counts it, and the block's figure is sign-off's total with
each macro replaced. Before counting, the script checks that the waveform is the run that
sign-off counted: every condition pin's duty within 0.005 of sign-off's, and every clock pin's
edges within 1% of sign-off's toggle rate. Every check passed in all four releases; the
waveforms end at sign-off's workload time exactly (4,685,672.878 ns for 2.0).

Bank 0 of 2.0, port B: a read at 344,064 of the 552,946 rising edges (0.622237 of them, the
duty that sign-off has), so 2.6442 mW where sign-off has 1.6453 and 0.0090. The idle condition with
the read enable high never held. By instance:

===================================  =========  =========  =========  =========  =========
instance                             1.1        1.1 own    1.2        1.2 own    2.0 / own
===================================  =========  =========  =========  =========  =========
``u_bank0.u_macro``                  0.6727     1.6927     0.6722     1.6923     1.6659 / 2.6820
``u_bank1.u_macro``                  0.6741     1.6943     0.6720     1.6922     1.6682 / 2.6847
``u_bank2.u_macro``                  0.6739     1.6939     0.6724     1.6924     1.6653 / 2.6815
``u_bank3.u_macro``                  0.6734     1.6934     0.6735     1.6935     1.6656 / 2.6816
``u_cal.u_ram.u_macro``              0.2074     0.9178     0.2071     0.9176     0.5142 / 1.4614
``u_group_table.u_ram.u_macro``      0.0006     0.0081     0.0006     0.0081     0.0008 / 0.0128
``u_point_list.u_ram.u_macro``       0.0007     0.0082     0.0007     0.0082     0.0009 / 0.0128
``u_track.u_pos_table.u_macro``      0.0481     0.5014     0.0482     0.5014     0.1160 / 0.7969
``u_track.u_vel_table.u_macro``      0.0737     0.5214     0.0736     0.5213     0.1548 / 0.8277
macros (mW)                          3.025      8.731      3.020      8.727      7.452 / 13.841
===================================  =========  =========  =========  =========  =========

Release 1.0's macros read as 1.1's (3.025 and 8.732 mW).

================  ==============  ==============  ====================  ====================
release           sign-off (mW)   own (mW)        energy a frame,       energy a frame,
                                                  sign-off (uJ)         own (uJ)
================  ==============  ==============  ====================  ====================
1.0               44.695          50.402          110.48                124.59
1.1               45.037          50.743          111.32                125.43
1.2               40.391          46.098          99.84                 113.95
2.0               50.223          56.613          77.86                 87.76
================  ==============  ==============  ====================  ====================

A frame is the worst workload frame (291,699 cycles for 1.0 to 1.2, 182,941 for 2.0) at
8.474 ns. Every release is 5.7 to 6.4 mW (12.7 to 14.1%) above sign-off's figure. Measured
on either count, 1.2 saves 4.65 mW on 1.1: 10.3% on sign-off's figure and 9.2% on the own.

The bad-input check (``make macro-power-bad-input-check``) builds a small pattern on the
kit's model of the table macro (4,000 cycles, 1,253 reads and 193 writes), where the count
must give the known 2.195971 mW, and three bad copies, each refused::

    good pattern: 2.195971 mW counted, 2.195971 mW expected
    macro power: FAILED: condition 'A_MEN  & !A_WEN && A_REN': unparsed token '&'
    macro power: FAILED: build/power/fixture/missing_pin.vcd: pin u_table.u_macro/A_REN is not in the waveform
    macro power: FAILED: the waveform ends at 16948.000 ns, before the workload's 33896.000 ns

The waveform run of each release takes about 5 minutes to build and 9 seconds to run, and
the count 20 seconds.
