Yotei-VAM integration notes
===========================

Yotei-VAM is handed to chip integration as one hard block, ``vam``, built flat
in ASAP7 with 16 map macros, 8 count macros and the thermal and droop sensor
at its center. The top sees a rectangle with signal pins on all four edges,
power pins on M9, two clocks that rise together, two synchronous resets, eight
scan chains and a 288-bit bus that passes from west to east through one
register stage. What happens at the ports and registers is specified in the
interface document (Yotei-VAM interface), and the structure and its margins
in the design plan (Yotei-VAM design plan).

Every figure names the run that made it. Run R18 is the routed database of
release 1.3, which sign-off S16 judged. Its pin, bump and sensor positions
are those of release 1.0's run R6: R18's DEF gives the pin counts, layers and
spans of the table below, the sensor's place and the bump sites of
``pdn_sources.rpt`` are the floorplan and grid scripts' own, and neither
script has changed since R6. The clock figures were read from R18's final
database and its extracted parasitics by ``make clock-figures``
(``tests/clock_figures/run.sh``), one corner in each OpenSTA session.

Outline and pins
----------------

The block is a rectangle of 326.16 x 218.16 um (71,155 um2) with its origin at
the lower left corner, and the core sits 2.16 um inside the die on every side
(run R18). The long side runs east-west. Signals inside the block are routed
on M2 to M7, and M8 and M9 carry only the power mesh, so the top routes no
signal over the block.

Signal pins are placed by edge and interface (run R18). The positions are in
block coordinates, along the edge. The abstract LEF holds every pin with its
shape.

.. list-table::
   :header-rows: 1
   :widths: 8 7 43 8 10 24

   * - edge
     - pins
     - ports
     - layer
     - pitch
     - span
   * - north
     - 233
     - host write, relocation, segment supply, completion, victim, sensor
       sideband, ``clk``, ``rst_n``
     - M5
     - 0.096 um
     - x = 134.32 to 218.12 um
   * - south
     - 237
     - miss request, writeback, release, test
     - M5
     - 0.096 um
     - x = 141.52 to 198.16 um
   * - west
     - 145
     - even bits of ``bus_in_data``, ``bus_in_valid``
     - M4
     - 0.192 um
     - y = 87.18 to 114.83 um
   * - west
     - 144
     - odd bits of ``bus_in_data``
     - M6
     - 0.128 um
     - y = 87.18 to 105.49 um
   * - west
     - 108
     - AXI4-Lite, ``axi_clk``, ``axi_rst_n``
     - M6
     - 0.128 um
     - y = 115.34 to 129.04 um
   * - east
     - 145
     - even bits of ``bus_out_data``, ``bus_out_valid``
     - M4
     - 0.192 um
     - y = 87.18 to 114.83 um
   * - east
     - 144
     - odd bits of ``bus_out_data``
     - M6
     - 0.128 um
     - y = 87.18 to 105.49 um

``clk`` is at x = 163.50 um on the north edge and ``axi_clk`` at y = 119.31 um
on the west edge. The test ports (``test_mode``, ``scan_en``, ``scan_in``,
``scan_out``) lie together at x = 182.5 to 184.1 um on the south edge. The bus
input and output pins of one bit face each other across the block at the same
height.

Power
-----

The block has three supply pins, all on M9: ``VDD`` and ``VSS`` at 0.7 V and
0 V, and the sensor rail ``VDDS`` at 0.7 V. Every standard cell and SRAM macro
is on ``VDD`` and ``VSS``. ``VDDS`` feeds the sensor alone, and the sensor's
ground joins the common ``VSS``.

M8 and M9 are covered by alternating ``VDD`` and ``VSS`` straps, 1.4 um wide
with a pair every 5.0 um (M9 vertical, M8 horizontal). ``VDD`` straps on M9
are centered at x = 3.053 um and every 5.0 um after it, and ``VSS`` straps
2.5 um from them. The top connects to the M9 straps only, through bump pads
of 16 um on a lattice of 50 um for each net (run R18):

