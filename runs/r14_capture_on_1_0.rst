Run 14: the capture mode of scan, timed on the release 1.0 layout
==================================================================

In a capture cycle the tester holds ``test_mode`` high, ``scan_en`` low and both resets
inactive, and pulses ``test_clk`` (40 ns). Both domains then run on ``test_clk`` through
their clock muxes, so the paths between the APB registers (``u_apb``) and the core
registers behind the crossing (``u_registers``, ``u_cal``), which the functional mode
bounds by a maximum delay without a hold check, become paths of one clock with a hold
check. Release 1.0 did not time them. The capture mode (``constraints/mre_capture.sdc``)
holds the four case analyses and the tester's port budgets of the shift mode, 10 ns from
the mean ``test_clk`` arrival, and no exception. The sign-off configuration of release 1.1
(``signoff/mre_eco.toml``) times it beside the functional and the shift mode.

The timing checks of that configuration ran on the layout of run 12, the release 1.0
layout, at commit 7c1d3e9 with the two new files in the working tree. The DEF's digest in
the report file equals the one in the record of run 13. The run took 4 minutes on 8
threads::

    signoff run signoff/mre_eco.toml --only lock,timing -j 8 -D flow=build/flow
        -D synth=build/synth/mre.v -D design=design.json --out build/signoff_capture_1_0

    PASS  lock         1 of 1 items passed, 0 s
    PASS  slack        51 of 51 items passed, 145 s
    PASS  constrained  26 of 26 items passed, 251 s
    PASS  sdc          31 of 31 items passed, 252 s
    figures: period_ns=8.474 setup_slack_ns=1.0363 hold_slack_ns=0.055972 timed_endpoints=54810 exceptions=21 excepted_endpoints=865 max_delays_ns=28.474
    SIGNOFF PARTIAL mre-eco (not signed off): 9 passed; not run: design, bench, coverage, ...

No endpoint fails in any mode at any corner. The functional and shift figures equal those
of runs 12 and 13 to the report's digits. The capture mode's worst hold is the SRAM input
of the point list that also sets the functional hold, and its worst setup is the
``cin_valid`` input at the tester's budget, as in shift. The four case analyses of the new
mode raise the exceptions from 17 to 21, and the excepted endpoints stay at 865.

=======  ================  ==========  =========  =============
mode     corner            setup (ns)  hold (ns)  runs 12, 13
=======  ================  ==========  =========  =============
func     slow 1.08 V       1.036264    0.196069   equal
func     typical 1.20 V    2.729908    0.106613   equal
func     fast 1.32 V       3.192438    0.055972   equal
shift    slow              27.300324   0.196058   equal
shift    typical           28.276970   0.106581   equal
shift    fast              28.816288   0.055994   equal
capture  slow              27.300324   0.196069   not timed
capture  typical           28.276970   0.106612   not timed
capture  fast              28.816288   0.055973   not timed
=======  ================  ==========  =========  =============

The paths between the domains were listed in a router session of their own, on the final
DEF with sign-off's parasitics and ``mre_capture.sdc``, one corner at a time. Their slacks
agree with sign-off's report within 1 ps. The APB registers are clocked first, so
the paths from them into the core are the closer ones. On the closest, the launching
register's clock-to-output and the wire take 0.251 ns at the fast corner, against 0.083 ns
for the later core clock, the uncertainty and the hold time together. The closest of the
380 functional ``D`` pins from the APB side keeps 0.168 ns at the fast corner, the closest
of the 34 the other way 0.195 ns. The table gives the clock arrival at the register clock
pins in ns, with derates, early at launch and late at capture. A setup capture arrival
includes the 40 ns period.

===========  =============================  ===============================  =====  ======  ======  =======  ======
direction    from                           to                               check  corner  launch  capture  slack
===========  =============================  ===============================  =====  ======  ======  =======  ======
APB to core  ``u_apb.req_wdata[26]``        ``u_cal.u_ram.macro_wdata[26]``  hold   fast    0.695   0.822    0.168
APB to core  ``u_apb.req_wdata[26]``        ``u_cal.u_ram.macro_wdata[26]``  hold   slow    1.669   1.947    0.548
core to APB  ``u_registers.ack``            ``u_apb.u_ack_sync.stage1``      hold   fast    0.738   0.770    0.195
core to APB  ``u_registers.ack``            ``u_apb.u_ack_sync.stage1``      hold   slow    1.760   1.847    0.560
APB to core  ``u_apb.req_addr[8]``          ``u_registers.cfg_zmin[11]``     setup  slow    1.846   41.764   33.150
core to APB  ``u_registers.resp_rdata[7]``  ``u_apb.apb_rdata[7]``           setup  slow    1.947   41.676   38.337
===========  =============================  ===============================  =====  ======  ======  =======  ======

The chain links between the domains end on ``SCD`` pins, which the timer checks in capture
too, although ``scan_en`` low does not select them. They were hold-repaired for the shift
mode and keep 0.139 ns (``u_apb.req_addr[8]`` to ``u_registers.cfg_det_floor[20]``) and
0.177 ns (``u_registers.resp_rdata[25]`` to ``u_apb.req_wdata[17]``) at the fast corner.
Every path between the domains therefore keeps more than the flow's repair margin of
0.1 ns, and the layout needs no hold buffer for capture. The delay cells are banned in the
cell list, so any later repair would use buffers.

The configuration carries the name ``mre-eco`` and includes the locked limits file, and
the lock check of the run passed. ``signoff validate`` and ``signoff lock`` accepted every
name that was tried, so the name was judged by the run's lock check alone. The ECO's
netlist, layout and design copy are taken from ``[vars]`` (``flow``, ``synth`` and
``design``), and their defaults point to the ECO's own build under ``build/eco/``.

Only the lock and timing checks ran. The crossing check was not run, so the capture mode
was not searched for crossings, and the configuration's entry for the resets in capture,
added after the run, has not been exercised. The record check was not run, and
``runs/signoff.csv`` holds no figures under the name ``mre-eco``. The row of this run in
the table of runs gives the worst figures over every mode, which the functional mode sets,
so the capture figures stand in this record alone. No whole sign-off was run.