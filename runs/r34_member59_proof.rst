Run 34: proof attempt on the surviving mutant of 2.0
====================================================

One mutant of the sign-off mutation draw on release 2.0 survived all 12 bench runs. In
``mre_group.sv`` line 266 it holds ``u_group.member[59]``, bit 3 of camera 0's member word,
at 1 wherever the register keeps its value. Camera 0 is never a line camera, so that word
is always 0 in the design. The group table byte it feeds is overwritten when camera 0 is the
source, and for any other source triangulation neither fetches nor releases camera 0
through it. This run tried to prove with SymbiYosys that the mutant's outputs equal the
design's, on the patched copy in ``build/l4/src/rtl``, which was not rebuilt.

Setup
-----

All proofs use yosys 0.69 with the slang frontend plugin and sby's ``smtbmc`` engine on
yices, in the multiclock model, so the clock gates run through a latch model of the kit's
gate cell.
``tests/proof/run.sh`` makes the mutant copies and the register list in ``build/l4/proof``
and runs the seven tasks side by side, each under a time-out (3600 s unless one is given)::

    tests/proof/run.sh 2400

The main proof (``member59.sby``, task ``survivor``) is a miter of two copies of the group
builder, group table, triangulation, view fetch and the four centroid banks, wired as in
``mre``, one with the design's group builder and one with the mutant's. Both copies get the
same inputs. Every output of this core must be equal, and so must the inputs of the five
SRAM macros whenever a macro is enabled. The only exception is the group table's write data,
whose bit 3 may differ where bit 7 is clear. The lemmas of the induction state that every
other register and memory word is equal in both copies (375 comparisons, listed from the
netlist by ``registers.py``, which stops if any state bit is left out), that camera 0's member
word is 0 in the design and differs from it at most in bit 3 in the mutant, that the group
table data registers and triangulation's group entry relate the same way as the write data,
and that no line of camera 0 is on its way to the member words.

The miter assumes reset in the first step and the same starting state in both copies. The
macros are cut, and their read data is left free but assumed equal in the two copies, or
related in the same way for the group table. It also takes three guarantees as assumptions,
each proved on its own from free inputs. A valid search result never comes from camera 0
(``line_camera.sby``, control and line unit, k-induction at depth 4). Triangulation fetches
camera 0 only when the group entry has camera 0 as a member, and never releases camera 0
(``tri_members.sby``, group table, triangulation and view fetch, depth 4).

Result
------

The survivor proof passed by k-induction at depth 2. The induction step closed with one step
of hypothesis, so the lemmas above are inductive as they stand. The base case took 39 s and
the induction step 13 min 48 s, 13 min 55 s in all with the six other tasks running beside
it. A run of the same miter on its own, before the tasks were split out, took 9 min 35 s.
The two guarantees passed in about 1 s each::

    engine_0.basecase: ##   0:00:39  Status: passed
    engine_0.induction: ##   0:13:48  Temporal induction successful.
    summary: Elapsed clock time [H:MM:SS (secs)]: 0:13:55 (835)
    summary: engine_0 (smtbmc yices -- --noincr) returned pass for induction
    summary: successful proof by k-induction.
    [../../build/l4/proof/member59_survivor] DONE (PASS, rc=0)
    [../../build/l4/proof/line_camera] DONE (PASS, rc=0)
    [../../build/l4/proof/tri_members] DONE (PASS, rc=0)

Bad inputs
----------

A second mutant holds bit 7 of camera 0's member word at 1 instead, which turns every source
into a group. On this mutant the same miter, lemmas, assumptions and engine were run as a
bounded check of 12 steps from reset. It failed at step 3 on the lemma for camera 0's member
word. With the lemmas left out (task ``visible_outputs``) it failed at step 11 on outputs,
the group count, the done flag and the group table's macro enable::

    failed assertion member59._witness_.check_9173 at member59.sv:206.5-206.63 step 3
    failed assertion member59._witness_.check_6282 at member59.sv:127.5-127.53 step 11
    failed assertion member59._witness_.check_6312 at member59.sv:137.5-137.47 step 11
    failed assertion member59._witness_.check_6334 at member59.sv:148.5-148.95 step 11

At the survivor's own settings (prove, depth 2) the second mutant ended as UNKNOWN rather than
PASS. Its member word first changes at step 3, past the two steps of the base case, and the
induction step failed on the same lemma. The two guarantees were also run on bad copies of the RTL. With
``later_occupied`` forced to 1 in the line unit, ``line_camera`` failed at step 9 on a
camera 0 candidate. With camera 0 added to triangulation's fetch mask, ``tri_members`` failed
at step 11 on a fetch outside the group.

What is not proved
------------------

The proof covers the outputs of the core, not the pins of ``mre``. That the rest of the chip
then behaves the same is argued by hand, since it is the same in both designs and meets the
core only at its ports. The three proofs are also joined by hand, with the guarantees of the
line unit and triangulation used as assumptions in the miter. The macros are black boxes.
Their read data is taken as equal in both copies, or related for the group table, because
their enabled inputs were proved so and they start with the same contents. That is a claim
about the macros that no tool checked.

``setundef -zero`` sets the undefined values of the core's netlist to 0 in both copies. There
are 62 of them in each copy, mostly don't-care branches of multiplexers, and the proof assumes
that both designs resolve them alike. The clock gate is a behavioural model, and the clock
and test multiplexers, reset synchronizers and the test mode lie outside the model. Reset is
forced only in the first step and is free after it, and ``scan_en`` is one free input shared
by both copies. Nothing below RTL was checked.
