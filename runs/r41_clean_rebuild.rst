Run 41: make signoff from an empty build folder at 9e25d83, stopped after release 1.2
====================================================================================

``make signoff`` ran in a clean worktree of commit 9e25d83 (release 2.1) with an empty build
folder, beside the release run of 2.1, the kit's deck on the 2.1 GDS and two CI runs. It
rebuilt releases 1.0, 1.1 and 1.2 and signed each off, with every recorded figure repeated::

    SIGNOFF PASS mre: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS mre-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS mre-lp: 30 passed; not applicable: lock, rebuilt, levels, faults

The own checks passed (8, 10 and 9 of them) and the figures equal those of runs 12, 17 and
23 (44.695, 45.037 and 40.391 mW; setup 1.036, 0.613 and 1.211 ns). It then stopped, after
117 minutes, at the check of the release DEFs::

    build/flow/8_final.def: OK
    build/eco/flow/8_final.def: OK
    build/lp/flow/8_final.def: OK
    sha256sum: build/l4/flow/8_final.def: No such file or directory

2.0's DEF entered the digest list with 2.1's work, but ``make signoff`` still checked the list
before it built 2.0, so no rebuild from empty could pass. Commit 94abaa0 moves the check
after 2.0's sign-off. Releases 2.0 and 2.1 were not rebuilt from empty by ``make signoff`` in
this run, so the clean rebuild of all five releases that release 2.1 needs is still to be
made.

In the same folder ``make l4-gds`` and ``make release-defs`` then ran on their own:
2.0's layout was built from empty in 2 minutes of the router's time, and all four DEFs
equal those of runs 13, 18, 24 and 31::

    build/flow/8_final.def: OK
    build/eco/flow/8_final.def: OK
    build/lp/flow/8_final.def: OK
    build/l4/flow/8_final.def: OK

So the flow's derivative ``lp4`` leaves the layouts of 1.0 to 2.0 as they were. 2.1's own
layout was built from an empty flow folder twice in run 38 with the same DEF. The rest of
``make signoff`` (``signoff-l4``, ``release-defs``, ``signoff-lp4``) was then started in
the same folder; what it reached is given below.

2.0's sign-off there passed with its recorded figures (50.223 mW, setup 0.547 ns, hold
0.058 ns), and the release DEF check passed with all four DEFs::

    SIGNOFF PASS mre-l4: 30 passed; not applicable: lock, rebuilt, levels, faults

2.1's layout, own checks and sign-off were still running when this record was written, so
they are not counted here, and these steps run one by one do not stand for one ``make
signoff`` from an empty folder.
