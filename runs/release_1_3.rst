Release 1.3 against release 1.2
===============================

The table sets the figures of sign-off S16 on release 1.3's database (run
R18, :doc:`release_run_r18`) beside those of S12 on release 1.2's (run R14,
:doc:`release_run_r14`). It is written by ``runs/compare_releases.py`` from
``runs/reports/S12_report.json``, ``runs/reports/S16_report.json`` and
``runs/release_facts_1_3.toml``::

    python3 runs/compare_releases.py runs/reports/S12_report.json runs/reports/S16_report.json \
        runs/release_facts_1_3.toml runs/release_figures_1_3.rst

.. include:: release_figures_1_3.rst

Both wall times are one run from an empty folder to the end of the hand-off
read-back. The router peaks are the detailed router's own ``peak`` figures
in ``route.log`` and in the ECO routing's logs.

Causes of the changes over 2%
-----------------------------

Release 1.3's RTL differs from release 1.2's in the count store's ordering
of register accesses and in the release unit's count of the decrements in
its buffer: 11 more flops and 76,772 synthesized cells against 76,466. So
synthesis and everything after it differ, and R18 is a new placement, tree
and routing. No path below was traced through both databases; each cause
names what S16's reports show against S12's.

setup, function, SS and FF
    At SS the worst path now runs from the port ``wb_ready`` into
    ``u_south/u_miss/entry_wait[19]`` (+28.3 ps), where S12's ran inside the
    south unit from ``u_south/u_miss/entry_valid[0]`` to
    ``u_south/u_wb/entry_wait[14]`` (+23.8 ps). At FF it runs from
    ``bus_in_valid`` to the enable of the bus clock gate (+218.1 ps), where
    S12's ran from ``bus_in_data[73]`` into its bus register (+244.1 ps).
    Both are paths of the new placement; neither touches the count store.

hold, function and shift
    Each worst path is a bus input into its bus register or a scan path,
    just above the 5 ps margin of the hold repair. In function
    ``bus_in_data[247]`` is the worst at SS and at FF (+7.6 and +5.3 ps),
    where S12 had ``bus_in_data[169]`` at SS (+5.7 ps) and ``scan_in[3]``
    into ``u_bank0/cpl_loc[8]`` at FF (+5.5 ps). In shift the same bus input
    is the worst at SS (+8.0 ps), and the scan path from
    ``u_front/u_completion/reloc_locs[227]`` into ``u_bank1/word[99]`` at FF
    (+5.4 ps). The SS figures are about 2 ps higher and the FF figures
    0.2 ps lower. Which inputs end nearest the margin follows the new
    placement.

drop on VDD
    The worst VDD point lies where ``clkbuf_macro_23`` and
    ``clkbuf_leaf_495_clk_regs`` sit together at a row end at (185.4,
    82.9) um, 13.4 mV, against 9.56 mV at ``clkbuf_macro_20`` in S12. The
    power is the same within 0.1% and the average drop is the same 1.8 mV,
    so the change is local, in where the tree put its buffers. It was not
    analysed further.

clk insertion, SS, clock skew and clock-pin slew
    The tree was built on the new placement. At SS in function its earliest
    sink, a bus register, arrives at 348.3 ps (R14 334.1 ps) and its latest
    at 414.0 ps (407.0 ps). The skew figure is the ``clk`` tree in shift
    mode at SS, whose latest sinks are the sensor registers behind the test
    clock mux (484.3 ps, R14 478.2 ps), against an earliest sink 14 ps
    later than R14's. The slowest clock pin at TT is another bus register,
    ``u_bus/bus_out_data[70]`` (52.0 ps against 48.1 ps).

router peak
    The detailed router peaked at 29.9 GB against 29.3 GB, on 157 more
    cells. It was not analysed further.

ECO router peak
    R18's ECO window sessions routed 87 nets in three rounds, R14's 58 nets
    in two. R18's largest session peaked at 7.3 GB, R14's at 12.2 GB. The
    cause was not measured.

wall time
    R18 took 3 h 9 min against R14's 2 h 49 min. Its ECO routing took 25 min
    against 13 (three rounds with check sessions of about 5 minutes, against
    two of about 3), and its first 28 minutes shared the machine with the
    sign-off S15 at 4 jobs, its hand-off with the release sign-off S17. The
    share of each cause was not measured.
