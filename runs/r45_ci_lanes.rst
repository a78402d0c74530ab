Run 45: CI in six lanes
=======================

``make ci`` ran its 37 steps one after another and took 1,418 s at commit a5b6ff4 (run 42's
CI), over the 20 minutes that CI aims at. A clean run at the same commit took 1,387 s here.
Two steps took over half of that: the bad inputs of 2.1's side-by-side compare and of its
random starts (261 and 266 s). Almost all of their time went into compiling one file of the
simulator's model, the bench's initial process with every task inlined (about 5 MB), on a
single core for about 215 s a bench. Running their simulations side by side would not have
helped, since the random starts already run eight at a time.

Two changes followed:

- The bench build of those two checks compiles that one file unoptimized (``tools/``,
  commit 2ef5712). A bench now builds in about 30 s. The random-start results of both
  copies (192 of 192 passing on 2.1, 50 of 192 failing on 2.0's copy) and all 12
  side-by-side trace pairs are equal to those of the optimized build. The runs take about
  a sixth longer.
- ``make ci`` builds the cell list and the three patched source copies first, then runs the
  steps in six lanes side by side, each lane in order (commit 778f0cf). A release's
  synthesis, layout stages and early sign-off stay in one lane, since their stamps and
  digests are checked again by every step that calls them, and the RTL checks and the
  early sign-off of 1.0 share a lane because both write sign-off's folder of ``mre``. The
  stamp macro writes a temporary file of each make's own, so that lanes can check a shared
  stamp at the same time. ``make ci`` stops at once when a step is in no lane or in two.

At commit 778f0cf, in a clean worktree with an empty ``build/`` and an empty ``HOME``,
``.ci/run`` passed every step in 336 s::

    lp4-gating-equiv passed in 194 s
    signoff-rtl passed in 105 s
    lp-gds passed in 138 s
    lp-handoff-bad-input-check passed in 70 s
    all steps done in 336 s
    37 passed, 0 failed

==========================  ==========  ==========
                            a5b6ff4     778f0cf
==========================  ==========  ==========
steps passed                37 of 37    37 of 37
total                       1,418 s     336 s
random starts, bad input    305 s       102 s
side by side, bad input     239 s       46 s
==========================  ==========  ==========

Lane lp (1.2's flow to GDS and its hand-off) sets the total. During the runs on the branch
the lanes used at most 15 cores and 9 GB, with all 15 cores busy for about half of the run,
and the synthesized netlists and placed DEFs of the four flows equal those built one step
after another. A run with the floorplan check of 1.2 made to expect nine chains (not
committed) failed that step in the middle of its lane, let the other steps finish, printed
its log and ended with ``36 passed, 1 failed`` and a non-zero exit. Sign-off's runs in CI
take the cores they find; their thread count is not pinned.
