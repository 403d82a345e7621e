Associativity and size
======================

The specification accepts 4 to 8 ways, that is 16 to 24 SRAM macros, and
sizes the block at 24 SRAM macros and about 50,000 cells. Only 8 ways gives
the 24 macros, so ``WAYS`` stays at 8 in ``vam_pkg``. The cell counts of the
specification are estimates, and the plan now carries the synthesized count
of every unit in their place. No logic was added or taken out to move the
count.

Cells by unit
-------------

The flow's synthesis keeps the unit hierarchy (``SYNTH_HIERARCHICAL`` with
no minimum size to keep, in ``flow/config.mk``), so its statistics report
gives the count of every unit directly. The figures of the table come from
the synthesis of run R3, on the RTL of 9df37bb. A second ``make synth`` of
the same RTL, in a separate build folder at 4 threads, gave the same report
(76,622 cells). W1 is that synthesis with ``WAYS`` set to 4 in a copy
of the RTL. Buffers and ties are left out of the fourth column, and the
estimates are those of the specification's unit table.

=============================== ========== ======== =========== ====== ===========
unit                            estimate   cells    without     flops  cells at
                                                    buffers            4 ways (W1)
=============================== ========== ======== =========== ====== ===========
front end (``u_front``)         4,000      5,942    5,363       1,032  5,969
map banks (``u_bank0-3``)       4 x 6,500  38,932   35,472      6,296  29,868
south queue (``u_south``)       4,500      9,527    8,863       1,617  9,709
count store (``u_count``)       7,000      14,081   12,388      1,991  13,862
victim picker (``u_picker``)    3,000      5,359    5,061       517    5,261
register block (``u_regs``)     3,000      2,043    1,874       363    2,043
sensor control (``u_sensor``)   300        110      104         37     110
bus stage (``u_bus``)           600        579      579         289    579
reset (``u_reset``)                        30       21          8      30
top level                                  19       10                 19
total                           48,000     76,622   69,735      12,150 67,450
=============================== ========== ======== =========== ====== ===========

Bank 0 has 9,697 cells and banks 1 to 3 have 9,745 each. The 24 macros and
the sensor are not counted.

Most of the excess over the estimate is storage that does not scale with
the ways. ASAP7 has no enable flop, so every stored bit takes a flop, a hold
mux and its share of the read mux. The eight-entry request queue of a bank is
3,712 cells at 8 ways and at 4, the front end's completion queue 4,168, the
south queue's miss and writeback queues 3,337 and 2,503, and the eight count
banks 1,578 to 1,619 each. Four ways save 2,230 to 2,278 cells a bank, 9,172
(12%) in all, and halve the capacity of the cache. An earlier sweep (S1, RTL
of c3d24de) gave 79,236, 71,921 and 68,056 cells at 8, 6 and 4 ways.

After placement (P4) the units held: banks 9,393 to 9,444 each, count store
12,794, south queue 9,138, front end 5,516, victim picker 5,098, register
block 1,970, bus stage 658, sensor control 106, reset 21, and 2,523 buffers
at the top level.

Hierarchical and flat synthesis
-------------------------------

The counts above are those of the netlist that the flow places. Each unit is
mapped on its own, so constants, unused outputs and repeated logic are not
optimized across a unit's ports. W2 ran the same synthesis flat
(``SYNTH_HIERARCHICAL=0``, same libraries, threshold voltages and dont-use
list) on the RTL of 9df37bb:

================================ ============ ========
figure                           R3           W2, flat
================================ ============ ========
cells                            76,622       67,354
cells without buffers and ties   69,735       61,550
flops                            12,150       12,127
cell area in synthesis (um2)     10,033       8,981
================================ ============ ========

The flat netlist has 9,268 cells (12%) fewer. Only its flops keep their unit's
name, so the difference cannot be split by unit. The flow's SDC names a pin
inside the sensor control (``u_sensor/u_mux/u_mux/Y``), so W2 stopped when the
flow first read the constraints, and it was not placed.

Area against the specified size
-------------------------------

The specified size is taken as the area of its 24 macros and 50,000 cells at
the design's own 0.139 um2 a cell, which is S4's cell area of 11,237.2 um2
over 80,661 cells (taps, fill and decaps left out). The macro areas come from
the LEF sizes, 16.72 x 84 um for a map macro and 8.36 x 33.6 um for a count
macro. Four ways were not placed, so their cell area is R3's cell area scaled
by the synthesized count of W1. The sensor (97.8 um2) is left out of every
column.

======================== ================ ================ ================
area (um2)               8 ways, S4       specified size   4 ways, estimate
======================== ================ ================ ================
map macros               22,472 (16)      22,472 (16)      11,236 (8)
count macros             2,247 (8)        2,247 (8)        2,247 (8)
cells                    11,237           6,966            9,892
total                    35,956           31,685           23,375
against the specified    +4,271 (+13%)                     -8,310 (-26%)
======================== ================ ================ ================

Eight ways come nearer the specified size than four and are the only
setting with the specified 24 macros. Six ways would need three macros a
bank, which the floorplan of facing pairs does not hold. ``WAYS`` therefore
stays at 8, and the size item is closed. The size check of S4 passed with
the synthesized count.
