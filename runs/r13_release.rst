Run 13: release run
===================

The release bars of the sign-off command (``signoff run signoff/mre.toml --release``) ran
at commit b844778 on the layout that run 12 built from an empty ``build/`` at commit
8958cb6. The commits between the two add only run records and documents. The run took 10
minutes and passed with nothing open (``r13_release_report.txt``)::

    PASS  drc          3 of 3 items passed, 515 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mre: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off's report file (``report.json`` in its output folder) marks the run as a release
and lists no check as not run, and the project has no ``signoff/pending`` file, since
nothing is open. At a release of this size the DRC leaves out the kit's extra rules; the
whole sign-off of run 12 ran them on the same GDS and passed. Density was not checked in
either run, since the block has no fill. Every figure of the report file equalled run 12's
but the simulator's run time. The report excerpt starts at the tool's first line, without
the command.

The release's layout and netlist, by their SHA-256 digests. The report file lists the
digests of the GDS and DEF among its inputs, and ``make handoff`` writes all three beside
the views (``SHA256SUMS``):

====================  ================================================================
file                  SHA-256
====================  ================================================================
``mre.gds``           ``75346831ada90035f59f47d398d1eab4fa1e0285e8873df624d2124bce1e90bd``
``8_final.def``       ``7f1477ebdff942730ae9abb72a6b0c6dda804e20f340cee1a877aa7598793dd9``
final netlist         ``6d4d52af51d17651b037c54d4107b166dd3e5833df9036425ca0dbf0db57946f``
====================  ================================================================

The final netlist's digest is that of the flow's final netlist, which ``make handoff``
copies unchanged.