========= =========================================== ======
net       bump centers (um)                           bumps
========= =========================================== ======
``VDD``   x = 38.053 + 50 i (i = 0 to 5),             28
          y = 9.083 + 50 j (j = 0 to 4), without the
          two ``VDDS`` sites
``VSS``   x = 13.053 + 50 i (i = 0 to 6),             28
          y = 34.083 + 50 j (j = 0 to 3)
``VDDS``  (138.053, 109.083) and (188.053, 109.083)   2
========= =========================================== ======

The block's drop analysis takes the straps of each pad's net under the pad as
ideal sources, so the top must place its pads at these sites, and the figures
below hold for that arrangement. The two ``VDDS`` bumps sit on sites of the
``VDD`` lattice beside the sensor. Under each of them the M9
straps are ``VDDS``, one M8 strap carries ``VDDS`` from one bump to the other,
and the M7 strap over the sensor takes it down to the sensor's pins on M6.
Each piece keeps 1 um from the ``VDD`` around it, and no via joins the two
rails. The top must feed ``VDDS`` from its own supply and never join it to
``VDD``. The sensor draws 0.4 mA (0.28 mW) from ``VDDS``.

The specification allows 2% static drop (14 mV) on ``VDD`` and on ``VDDS``.
Because the drops of the block and of the top add, the limit is shared. The
block's figure counts from the bump pads inward, and the top keeps the rest
of the 2% for the package, the bumps and any redistribution above M9:

========== ==================== ======================
net        block, run R18 / S16 left for the top
========== ==================== ======================
``VDD``    1.92% (13.43 mV)     0.08% (0.57 mV)
``VSS``    1.33% (9.34 mV)      0.67% (4.66 mV)
``VDDS``   0.49% (3.45 mV)      1.51% (10.55 mV)
========== ==================== ======================

The block's drop was computed at 155.1 mW (the workload run at TT, sign-off
S16), of which 126.8 mW are in the SRAM macros. Release 1.2 (S12) read 1.37%
on ``VDD`` and 1.35% on ``VSS``, release 1.1 (S10) 1.34% and 1.24%, release
1.0 (S6) 1.51% and 1.13%. The share left for the top follows the block's
figure of the run that is handed off.

Clocks
------

``clk`` has a period of 1.176 ns (850 MHz). ``axi_clk`` has twice that period
(425 MHz) and comes from the same source, so every rising edge of ``axi_clk``
coincides with a rising edge of ``clk`` at the ports. Every path between the
two clocks is a register-to-register path timed by STA. ``sns_clk`` is made
inside the block by dividing ``clk`` by 16 (50% duty cycle) and is not a port.
In test mode a clock mux puts ``clk`` in its place. In scan shift both clock
ports carry a 100 MHz test clock.

The insertion delay below is the arrival of the rising edge at each sink from
the clock port, taken midway between the early and the late arrival under the
5% derate of the mode's constraints. The sinks are the register clock pins and
the macro clock pins of each tree. The clock gate of the bus stage and the
divider's top bit, which is the root of ``sns_clk``, are left out. Skew is the
latest sink less the earliest. Run R18, function mode:

=========== ====== ====== ======== ======== ======== ======
clock       corner sinks  min (ps) mean     max      skew
=========== ====== ====== ======== ======== ======== ======
``clk``     SS     12,138 348.3    373.6    414.0    65.6
``clk``     FF     12,138 196.3    218.9    265.8    69.6
``axi_clk`` SS     108    426.4    428.8    430.2    3.7
``axi_clk`` FF     108    248.4    250.2    251.5    3.1
``sns_clk`` SS     19     615.1    618.3    619.8    4.7
``sns_clk`` FF     19     342.9    345.1    346.2    3.3
=========== ====== ====== ======== ======== ======== ======

