Routing and the first whole sign-off
====================================

R2 is the committed flow at commit 7747729 (bus pins on M4 every other track),
run with ``make gds`` and 8 threads from the floorplan on: placement P5,
clock trees, global routing, detailed routing, ECO, final stage and GDS. S1
is the whole ``signoff run signoff/vam.toml -j 12 --record`` on its result.

Placement and clock tree
------------------------

============================ ========== ==========
figure                       P4         P5
============================ ========== ==========
placed cells                 75,520     75,478
utilization                  52.17%     52.16%
function setup WNS (est.)    +73.3 ps   +62.6 ps
============================ ========== ==========

After the tree the ``clk`` registers' mean arrival was 389 ps (slow) and
223 ps (fast), ``axi_clk``'s 393 and 228 ps. Hold repair after the tree
stopped after 579 buffers (RSZ-0064) at -449 ps on the sensor registers' scan
data, as read in the flow's two-corner session. The repair at global route
brought the slow corner's hold to +11.2 ps. Setup at the slow corner read
-0.5 ps at global route after repair, with no overflow.

Detailed routing
----------------

The router ended with no marker after 13 passes in 44 minutes, at a peak of
39 GB (28,922 markers after the first pass, 258 after the fourth, 8 after the
eleventh). Wire length 729,640 um, 913,113 vias, nothing on M1, M8 or M9.
The bus pins were clean this time (compare R1 in :doc:`clock_tree`).

ECO stage
---------

Read at FF alone and in function mode with the routed parasitics, hold was
-0.5 ps. The ECO stage added 9 hold buffers and took the wires off 25 nets,
but its detailed route stopped after eight minutes with DRT-1231 on a pin
that the stage had not touched::

    [ERROR DRT-1231] Pin u_bank1/u_queue/entry\[3\]\[3\]$_DFFE_PP_/SE does not have access point

The final stage was therefore run by hand on the routed database
(``eco.odb`` copied from ``route.odb``), so S1 judges the layout without any
ECO. ``flow/eco.tcl`` now locks the cells already placed around its
detailed placement and, on DRT-1231, takes the named pins' nets off and
routes once more. That change has not been run.

Final stage (flow's own figures, extracted, both corners in one session)::

    die_um 326.16 x 218.16
    core_um 321.84 x 213.84
    cells 80599
    cell_area_um2 11235.3
    slvt_share_pct 28.10
    router_markers 0
    setup_wns_slow_ps 41.0
    hold_wns_slow_ps 2.7

Sign-off S1
-----------

S1 took 19 minutes. Every check ran. Apart from rows of ``signoff/pending``
that no longer matched a failure, it failed or left open these items::

    OPEN  structure    fail unread_input: 14 unread inputs not listed under [[allow]]: rls_old[0] ... rls_old[13]
    OPEN  electrical   fail slew/func/SS: 1 pins over; worst u_front/u_credits/_184_/A 0.3362 ns (at most 0.32)
    OPEN  slack        fail hold/func/SS: -0.004012 ns, bus_in_data[255] to u_bus/bus_out_data[255]$_DFF_P_/D; 3 of 27215 endpoints miss
                       fail hold/func/TT: -0.00053 ns; fail hold/func/FF: -0.000504 ns, scan_in[0] to u_bank2/word[212]$_DFFE_PP_/SI
                       fail hold/shift/SS: -0.003613 ns; fail hold/shift/TT: -0.006979 ns
                       fail hold/shift/FF: -0.024247 ns, u_bank0/south_miss_tag[5]$_DFFE_PP_/QN to u_sensor/reading[2]$_DFF_P_/SI; 15 endpoints miss
    OPEN  ir           fail drop/VSS: 4.7487 % (at most 2), 33.2 mV at u_bank2/u_ram0/u_macro
                       fail drop/VDD: 4.687 % (at most 2), 32.8 mV at u_count/u_ram5/u_macro
    OPEN  clocks       fail slew/func/TT: 98.257 ps (at most 60), u_bus/bus_out_data[178]$_DFF_P_/CLK; 6 of 12150 pins over

Passed on the routed layout: placement, macros, grid, routing (no marker,
no open or short), antenna (the kit has no antenna rules), drc (146 of 726
windows), lvs, parasitics, corners, sdc, constrained, exceptions, gatesim on
the synthesized and the final netlist, equiv, rtl (2 of 40,337 points,
``axi_bresp[0]`` and ``axi_rresp[0]``, rest on 20,000 random cycles),
crossings, power (154.7 mW) and VDDS's drop. Setup slack was +41.0 ps, the
worst hold -24.2 ps.

The 14 unread inputs are the page bits of ``rls_old``: a release decrements
the count of a segment, and its page is not needed. They are listed under
``[[allow]]`` with that reason, and ``signoff/pending`` was rewritten to the
remaining misses before S2.

Causes and next steps
---------------------

- Hold: the ECO stage repairs only function mode at FF. The shift-mode misses
  at FF end on the sensor registers' scan data, and the slow-corner misses on
  the bus's input-to-register path; neither view is one that the ECO stage
  reads. The ECO needs both modes and all three corners. The paths have not
  been analysed further.
- Clock slew: the six pins over 60 ps at TT are bus output registers behind
  the bus clock gate. The cause (leaf load or wire) has not been analysed.
- IR drop: the worst points lie at macros far from a bump of their net
  (u_bank2/u_ram0 at the west edge, about 50 um from the first VSS strap at
  x = 63 um, and the count macros). The drop is more than twice the limit, so
  the grid above M6 and the feed points need to be denser.
- The picture of the final layout is ``runs/final.png``.

Sign-off S2
-----------

S2 is the same whole run on the same layout after the ``[[allow]]`` entry and
the rewritten ``signoff/pending`` (commit a8f623b), again with ``--record``
(``runs/signoff.csv``). It took 19 minutes and ended::

    SIGNOFF OPEN vam (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

Its figures equal S1's: setup slack +41.0 ps, hold -24.2 ps, power 154.7 mW
(126.8 mW of it the macros' Liberty power and the specification's macro
power), drop 4.75%, clock-pin slew 98.3 ps, port skew 25.5 ps, utilization
52.83%, 0 router and 0 judged DRC markers (69,462 markers of the 17 rules
that stock blocks break too are not judged).
