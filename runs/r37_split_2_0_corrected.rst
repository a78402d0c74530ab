Run 37: power split of 2.0 with every macro at its simulated rate, and 2.1's goal
==================================================================================

Release 2.1 starts from the split of the 2.0 layout (run 30, ``runs/r30_power_split.txt``)
with the nine macros replaced by the own count of run 35. Nothing else of the split moves,
since only the macros' clock power is counted again.

=============================  ===========  ===========  =======
class                          sign-off     own count    share
=============================  ===========  ===========  =======
clock network                  9.941        9.941        17.6%
register, free leaf            15.549       15.549       27.5%
register, behind a gate        10.941       10.941       19.3%
combinational                  6.341        6.341        11.2%
macro                          7.452        13.841       24.4%
total                          50.223       56.613
=============================  ===========  ===========  =======

By macro power condition on the own count, the reads of the banks' port B are 10.58 mW (4 x
2.644), the calibration RAM's reads 1.45 mW, the track tables' reads 1.55 mW (0.78 and 0.77)
and every write and the other pins 0.26 mW together.

Candidates
----------

The claimed share was counted on the bench first. ``tests/power/claimed_share.sv``, bound
into the bench on the four-lane copy, counts at every search result the lanes whose
candidate is already claimed in the group builder's lookup. Over the workload run::

    CLAIMED bank_reads 1376256 results 1376256 claimed 1036087 claimed_matches 8420

Every bank read gives one lane result, and 75.3% of them read a candidate that is already
claimed, so their result is thrown away by the lookup whatever it is (8,420 of them even
match). A claim is set at a line's end and cleared only at the start of a frame or in the
boundary's apply state, which comes after the camera's last result has left the pipeline,
so a candidate claimed when its read issues is still claimed when its result reaches the
lookup.

==================================  ==========  ==========================================  ==========
candidate                           own count   cost                                        estimate
==================================  ==========  ==========================================  ==========
skip bank reads of claimed          10.58 mW    a claim row looked up at issue for the      -7.6 mW
candidates, and their lanes'        of reads    issuing camera (128 bits, seven to one)
operands                                        and a 32-to-1 select a lane, about 900
                                                cells and 15,000 um2; one more level on
                                                the bank enable, whose register has 8 ns
wide rarely loaded register         2.25 mW     one clock gate a group, with its test       -1.8 mW
groups on free leaves: frame        of          enable on ``scan_en``; the recirculating    registers,
counts (95), group table write      registers   multiplexers go (about 480 cells fewer);    -0.6 mW
address and data (66), line                     the enables reach the gate's latch one      tree
coefficients (58, 47 and 19),                   cycle ahead of the register; about 600
track point (54), best distance                 sinks leave the free leaves
in the group builder (39), slot
cameras (35, 34), frame cycles
(24), track best distance (20),
scan camera (20)
track table reads                   1.55 mW     a slot occupancy register (256 bits) and a  not taken
                                                changed scan order in the track unit; the
                                                frame's cycles and the unit's timing change
clock network                       9.94 mW     follows the two above                       in them
==================================  ==========  ==========================================  ==========

The skipped reads also leave the lanes' operand registers unloaded, which is not counted
above. The bank enables' and lookups' figures are from the workload run, so they hold for
the frame pattern of the bench and not for every scene.

Goal
----

2.0's own count is 56.613 mW. The two candidates taken give about 10.0 mW, less about
0.3 mW for the lookup's logic, so 2.1 should read about 46.9 mW with the macro correction
in. The goal is set at 48.0 mW, sign-off's ``power_mw`` with the correction passed through
``[power] macro_mw``, and committed in ``signoff/mre_lp4.toml`` before the first 2.1
layout. It is not moved afterwards.