The ``clk`` sinks are 12,106 registers, 72 of them spare flops, and the clock
pins of the 24 SRAM macros (32 pins). The ``sns_clk`` sinks are the 18 sensor
registers and the sensor's clock pin, and their insertion delay includes the
``clk`` tree up to the divider. In scan shift the ``clk`` tree also takes the
sensor domain through the test clock mux (12,158 sinks). Its mean is 373.8 ps
at SS and 219.0 ps at FF, and its latest sinks are the sensor registers at
484.3 ps (SS) and 279.9 ps (FF). ``axi_clk`` reads the same in both modes.
Release 1.2's run R14 had 12,125 ``clk`` sinks with a mean of 366.1 ps at SS
and 215.5 ps at FF and a skew of 72.9 and 75.4 ps, release 1.1's run R11
12,127 sinks with a mean of 373.5 and 219.1 ps and a skew of 65.4 and
79.0 ps, and release 1.0's run R6 12,055 sinks with a mean of 372.0 and
218.6 ps and a skew of 83.4 and 84.2 ps.

The flow and ``make clock-figures`` read clock gate views in which the rising
edge passes with ``scan_en`` at 1, so the shift figures include the 288 bus
data registers behind the bus clock gate.

Phase between ``clk`` and ``axi_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two trees meet in the register block. A crossing pair is an ``axi_clk``
register and a ``clk`` register joined by logic in either direction. The
phase of a pair is the ``clk`` arrival at its ``clk`` register less the
``axi_clk`` arrival at its ``axi_clk`` register, both from aligned port edges.
Run R18, function mode:

========================== ====== ====== ======== ======== ======== ======== ========
direction                  corner pairs  min (ps) mean     max      setup    hold
                                                                    slack    slack
========================== ====== ====== ======== ======== ======== ======== ========
``axi_clk`` to ``clk``     SS     2,681  -55.8    -48.6    -43.5    +182.2   +133.9
``axi_clk`` to ``clk``     FF     2,681  -32.6    -29.5    -25.6    +590.8   +71.5
``clk`` to ``axi_clk``     SS     73     -50.4    -47.0    -44.1    +641.5   +62.7
``clk`` to ``axi_clk``     FF     73     -31.7    -28.5    -24.4    +856.8   +22.6
========================== ====== ====== ======== ======== ======== ======== ========

``axi_clk`` therefore reaches the crossing registers about 49 ps (SS) and
30 ps (FF) after ``clk``. The slack columns are the worst of the paths between
the crossing registers, with the specification's uncertainty and derate
already taken.

The top must deliver the two rising edges together at the ports. Any offset
between them adds to the phase above. An ``axi_clk`` edge that comes late
takes setup from the paths into ``clk`` and hold from the paths into
``axi_clk``, and one that comes early does the opposite, so the crossings
allow:

=========== ============================= =============================
corner      ``axi_clk`` early by at most  ``axi_clk`` late by at most
=========== ============================= =============================
SS          133.9 ps                      62.7 ps
FF          71.5 ps                       22.6 ps
=========== ============================= =============================

The top must keep the ``axi_clk`` port edge within 71.5 ps before and 22.6 ps
after the ``clk`` port edge (run R18; release 1.2 allowed 62.0 and 30.4 ps,
release 1.1 67.9 and 36.3 ps, release 1.0 62.6 and 35.2 ps).
In scan shift the hold side is the same and setup has nearly the whole 10 ns
period.

Resets
------

Both resets are synchronous to their clocks and active low. Neither has an
asynchronous path, and the top must meet their port budgets like any other
input.

=============== =========== ================================ ==========================
port            clock       resets                           minimum length
=============== =========== ================================ ==========================
``rst_n``       ``clk``     the core and the sensor domain   48 ``clk`` cycles
``axi_rst_n``   ``axi_clk`` the AXI4-Lite side and the       4 ``axi_clk`` cycles
                            ``clk`` side of the register
                            transfer
=============== =========== ================================ ==========================

The ``rst_n`` length covers the port register and the reset tree, the first
cycle, in which the divider is cleared, and two ``sns_clk`` periods for the
sensor registers. What the readys, the valid outputs and the AXI4-Lite
responses do in a reset, and what becomes of the transfers in flight, is
specified in the interface document (Yotei-VAM interface, Resets). The bus
stage and the AXI4-Lite transfer logic are not reset by ``rst_n``.

