Runs R12 and R13: release 1.2
=============================

R12 was ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a fresh clone
of 98fd07e, the commit that mends the miss port's release limit and the AXI
response valids, with ``build/`` linked to an empty folder
(``/var/cache/vam-rel3``). It ran from 10:11 to 12:09 and stopped in the ECO
stage. R13 is the same command in the same clone and folder after the ECO
stage's changes, so make rebuilt the design from the ECO stage on. Both its
starts stopped in the ECO routing, the second after the routing loop's
third attempt with 8 router markers left, so release 1.2 has no signed-off
database.

R12
---

The RTL change moved synthesis only a little (77,172 cells at placement
against R10's 77,280). A CI run, a gate-level and a mutant run and three
bench tasks shared the machine, so the stages took longer than R10's.

========================= ========== ============================================
stage                     ended      figures
========================= ========== ============================================
synthesis to scan         10:16      84 spare groups, 70 spare flops chained
placement                 10:26      77,172 cells, +20.6 ps setup at SS
tree and hold             10:38      30 far registers moved, 4,096 and 50 hold
                                     buffers (func, shift)
global route              10:49      82,113 cells, +6.3 ps setup at SS, 360 and
                                     5 hold buffers
detailed route            12:03      1 h 8 min, 0 violations, 29.5 GB peak
ECO repair                12:09      19 hold buffers (FF, func), four nets split
                                     in the slow session, 58 nets to route
ECO routing               12:09      stopped before routing
========================= ========== ============================================

The slow session split four 16-load nets of the bank queues, each with
a load over 288 ps::

    net12377 split: 288.1 ps at its farthest load, 8 of 16 loads to place12386_split
    net12344 split: 327.9 ps at its farthest load, 8 of 16 loads to place12353_split
    net12269 split: 308.9 ps at its farthest load, 8 of 16 loads to place12278_split
    net12297 split: 304.4 ps at its farthest load, 8 of 16 loads to place12306_split

and the routing session stopped on its first check::

    Error: eco.tcl, 29 place12353_split_net has neither wires nor a global route

In ``eco_slow_func.odb`` the nets of two copies (``place12353_split_net``
and ``place12278_split_net``) held no guide, and those of the other two 29
and 32. The split ran before ``global_route -start_incremental``, and the
incremental route gives guides only to nets changed after its start, so a
copy's net got one only where the repair changed it again. The inverter
copies that stopped release 1.1's first split in the same way had the same
cause. At 8473d47 the split comes after the start of the incremental route.

R13, first start
----------------

At 8473d47 make started from the ECO stage at 12:58. The sessions split the
same four nets, and every one of the 58 nets to route carried a global
route. The ECO routing's passes ended with 248, 34, 20 and 4 markers, and
then the router's end check stopped it::

    Error: bus_in_data[180] 1 pin not visited #guides = 5
    Error: bus_in_data[276] 1 pin not visited #guides = 3
    Error: checkConnectivity break, net bus_in_data[276]
    [ERROR DRT-0206] checkConnectivity error.

Neither net was among the 58. Both are bus inputs whose input buffers
(``input618``, ``input724``) stand at the west edge beside the hold buffers
that the fast session put on other bus inputs, so the router had rerouted
them while it cleared markers there and left a piece of each unconnected.
The routing loop already takes off the wires of a net whose pin has lost its
access point and routes again. At 665756e it does the same for the nets
that the end check names. The router prints those names on the console
only, so make keeps the ECO routing session's console in
``eco_console.log``, and the loop reads the lines that the failed attempt
added there.

R13, second start
-----------------

At 665756e make started again from the ECO stage (13:40 to 15:17, 1 h
37 min, 29.9 GB peak). The repair sessions and the first routing attempt
repeated the first start exactly, down to the two broken nets. The loop then
took their wires off and routed twice more:

======= ======================================= ==================================
attempt markers after the passes                end
======= ======================================= ==================================
1       248, 34, 20                             end check: ``bus_in_data[180]``
                                                and ``[276]`` broken
2       19, 19, 18                              end check: ``bus_in_data[178]``
                                                broken
3       27, 23, 24, 12, 12, then 8 in every     8 markers left
        later pass
======= ======================================= ==================================

::

    Error: eco.tcl, 122 8 router markers left by the ECO routing (/var/cache/vam-rel3/flow/reports/eco_drc.rpt)

Six of the eight markers (metal spacing, end-of-line keep-out and cut
spacing on M4 and V4, each reported twice) lie on ``bus_in_data[36]`` at its
port pin on the west edge (x = 0 to 0.096 um, y = 90.6 um), and two on
``net12377``, one of the split nets, at (173.0, 117.1) um on V5. So the stage
wrote no database, and R13 has no final database, GDS or sign-off.

Every failure of the ECO routing in R13 is on a bus input beside the west
edge. The fast session put 19 hold buffers on bus inputs there, next to
their input buffers, and the router reroutes the untouched bus nets nearby
while it clears the markers around them. It then either leaves a net
unconnected at its port pin or ends with markers at one. The window routing
of the trials X10 and X11, which holds every other net fixed, is the
candidate mend, and a hold repair that keeps its buffers off the port
column is another. Neither was run in R13.

What was not run
----------------

R12 and R13 reached no final database, so no sign-off, scan simulation,
hand-off or read-back ran on release 1.2's layout. The bench, coverage and
mutants of release 1.2 ran in CI at 766a8d8 and 38d4102 (17 passed, 0
failed each), and the gate-level runs of the bench passed on R12's
synthesized netlist (``signoff run --only gatesim``, 12 of 13 items, the
final netlist's item failing for want of a final database).

Trial X15: window routing on R13's ECO inputs
---------------------------------------------

X15 ran the window routing scripts then kept in ``runs/eco_window`` (trials
X10 and X11, :doc:`eco_route_time`) on a copy of R13's ``eco_slow_func.odb`` and its
three net lists, with the flow of e0670af, 4 threads, outside make::

    round 1: 58 nets routed, 3 markers on them
      {Corner Spacing} M3 55.1340 128.7790 55.1520 128.7790 {net:u_bank0/_0790_ net:clknet_leaf_156_clk_regs}
    round 2: 58 nets routed, 0 markers on them
    router markers: 0

The window sessions took 557 and 178 s (11.6 GB peak), the check sessions
294 and 282 s, and the stage 22 min 4 s. No bus net was broken or marked, since
the window session holds every other net fixed. The final stage on its
database then reported 82,504 cells, an SLVT share of 28.06%, no router
marker and +23.8 ps of setup at SS in the flow's own session. No GDS,
sign-off, scan simulation or hand-off ran on it. The same scripts, unchanged,
became the ECO stage's routing (``flow/eco.tcl`` and the scripts it starts).
