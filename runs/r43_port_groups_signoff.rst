Run 43: port groups of release 2.1 on sign-off's parasitics
===========================================================

Release 2.1 balances the core tree over each port group on the flow's own extraction, and
``make lp4-clock-insertion`` measured the groups on that extraction only (run 38). The
hand-off SPEF is the same extraction. This run measures the groups again with the
parasitics that sign-off extracted from 2.1's final layout in its whole run, and compares
both extractions register by register.

``make lp4-port-groups-signoff`` (commit cd809fc) ran on the final database of 2.1 (DEF
``b8e194a3…cfccd``, equal to runs 38, 39 and 42) and on sign-off's parasitics of run 42
(``build/signoff/mre-lp4/parasitics``, 64,657 nets, against 64,694 in the flow's). The clock
insertion script reads each extraction in a session of its own, one corner a session, and
takes each register's arrival midway between its early and late arrival, as in run 38. It
read the flow's extraction with the figures of run 38 exactly.

Spread over each port group
---------------------------

====================  =====  ============  ============  ============  ============
``clk`` group         count  slow, flow    slow, sign-   fast, flow    fast, sign-
                                           off                         off
====================  =====  ============  ============  ============  ============
centroid input        75     0.099         **0.101**     0.042         0.044
marker output         69     0.072         0.063         0.034         0.029
frame sync, irq       2      0.040         0.049         0.047         0.056
scan                  13     0.095         0.087         0.016         0.029
====================  =====  ============  ============  ============  ============

The ``pclk`` groups spread 0.017 ns (APB) and 0.015 ns (scan) at the slow corner on sign-off's
parasitics. In the shift mode the groups of ``test_clk`` take the same spreads as those of
``clk``, and its scan group, which spans registers of both functional domains, 0.212 ns
(flow: 0.202 ns).

On sign-off's parasitics the centroid input group spreads 0.101 ns at the slow corner, from
``u_ingest.slot_data[20]`` at 2.255 ns to ``u_ingest.fresh_valid`` at 2.356 ns, which
exceeds the 0.10 ns bound of release 2.1 by 1 ps. The balancing left that group 1 ps inside
the bound on the flow's extraction (``u_ingest.slot_data[21]`` at 2.265 ns to
``slot_data[15]`` at 2.364 ns). Sign-off's extraction puts the earliest data registers of
the skid buffer 10 ps earlier than the flow's and its latest control registers
(``fresh_valid``, ``slot_valid``, ``tail``) 7 ps earlier, so the spread grows by 2 ps, from
0.0994 to 0.1015 ns. This is a miss of
release 2.1, listed in its open items with this figure and in ``signoff/pending`` under the
key ``lp4_port_groups``. 2.1's layout is not changed by this run. Every other group holds the bound at both corners on both extractions.

Difference between the extractions
----------------------------------

Over the 490 port registers of the three clocks, sign-off's extraction gives arrivals from
0.020 ns earlier to 0.014 ns later than the flow's at the slow corner, and from 0.002 to
0.076 ns later at the fast corner::

    slow corner: arrivals: 490 port registers, other minus reference from -0.020 to +0.014 ns
    fast corner: arrivals: 490 port registers, other minus reference from +0.002 to +0.076 ns

The largest difference at the slow corner is at ``u_apb.req_addr[7]`` (-0.020 ns, ``test_clk``)
and, for ``clk``, at ``u_ingest.cin_ready`` (-0.018 ns). At the fast corner it is at
``u_out.mout_data[8]`` and ``u_track.u_pos_table.macro_write`` (+0.076 ns). On the layout of
run 5 the same comparison gave up to 0.05 ns at the slow and 0.09 ns at the fast corner.

The comparison failed on both of its bad inputs (``make lp4-port-groups-bad-input``)::

    arrivals: FAIL: 1 registers in one file only, first ('test_clk', 'shift', 'scan', 'u_track.u_pos_table.macro_wdata[55]$_DFF_P_')
    arrivals: FAIL: build/lp4/port_groups/bad_unparsed.tsv:3: unparsed line: 'clk\tfunc\tcentroid input\tu_ingest.slot_camera[0]$_DFF_P_'

``make signoff`` now runs the measurement and its bad inputs after 2.1's sign-off. Not run
here: the typical corner, and sign-off's own port timing, which passed in runs 38, 39 and 42
with the port budgets counted from the mean arrival.