A core reset discards the map cache, the counts, the open and buffered
segments and every request in flight. Before ``rst_n`` is asserted, software
must bring the block to rest:

1. Clear ``CTRL.INTAKE``.
2. Write ``COMMAND.FLUSH``.
3. Wait until ``STATUS`` shows ``FLUSH_DONE`` set, ``QUEUED`` clear and
   ``OUTSTANDING`` clear.

After the reset the block clears every map and count word in 256 cycles with
``STATUS.INIT`` set. Software may then restore counts and closed flags
through ``COUNT_SEG`` and ``COUNT_DAT`` before it sets ``CTRL.INTAKE``.

Scan
----

Every register is a scan register. The chains are stitched by location after
placement, and chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``.

===== =========== ===========
chain clock       length
===== =========== ===========
0     ``clk``     1,736
1     ``clk``     1,738
2     ``clk``     1,726
3     ``clk``     1,727
4     ``clk``     1,728
5     ``clk``     1,731
6     ``clk``     1,739
7     ``axi_clk`` 108
===== =========== ===========

The lengths are those of run R18: 12,161 registers and 72 spare flops, each
spare chained after its nearest ``clk`` register (release 1.2's run R14 had
12,150 registers and 70 spare flops, release 1.1's run R11 12,150 and 72, and
release 1.0 had 1,721 on each of chains 0 to 5 and 1,716 on chain 6). The
sensor registers are on the ``clk`` chains and shift through the test clock
mux. In scan shift both clock ports carry a 100 MHz test clock with
``test_mode`` and ``scan_en`` held at 1, and every port has 3,000 ps outside
of the 10 ns period. In function both test inputs are held at 0.

Port budgets
------------

The port delays are counted from the mean clock arrival at the block's
registers, so each budget holds when the top clocks its register at the other
end of the path at the block's mean insertion delay (``clk`` 373.6 ps at SS
and 218.9 ps at FF, ``axi_clk`` 428.8 ps and 250.2 ps, run R18). A top register
clocked later than that takes the difference out of the budget. With 35 ps of
setup uncertainty the function mode leaves:

============================= ================ ========================
interface                     outside          inside
============================= ================ ========================
north, in and out             530 ps           611 ps
south map-paging, in and out  470 ps           671 ps
pass-through bus, both ends   650 ps           491 ps
AXI4-Lite, in and out         1,176 ps         1,141 ps of the
                                               2,352 ps cycle
============================= ================ ========================

The block's constraints assume that every input is driven by a
``BUFx2_ASAP7_75t_R`` and that every output drives 10 fF. Every ready output
comes from a register, and no path runs from a north input to a north
output, because the two budgets together leave about 80 ps. For the same
reason the top must not drive a north input from a north output through
logic alone.

Pass-through bus
----------------

``bus_in_valid`` and ``bus_in_data[287:0]`` enter on the west edge and leave
as ``bus_out_valid`` and ``bus_out_data[287:0]`` on the east edge exactly one
``clk`` cycle later. The stage has no ready and no reset. ``bus_out_valid``
follows ``bus_in_valid`` at all times, also while ``rst_n`` is low, so no beat
is lost in a core reset. ``bus_out_data`` changes only after a cycle with
``bus_in_valid`` high, since the 288 data registers sit behind one clock gate
enabled by ``bus_in_valid``. Both ends have 650 ps outside.

Sensor keep-out
---------------

The sensor (8.046 x 12.150 um) is placed at (159.030, 103.008) um (run R18),
so its center is at (163.053, 109.083) um, within 0.03 um of the center of
the outline. No cell lies within 5 um of it, in the box from (154.030, 98.008)
to (172.076, 120.158) um. Its view obstructs M1 to M5 over the macro, so no
signal is routed over it below M6. Its ``VDDS`` region is described under
Power. All of this lies inside the block, and the top's only duty there is to
place the two ``VDDS`` bumps and keep ``VDD`` off them.

