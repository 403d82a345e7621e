Run R9: first release 1.1 run, stopped in the ECO stage
=======================================================

R9 was the first ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` of
release 1.1, from a fresh clone of 1371adb with ``build/`` linked to an empty
folder (``/var/cache/vam-rel``). It added the spare cells, the clock gate
views, the tree and hold changes of :doc:`tree_and_hold` and the ECO stage's
stop on router markers. It ran from 14:44 to 17:38, and the ECO stage then
stopped it as it should, with 156 router markers left, so no final database,
GDS or sign-off came from it.

Stages
------

========================= ========== ============================================
stage                     ended      figures
========================= ========== ============================================
synthesis to scan         14:48      84 spare groups, 72 spare flops chained,
                                     12 removed (no ``clk`` register in 25 um)
placement                 14:57      77,280 cells, +103.6 ps setup at SS
tree and hold             15:09      32 far registers moved; 4,029 function and
                                     111 shift hold buffers
global route              15:09      82,226 cells, +18.1 ps setup at SS; 213
                                     function and 16 shift hold buffers
detailed route            16:05      55 min, 0 violations, 29.3 GB peak
ECO repair                16:08      one far register moved (30.7 um), 15 nets
                                     to route
ECO routing               17:38      three attempts, stopped with 156 markers
========================= ========== ============================================

The tree stage's far-register move left one register that later
legalization pushed just past the limit. The ECO stage's own move found
``u_bank3/ram_write_data[74]`` 30.7 um from ``clknet_leaf_442_clk_regs``.

ECO routing
-----------

The first two attempts ran the whole-die passes (12 and 13 min each, 112 and
78 markers after the first attempt's two passes) and stopped in their third
pass on a pin that had lost its access point::

    [ERROR DRT-1231] Pin u_count/bank\[1\].u_bank/slot\[4\]$_SDFF_PP0_/SI does not have access point
    attempt 1: wires of u_sensor/_011_ taken off for u_count/bank\[1\].u_bank/slot\[4\]$_SDFF_PP0_/SI
    [ERROR DRT-1231] Pin u_sensor/started_mode$_SDFF_PP0_/SI does not have access point
    attempt 2: wires of net19365 taken off for u_sensor/started_mode$_SDFF_PP0_/SI

The third attempt ran 64 passes and ended at 156 markers, and the new check
stopped the stage::

    Error: eco.tcl, 88 156 router markers left by the ECO routing (/var/cache/vam-rel/flow/reports/eco_drc.rpt)

``flow/markers.py`` on that report::

    rule                         M1     M2
    Metal Spacing                78     78
    sources: clock+supply 94, signal+supply 36, cell+clock 10, clock 8, signal 6, cell+signal 2
    busiest 20 um squares: (0, 120) 60, (140, 100) 34, (160, 100) 10

Every marker is a spacing item at a pin, a few tens of nanometres on a side.
Most lie between VDD or VSS rails and clock nets that carry the tree's
non-default rule (double spacing): the ``axi_clk`` delay chain at the west
edge (now between x = 5.7 and 16 um, see :doc:`tree_and_hold`), the ``clk``
root buffers and the sensor clock near the sensor. None of these nets was
changed by the ECO repair. The 36 nets with a non-default rule are all clock
nets (``CTS_NDR_0`` to ``CTS_NDR_5``). The detailed route had left them with
0 violations, so the ECO router judges these pins differently from the first
route. R7's ECO routing, with the delay chain stacked at the core edge,
ended at 0. R8's ended at 228 markers on the same chain.

The router peaked at 30.3 GB (``time -v``), and the run took 2 h 54 min up to
the stop.

Trial N1
--------

N1 ran R9's ECO routing session once more on R9's ``eco_slow_func.odb`` and
net lists (folder ``/var/cache/vam-ndr``, flow of 1371adb, 8 threads) with
the non-default rule taken off the 36 clock nets before routing, and nothing
else changed::

    nets to route: 15
    non-default rules cleared: 36
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 0.

============================== ================ ================
figure                         R9               N1
============================== ================ ================
attempts                       3 (two DRT-1231) 1
markers after passes 0 and 1   112, 78          34, 0
markers at the end             156              0
wall time of the session       1 h 30 min       25 min 36 s
peak memory                    30.3 GB          29.7 GB
============================== ================ ================

The ECO stage now takes the rule off before it routes. N1's database went no
further: the final stage, sign-off and the hand-off were not run on it, and
which untouched nets its routing changed was not compared.

The stop itself worked as planned: no ``eco.odb``, final database or GDS
was written for R9. Not done: ``ECO_KEEP_MARKERS=1`` on R9, which reruns the
whole ECO stage (its setting is part of the stage's stamp) and would give
sign-off a database to measure the miss on.
