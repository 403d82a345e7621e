Runs R12 and R13: release 1.2
=============================

R12 was ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a fresh clone
of 98fd07e, the commit that mends the miss port's release limit and the AXI
response valids, with ``build/`` linked to an empty folder
(``/var/cache/vam-rel3``). It ran from 10:11 to 12:09 and stopped in the ECO
stage. R13 is the same command in the same clone and folder after the ECO
stage's changes, so make rebuilds the design from the ECO stage on. Its
first start stopped in the ECO routing, and its second start runs with the
routing loop's retry.

R12
---

The RTL change moved synthesis only a little (77,172 cells at placement
against R10's 77,280). A CI run, a gate-level and a mutant run and three
bench tasks shared the machine, so the stages took longer than R10's.

========================= ========== ============================================
stage                     ended      figures
========================= ========== ============================================
synthesis to scan         10:16      84 spare groups, 72 spare flops chained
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