Spare cells
-----------

The flow places groups of spare cells over the standard-cell area, so that a
late fix can be made in the metal layers alone. Release 1.0's database holds
none. The figures below come from the final database of run R18. Every group
is one row of ten RVT cells, 4.806 um wide:

====== ======================= ==========================================
kind   cell                    use
====== ======================= ==========================================
tie    ``TIELOx1_ASAP7_75t_R`` holds every logic input of the group low
inv    ``INVx2_ASAP7_75t_R``   inversion, or the select of the mux
buf    ``BUFx2_ASAP7_75t_R``   repeater or delay
nand2  ``NAND2x1_ASAP7_75t_R``
nor2   ``NOR2x1_ASAP7_75t_R``
aoi22  ``AOI22x1_ASAP7_75t_R``
oai22  ``OAI22x1_ASAP7_75t_R``
mux2   ``AO22x1_ASAP7_75t_R``  2:1 mux with the group's inverter on the
                               select
xor2   ``XOR2x2_ASAP7_75t_R``
flop   ``SDFHx1_ASAP7_75t_R``  register, on a scan chain
====== ======================= ==========================================

The core is divided into 12 by 8 squares of 26.82 x 26.73 um, and each square
with a free row span at least a group wide takes one group near its center. No
group lies on a tap column, within 2 um of a macro, in the blockages between
back-to-back macros or in the sensor's 5 um halo, so the 12 squares over
macros have none. A group is named by its square, and its cells are
``spare_COLUMN_ROW_KIND`` (column 0 to 11 from the west, row 0 to 7 from the
south). R18 has 84 groups with 828 cells (104.6 um2, 0.90% of the standard
cell area). The 12 groups at both ends of the bus channel (columns 0, 10 and
11 of row 3, columns 0 and 11 of row 4) and in the channels of the north map
banks (column 0 of row 6, columns 0, 2, 3, 8, 9 and 11 of row 7) have no
flop, because no ``clk`` register lies within 25 um of them, so R18 has 72
spare flops. Release 1.2's R14 had 70, because the placement of its RTL also
left groups 1_3 and 11_6 without a register within reach, and release 1.1's
R11 had 72.

Every spare cell is placed FIXED. The logic inputs of a group are tied low
through the group's tie cell, and the gates' outputs are left open. The gates
and the tie cell are marked do-not-touch, so that no repair sizes, removes or
uses them. Each spare flop has its clock pin on the ``clk`` tree like the
registers around it, its ``SE`` on ``scan_en`` and its ``D`` tied low, and
its ``QN`` drives the next scan input of its chain through a ``BUFx2`` of its
own (``chain_buffer_spare_COLUMN_ROW_flop``) over a net marked do-not-touch.
On R18's final database the spare flops' clock pins lay a median 5.8 um and
at most 50.1 um from the clock buffer that drives them (R14: 6.7 and
44.9 um, R11: 5.5 and 34.4 um).

``make spares`` reads the final database in ``FLOW_DIR`` and writes
``build/flow/reports/spares.tsv``, one line for every spare cell with its
kind, name, cell, center and orientation in um, and for a flop the clock
buffer that drives it and the distance to it. It stops on a spare cell that is
not FIXED, a gate that is not marked or that drives a net, a group that lacks
one of its gates and a flop that is not clocked by ``clk`` or not on a chain.
It also gives the largest Manhattan distance from a logic cell's center to the
nearest spare of each kind. On the same database every logic cell lay within
28.4 um of a spare gate of every kind and within 66.7 um of a spare flop.

A metal-only change takes the spares nearest to the logic that it changes.
For a gate, the inputs that it needs are taken off the group's tie net and
wired to their drivers, and its output is wired to its loads. Inputs that it
does not need stay on the tie net. For a flop, ``D`` is taken off the tie net
and wired to the new logic, and the new loads are added to ``QN``. The flop
keeps its clock, ``SE`` and chain connections, so the chain lengths above do
not change. The change clears the do-not-touch mark of every cell and net
that it rewires. It leaves the outline, the pins and the LEF as they are, and
the hand-off files are written again from the changed database.

