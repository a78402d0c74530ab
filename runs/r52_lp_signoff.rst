Run 52: whole sign-off of release 1.3 with the timed core reset release
========================================================================

The layout of 1.3 is that of run 48. Its copy now differs in two files that sign-off reads:
the ``reset_core`` run of its bench first resets the core four times and checks that
``cin_ready`` rises at exactly the third rising ``clk`` edge after ``rst_n`` rises, and its
design description names ``constraints/mre_func_mend.sdc`` as the flow's SDC (commit
0343215). Run 48 left the first flop of the core reset synchronizer never reset (mutant 23)
as a survivor, since no run timed the release to the edge. The whole sign-off ran at commit
2a38f16 (``signoff run signoff/mre_lp.toml --record``, about 60 min beside a layout of 2.2)::

    PASS  bench        17 of 17 items passed, 54 s
    PASS  slack        51 of 51 items passed, 315 s
    PASS  mutants      2 of 2 items passed, 731 s
    PASS  drc          3 of 3 items passed, 3136 s
    SIGNOFF PASS mre-lp: 30 passed; not applicable: rebuilt, levels, faults, record

Every figure that sign-off records equals run 48's (``runs/signoff.csv`` did not change):
setup +0.155 ns, hold +0.112 ns, 41.187 mW, 72,002 cells, coverage 99.70% of lines and
98.56% of branches. The mutation check now catches 29 of 30 over all modules and 19 of 20
in control logic. Mutant 23 fails the ``reset_core`` run::

    error at 491.492 ns (cycle 58, operation 0): cin_ready rose at rising clk edge 2 after
    rst_n rose 0.847 ns after an edge, expected edge 3

The two that survive change no output in the functional mode, by a reading of the RTL:

- ``valid[1] && dot_2`` stuck at 1 in the logic of ``determinant_ready`` (30). The signal is
  read only in ``DETERMINANT_WAIT``, which follows the four back-to-back ``DETERMINANT``
  steps. In its first cycle the second dot target still holds step 2's value, so both
  versions read not ready, and in its second ``valid[1]`` and ``dot_2`` are both 1 from step
  3's issue, so both read ready.
- ``state == COFACTORS_WAIT`` stuck at 1 in the logic of ``cofactor_shift`` (93). The shift is
  read only in ``DETERMINANT``, entered from the ``COFACTORS_WAIT`` cycle in which the
  pipeline is empty and every cofactor is written. With ``scan_en`` low nothing writes the
  cofactors during ``DETERMINANT``, so the mutant loads the same shift again at each edge. With
  ``scan_en`` high the cofactor clock gates open and the values differ, which the
  specification leaves undefined outside the shift mode.

A k-induction proof of both, on the triangulation unit alone with ``scan_en`` held low and
the multipliers and dividers left free, passed its base case to a depth of 24 and did not
close; the two rest on the reasoning above. The layout was not built again for this run; a
clean checkout's ``make ci`` rebuilds it to GDS and its DEF is compared with run 48's in
run 53.
