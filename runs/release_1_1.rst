Release 1.1 against release 1.0
===============================

The table sets the figures of sign-off S10 on release 1.1's database (runs
R10 and R11, :doc:`release_run_r10`) beside those of S8 on release 1.0's
(run R7, :doc:`closure`). It is written by ``runs/compare_releases.py`` from
``runs/reports/S8_report.json``, ``runs/reports/S10_report.json`` and
``runs/release_facts.toml``::

    python3 runs/compare_releases.py runs/reports/S8_report.json runs/reports/S10_report.json \
        runs/release_facts.toml runs/release_figures.rst

.. include:: release_figures.rst

Release 1.1's wall time is R10's from the empty folder to its routed
database (1 h 17 min) plus R11's from the ECO stage to the end of the
hand-off read-back, the two parts that a single run would take.

Causes of the changes over 2%
-----------------------------

The RTL, synthesis, floorplan and power grid are release 1.0's. Placement
onward differs: the spare groups take 0.90% of the cell area, the tree
stage moves far registers off branch nets and places the ``axi_clk`` delay
chain afresh, hold repair picks its port reference after the parasitics, and
the ECO stage splits four slow nets. No path below was traced through both
databases stage by stage, so each cause names what the reports show.

setup, function, SS
    The worst path starts at ``u_count/side_valid`` in both releases and now
    ends at ``u_count/bank[4].u_bank/slot[20]`` instead of
    ``u_bank0/dec_seg[9]``. The placement around the count store's side
    lane differs with the spare groups.

setup, function, FF
    The worst path is the same, ``bus_in_valid`` to the enable of the bus
    clock gate. Whether its 19.7 ps gain lies in the gate's clock arrival or
    in the input's buffering was not traced.

hold, function, SS and FF
    Both are 0.2 ps moves on paths from a bus input into a bus register,
    which hold repair leaves just above its 5 ps margin in either release.

drop on VDD and VSS
    The worst VDD point is at the same macro clock buffer
    (``clkbuf_macro_23``, placed 1.4 um from S8's), at 9.38 mV instead of
    10.6 mV. The worst VSS point moved from that buffer to
    ``clkbuf_macro_19`` at the north banks (8.71 mV, S8 7.91 mV).
    The power is the same within 0.1%, so the change is local, in the cells
    placed around those buffers. The drop was not analysed further.

clock skew
    The figure is the ``clk`` tree in shift mode at SS, whose latest sinks
    are the sensor registers behind the test clock mux (491.4 ps, S8
    490.2 ps). Its earliest sink, a bus register, arrives 12.6 ps later
    than in S8 (343.7 ps, S8 331.1 ps), so the spread fell by 11.4 ps.

clock-pin slew, TT
    The ECO stage split the bus clock leaf that gave 64.9 ps in S9. The
    worst pin is now another bus register at 47.7 ps.

spare cells
    New in release 1.1: 84 groups of ten cells, less the 12 flops that had
    no ``clk`` register within 25 um.

wall time
    The scan capture simulation (14 min in R11) and the early models and
    their read-back are new, and the ECO routing of R11's 54 nets took
    29 min 34 s. R11 also shared the machine with a CI run and the release
    sign-off S11 for most of its last hour, and its sign-off took 19 min 37 s
    against S8's 17 min. R10 reached its GDS in 1 h 47 min, where R7
    took 2 h. The share of each cause was not measured.