Estimates
---------

The kit gives the two SRAM macros a single typical view, which every corner
reads. The constraints derate them by 10% instead of 5% to allow for that.
Every figure that rests on that view is an estimate:

- setup and hold of the paths to and from the macros at SS and FF
- the arrivals at the macro clock pins in the clock figures
- the macro power, which is the specification's figure added to the power of
  the macro's view, and with it the block's power and static drop

The sensor's views carry the analog team's single figures at every corner
and get the same 10% derate.

Hand-off files
--------------

``make handoff`` writes the hand-off views from the final database in
``FLOW_DIR`` (``build/flow``) into ``HANDOFF_DIR`` (``build/handoff``).
``CORNER`` stands for ``slow``, ``typical`` and ``fast``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``final.gds``
     - layout
   * - ``vam.lef``
     - abstract with the signal pins, the power pins and the obstructions
   * - ``vam_CORNER.lib``
     - late timing model of function mode at SS, TT or FF, each written in a
       session with only that corner and mode loaded, for setup
   * - ``vam_early_CORNER.lib``
     - early timing model of function mode, generated from the late one and
       the earliest output arrivals of its session, for hold
   * - ``vam_shift_CORNER.lib``
     - late timing model of scan shift at SS, TT or FF, written the same way
   * - ``vam_shift_early_CORNER.lib``
     - early timing model of scan shift, generated the same way
   * - ``final.v``
     - netlist without taps and fill
   * - ``final_physical.v``
     - netlist with every cell
   * - ``final.spef``
     - extracted parasitics
   * - ``vam_func_CORNER.sdc``, ``vam_shift_CORNER.sdc``
     - constraints of each mode at each corner, standing alone
   * - ``MANIFEST``
     - the stage and the commit that made each file

The timing models are written without the constraints' input driver and
output load, so the top adds its own. The function models hold ``test_mode``
and ``scan_en`` at 0. The shift models hold ``test_mode`` at 1 and leave
``scan_en`` free, because they alone carry the setup and hold of ``scan_en``
at its 12,233 scan register pins (72 of them spare flops), which the
constraints of both modes hold constant. Left free, ``scan_en`` can only add
paths to the shift timing.

Each mode and corner has a late and an early model with the same arcs. The
top reads both into the same corner, the late one for setup and the early one
for hold::

    read_liberty -max vam_slow.lib
    read_liberty -min vam_early_slow.lib

OpenSTA takes a setup check and the latest arrivals from the ``-max``
library, and a hold check and the earliest arrivals from the ``-min`` one.
Each output's clock-to-output table gives the latest arrival in the late
model and the earliest in the early model. Because ``write_timing_model``
writes the latest arrival only, the early models are generated by
``flow/early_model.py``, which copies the late model and moves each
clock-to-output table to the earliest arrival at the port's own capacitance,
taken in the same session and without derates. The table keeps the late
model's slope over the load, and the output slews are those of the late
model. The early arrival is earlier than the late one even where a single
path reaches the output, because the kit gives its input pins a capacitance
range whose low end the early analysis reads.

Each input's setup and hold are single values, taken from an ideal edge at
the port, so they do not change with the slew that the top gives. They are
the same in both models. The hold figure is the latest clock arrival at a
register plus its hold time less the earliest data arrival from the port,
taken for the worst register. A hold check at the top with the early model
therefore starts from the latest clock inside the block, so it is not
optimistic. The setup figure is the latest data arrival less the earliest
clock arrival plus the setup time.

``make check-views`` reads the folder back. Every LEF pin must lie at the
place and on the layer of the routed DEF's pin, and the LEF outline must equal
the die. Each port's figure in each model is compared with the flat timing of
the block in that mode at that corner, and the comparison is one-sided. A
model may be pessimistic by up to 2% or 5 ps, but optimistic by 0.5 ps at
most, against the block's hold margin of 5.3 ps (S16, FF). Setup, hold and the
late clock-to-output figure must therefore not be more than 0.5 ps below the
flat figure, and the early clock-to-output figure not more than 0.5 ps above
it. The hand-off SDC of each mode must give the worst setup and hold slack
that the mode's own SDC gives on the final netlist and SPEF.

