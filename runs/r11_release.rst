Run 11: release run
===================

The release bars of the sign-off command (``signoff run signoff/mre.toml --release``) were
run on the layout of run 10, at commit ae46de8. That commit holds the same RTL,
constraints, flow and bench as c774e43, which run 10 built from an empty ``build/``; the
commits between them changed the hand-off read-back, the layout checks beyond sign-off and
documents, none of which feeds a stage of the layout. Every stage was up to date by its
digests. The run took 10 minutes and passed with nothing open (``r11_release_report.txt``)::

    PASS  drc          3 of 3 items passed, 574 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mre: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project has no ``signoff/pending`` file, since nothing is open, and the report marks
the run as a release. At a release of this size the DRC leaves out the kit's extra rules;
the whole sign-off of run 10 ran them and passed. Every figure equalled run 10's but the
simulator's run time.
