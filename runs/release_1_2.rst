Release 1.2 against release 1.1
===============================

The table sets the figures of sign-off S12 on release 1.2's database (run
R14, :doc:`release_run_r14`) beside those of S10 on release 1.1's (runs R10
and R11, :doc:`release_run_r10`). It is written by
``runs/compare_releases.py`` from ``runs/reports/S10_report.json``,
``runs/reports/S12_report.json`` and ``runs/release_facts_1_2.toml``::

    python3 runs/compare_releases.py runs/reports/S10_report.json runs/reports/S12_report.json \
        runs/release_facts_1_2.toml runs/release_figures_1_2.rst

.. include:: release_figures_1_2.rst

Release 1.2's wall time is R14's, one run from an empty folder to the end of
the hand-off read-back; release 1.1's is R10's part to its routed database
plus R11's from the ECO stage on. The router peaks are the detailed router's
own ``peak`` figures in ``route.log`` and in the ECO routing's logs.

Causes of the changes over 2%
-----------------------------

Release 1.2's RTL differs from release 1.1's in the south unit's miss queue
(its move now also waits on the release limit) and in the AXI4-Lite
response valids, so synthesis and everything after it differ: 76,466
synthesized cells against 76,622, and a new placement. No path below was
traced through both databases stage by stage; S10's timing reports were not
kept, only its summary, so each cause names what S12's reports show.

setup, function, SS
    The worst path now runs in the south unit, from the miss queue's
    ``entry_valid[0]`` through the queue's head and move logic, a 76-load
    buffered net and the write-back queue's wait update to
    ``u_south/u_wb/entry_wait[14]`` (+23.8 ps). In release 1.2 the miss
    queue's move also takes the stop of the release limit; the stop comes
    from a register compare and is not on this path. S10's worst path was
    ``u_count/side_valid`` to ``u_count/bank[4].u_bank/slot[20]``; this
    path's slack in S10 was not read.

hold, function and shift, SS and FF
    Each is a move of about 0.2 ps (0.16 to 0.22 ps) on a path that hold repair leaves just
    above its 5 ps margin: bus inputs into bus registers at SS,
    ``scan_in[3]`` into ``u_bank0/cpl_loc[8]`` at FF in function, and a bank
    queue register into a bus register at FF in shift.

drop on VSS
    The worst VSS point moved from ``clkbuf_macro_19`` at the north banks
    (8.71 mV) to ``clkbuf_macro_20`` at (140.6, 81.5) um (9.48 mV), where
    the worst VDD point lies as well (9.56 mV). The power is the same within
    0.1%, so the change is local, in the cells placed around that buffer.
    It was not analysed further.

clk insertion, SS, and clock skew
    The tree was built on the new placement. At SS in function its earliest
    sink, a bus register, arrives at 334.1 ps (R11 343.7 ps) and its latest
    at 407.0 ps (409.1 ps). The skew figure is the ``clk`` tree in shift
    mode at SS, whose latest sinks are the sensor registers behind the test
    clock mux (478.2 ps, R11 491.4 ps).

ECO router peak
    The ECO stage routes its nets in a window session that holds every other
    net as fixed shapes, where release 1.1 ran the router over the whole
    die (:doc:`eco_route_time`).

wall time
    R14 is one run from an empty folder; it shared its first 50 minutes with
    R15 and its hand-off with the release sign-off S13
    (:doc:`release_run_r14`). Its detailed route took 45 min against R10's
    48, and its ECO routing 13 min against R11's 29 min 34 s. R11 also shared
    its last hour with a CI run and the release sign-off. The share of each
    cause was not measured.
