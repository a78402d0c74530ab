Run 46: make signoff from an empty build folder after the hand-off and CI changes
=================================================================================

This issue changed no input of a layout stage, but it changed the stamp macro, the picture
script, the clock insertion script, the scan chain tracer, the bench build of 2.1's
side-by-side and random-start checks, and it added the port-group measurement and the
pending row ``lp4_port_groups`` after 2.1's sign-off. ``make signoff`` ran at commit 778f0cf
in a clean worktree with an empty build folder, with no other run beside it, and passed in
10,965 s (3 h 3 min)::

    SIGNOFF PASS mre: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS mre-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS mre-lp: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS mre-l4: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS mre-lp4: 30 passed; not applicable: lock, rebuilt, levels, faults

The own checks passed (8, 10, 9, 12 and 15 of them), and the release DEF check after 2.0's
sign-off passed. Every figure of run 42 was repeated:

=======  ==========  ==========  =========  =====================
release  power (mW)  setup (ns)  hold (ns)  final DEF (sha256)
=======  ==========  ==========  =========  =====================
1.0      44.695      1.036       0.056      ``7f1477ebdff94273…``
1.1      45.037      0.613       0.101      ``7a7b4d2b1c8ac6bb…``
1.2      40.391      1.211       0.065      ``027c0c7c40d3df12…``
2.0      50.223      0.547       0.058      ``098805d2b47f9854…``
2.1      40.502      1.300       0.025      ``b8e194a3e3f0ab11…``
=======  ==========  ==========  =========  =====================

2.1's final netlist has run 39's digest (``8307e5e8…``), its macro correction matched the
workload's count, and the port groups on sign-off's parasitics repeated run 43 (centroid
input 0.101 ns at the slow corner, arrivals -0.020 to +0.014 ns and +0.002 to +0.076 ns
from the flow's), with both bad inputs of the comparison failing. Sign-off read
``signoff/pending`` with its one row of the project's own key and gave ``SIGNOFF PASS``
for every release, since no sign-off check fails. The lock check was not applicable in this
worktree, which lies outside the project's folder, as in runs 33, 41 and 42. The release
runs were not repeated. ``r46_clean_signoff_report.txt`` holds an excerpt of the log.