Each mode and corner's pair of models is also read into a top-level run in
OpenSTA, the late model with ``-max`` and the early one with ``-min``. A
generated netlist places ``vam`` as a cell of the model among
``DFFHQNx1_ASAP7_75t_R`` registers on the two clock ports. For each of
``clk`` and ``axi_clk``, registers launch into the three inputs with the
largest flat setup figure and three more with the largest hold figure, and
capture the three outputs with the latest clock-to-output figure and three
more with the earliest. The top takes the clocks and uncertainty of the
hand-off SDC and no derate. Setup and hold are compared at the inputs and at
the outputs. The flat figures are taken from an ideal edge at each input and
with no load outside each output, while at the top each output drives a
register pin. The delay that this load adds is read from the model's own
table, from the port's capacitance to that plus the pin's (the low end of
its range for hold), and added to the flat figure. The top-level slack must
then match the slack that the flat figure gives within the same one-sided
limits.

``make check-views`` also writes a shift model with ``scan_en`` held at 1 at
SS, TT and FF, and its early model, into the check folder, never into the
hand-off. The flow reads clock gate views whose rising ``CLK`` to ``GCLK`` arc
survives ``scan_en`` at 1 (Bus clock gate in shift mode), so the 288 bus
registers are timed in it. Every figure of that model must also be in the
hand-off model, which must not be optimistic against it by more than 0.5 ps,
and every figure of the hand-off model must be in it, apart from those of
``scan_en`` itself.

On release 1.3's database (run R18, 8 threads, within its ``make signoff``)
``make handoff`` and ``make check-views`` passed with no failure. The LEF's
1,156 signal pins matched the DEF. The 3,404 port figures of each function
model and the 3,412 of each shift model, late and early, lay within
0.001 ps of the flat timing on either side at SS, TT and FF. The top-level
runs compared 576 paths, and the top's register load added 0.7 to 1.7 ps at
the outputs. With it, no path was optimistic by more than 0.03 ps (the
largest, 0.030 ps, an early clock-to-output figure of ``bus_out_data[156]``
at TT). The shift models with ``scan_en`` held at 1 had 3,404 figures at
each corner, each within 0.001 ps of the hand-off model's. The hand-off SDC
gave the worst setup and hold slack of the mode's own within 0.001 ps in
both modes at every corner, and every port slack within 0.001 ps. Release
1.2's database (run R14) and release 1.1's (run R11) passed the same
read-back.

The early models were first read back on release 1.0's database (run V2),
where ``make handoff`` and ``make check-views`` passed in the same way. The
spread between the early and the late clock-to-output figures was measured
on that database only:

====== ======= ======== ======== ======== ===============
corner outputs min (ps) median   max      largest at
====== ======= ======== ======== ======== ===============
SS     1,148   13.1     17.8     235.0    ``rls_ready``
TT     1,148   9.1      12.3     163.1    ``rls_ready``
FF     1,148   6.5      9.0      120.9    ``rls_ready``
====== ======= ======== ======== ======== ===============

The top-level runs compared 576 paths, 96 for each mode and corner, with
setup and hold at 12 inputs and 12 outputs. The top's register load added
0.7 to 1.6 ps at the outputs. With it, the slack lay within 0.002 ps of the
flat figure's at the inputs, and at the outputs no path was optimistic by more
than 0.03 ps or pessimistic by more than 0.002 ps. The shift models with
``scan_en`` held at 1 had 3,404 figures at each corner, among them the 1,728
of ``bus_in_data`` and ``bus_out_data``, and each lay within 0.001 ps of the
hand-off model's, which has 8 more for ``scan_en`` itself. The hand-off SDC
gave the same worst setup and hold slack as the mode's own in both modes at
every corner. On 4 threads ``make handoff`` took 7 minutes and
``make check-views`` 34 minutes.
