Yotei-VAM design plan
=====================

Yotei-VAM is one of the four slices of the volume append mapper in a
flash-array storage controller. Each slice owns a hashed quarter of the
logical block space. For every 4 KiB host write it gives the next page of
the open segment, keeps the logical-to-physical map cached in four SRAM
banks in front of the full map that the map-paging block holds in DRAM,
counts the valid pages of 4,096 segments and reports the least-valid closed
segment to garbage collection. The DMA write-data bus passes through it in
one register stage, and the analog team's thermal and droop sensor sits at
its center.

The block is built in ASAP7 at 850 MHz (1.176 ns) and placed flat as one
level, ``vam``, with 24 SRAM macros and one sensor macro. What is seen at
the ports and registers is specified in the interface document (Yotei-VAM
interface). This document gives the structure, the clocking, the floorplan
and the main sizes and margins.

Targets
-------

======================== ==============================================
item                     target
======================== ==============================================
core clock               850 MHz (1.176 ns) at SS, 0.63 V, 100 C; hold
                         also at FF
AXI4-Lite clock          425 MHz, synchronous to the core clock
sensor clock             core clock / 16, generated in the block
scan shift               100 MHz on both clock ports
uncertainty              35 ps setup, 8 ps hold
north ports              530 ps outside, in and out
south map-paging ports   470 ps outside
pass-through bus         650 ps outside at both ends
AXI4-Lite                half the ``axi_clk`` period outside
host completion          at most 4 cycles after acceptance
map set write            at most 7 cycles after acceptance
throughput               1 update per cycle peak, at least 0.7 sustained
                         on uniform LBAs
outline                  rectangle 1.5:1, long side east-west, 52%
                         utilization
signal layers            M1 to M7
SLVT share               at most 32% of cells
static IR drop           at most 2% on VDD and on VDDS
======================== ==============================================

Units
-----

========================= ====================================================
unit                      function
========================= ====================================================
reset (``u_reset``)       port registers of both resets, pipelined core reset
                          tree, ready hold
front end (``u_front``)   intake arbiter, allocator with a two-entry segment
                          buffer, hash stage, dispatch with credits for every
                          bank queue, increment lane, host completion queue,
                          relocation completion buffer, flush start
map bank (``u_bank0-3``)  eight-entry request queue, macro port schedule,
                          registered read word, 8-way tag compare, way choice,
                          entry update, forwarding, write, clear, flush walk
south queue (``u_south``) miss and writeback queues, inverse hash, per-LBA
                          order check, release intake
count store (``u_count``) eight 1R1W count banks, delta-merging update queues,
                          read-modify-write with forwarding, clear, register
                          access
victim picker             per-bank scan in idle read slots, running minima,
(``u_picker``)            final minimum, victim register
register block            AXI4-Lite slave on ``axi_clk``, transfer to ``clk``,
(``u_regs``)              control, status, counters, indirect count access
sensor control            ``clk``/16 divider, test clock mux, sensor input and
(``u_sensor``)            reading registers
bus stage (``u_bus``)     288 gated data registers and a free-running valid
                          register
========================= ====================================================

Cell count
~~~~~~~~~~

The specification estimated about 48,000 cells for these units before the
clock tree and repair, and about 50,000 for the block. Synthesis of the
frozen RTL (run R3) gives 76,622 cells, and the plan takes that count in
place of the estimate:

=============================== ========== =========== ===========
unit                            estimate   synthesized without
                                                       buffers
                                                       and ties
=============================== ========== =========== ===========
front end (``u_front``)         4,000      5,942       5,363
map banks (``u_bank0-3``)       4 x 6,500  38,932      35,472
south queue (``u_south``)       4,500      9,527       8,863
count store (``u_count``)       7,000      14,081      12,388
victim picker (``u_picker``)    3,000      5,359       5,061
register block (``u_regs``)     3,000      2,043       1,874
sensor control (``u_sensor``)   300        110         104
bus stage (``u_bus``)           600        579         579
reset (``u_reset``)                        30          21
top level                                  19          10
total                           48,000     76,622      69,735
=============================== ========== =========== ===========

The count includes 12,150 flops and leaves out the 24 macros and the
sensor. Most of the growth is in the queues and count banks, whose stored
bits each need a flop and a hold mux, and does not scale with the ways. At 8
ways the macros and the routed cells of S4 cover 35,956 um2, against about
31,700 um2 for 24 macros and 50,000 cells, while 4 ways would give about
23,400 um2 (estimated from the synthesis W1). The associativity therefore
stays at 8.

Data path and latency
---------------------

Edges are counted from acceptance (edge 0), the rising edge of ``clk`` at
which ``host_valid`` and ``host_ready`` are both high.

===== =========================================================
edge  step
===== =========================================================
0     acceptance into the intake register; location given
1     count increment; hash and bank select registered in the
      dispatch register; host completion written to its queue
2     bank queue write; host completion offered
3     completion transfer (with ``cpl_ready`` high); macro read
4     read word registered
5     tag compare, way choice and entry update registered; miss,
      writeback and decrement requests handed on
6     macro write of the set (edge 7 when the update before
      it is written to the macros at edge 3)
===== =========================================================

The host completion therefore transfers 3 cycles after acceptance, one
cycle inside the bound of 4. The macro read moves from edge 3 to edge 4
when the update before is written to the macros at edge 3, so the set is
written 6 or 7 cycles after acceptance. The bank-level testbench
(``tests/bank/run.sh``) measures a map set write latency of at most 7
cycles. It counts from acceptance, taken as two edges before the bank queue
write as in the table, to the edge of the macro write, over the requests
that find their bank queue empty with the south, decrement and completion
outputs ready.

The four-round hash uses a round function of one rotate-AND and two XOR
levels, so the whole network is about twelve gate levels and fits one stage.

A read needs every macro of a bank and a write needs one, so the read and
write slots of a bank alternate and a bank completes one update every two
cycles. The request read at edge R is written at R+3, and the next read is
at R+2. That read does not see the write of the request before it, so the
word is taken from the write register as it is registered, and the
round-robin pointer is a bank register updated at the compare. A read is
issued only when the compare stage is empty or sure to finish at that edge,
judged from registered state alone (the miss and writeback handover register
and the decrement and completion registers), so the macro enable never
waits on a ready from another unit and the read word register is never
overwritten while its compare stalls.
Back-to-back updates of one set, of one LBA, and two misses that choose a
victim in one set therefore behave as if serial. The macro drives unknown
data after any edge with its enable low, so the compare stage works only from
the registered read word.

Throughput
~~~~~~~~~~

With uniform LBAs the four banks each see a quarter of the updates. At full
intake a bank is loaded to 0.25 updates per cycle, half its capacity of 0.5.
The registered ready counts, for every bank, the queued entries, the request
in the intake register and a possible acceptance in the current cycle, and
lets a new request in while that sum leaves one entry free. An eight-entry
queue at half load seldom comes near that limit, so intake runs at nearly
one update per cycle. The workload run of the bench measures 991 updates per
1,000 cycles against the required 700.

Under uniform 32-bit LBAs nearly every update misses and evicts a dirty way,
so the miss and writeback ports each carry about 0.7 transfers per cycle, and
the south queue runs both at once. The allocator adds one to the open
segment in every cycle, so the count store merges the updates of a segment
before its read-modify-write.

Count store
~~~~~~~~~~~

Segment ``s`` lives in count bank ``s[2:0]``, word ``s[9:3]`` and lane
``s[11:10]``. Each bank is one 128x64 1R1W macro, so a read-modify-write of
one word can run every cycle with forwarding between back-to-back updates of
one word. Increments come only from acceptance (one per cycle at most) and
decrements from the map banks and the releases. Because every increment is
made at acceptance, a decrement always reaches a segment after the increment
that it pairs with, whatever order the releases return in.

Decrements reach the banks through one side lane, from five sources: the
four map banks and the release path. Each source holds a decrement in its
own register, the release path also in its two-entry buffer, and the count
store holds one more in a skid register for each. A register access (a
COUNT_DAT read or write, or CLOSE) takes the same lane. In the cycle after
it arrives, the store counts for each source the decrements that are made
and not yet in the lane. While the access waits, only those are taken from
the skids, and the access enters the lane once the last of them has. So
every decrement made before the access is applied before it, and every later
one after it.

The victim picker gives each count bank its own scan address and running
minimum, advanced in that bank's own idle read slots, so that a bank that is
busy with updates does not hold back the reads of the others. When all eight
banks have finished, the eight minima are combined. A scan takes at least
128 cycles and has no upper bound (Yotei-VAM interface, Victim).

Clocks
------

``clk`` enters at the north edge near the center and drives one tree for
the registers and macros. The macro clock pins join the register tree after
it is built, to keep the SRAMs from being clocked early.

``axi_clk`` enters at the west edge. It has twice the period of ``clk`` and
rising edges that coincide with every other ``clk`` edge. Its tree is
balanced to the latency of ``clk`` at the registers that cross between the
two, and every crossing is a register-to-register path timed by STA.

``sns_clk`` is generated from ``clk`` by a divide-by-16 register chain with
a 50% duty cycle. In test mode a clock mux selects ``clk`` in its place. The
tree stage takes the mux's test input from the node of the register tree
that brings the sensor registers nearest the ``clk`` mean in scan shift, at
the slow corner on placement parasitics. Their arrival on the final database is given with
the clock figures of the integration notes (Yotei-VAM integration notes,
Clocks). The only registers on ``sns_clk`` are the sensor input registers
and the reading capture register. The reading moves to a ``clk`` register
one cycle after each ``sns_clk`` edge, which is a synchronous path with 15
``clk`` cycles of margin over the sensor's 600 ps output delay.

The bus stage's 288 data registers sit behind one ASAP7 ICG cell enabled by
``bus_in_valid``. The valid register is clocked every cycle. Every clock
gate's test enable is tied to ``scan_en``.

Resets
------

Both resets are synchronous inputs. ``rst_n`` is registered at the port,
passes one global stage and one stage per unit, so the core leaves reset
three edges after ``rst_n`` is sampled high. Every ready output, and on
``axi_clk`` each response valid, is gated by a hold register that is set
from the edge that first samples the reset low until the last stage has
released, so it is low from that edge and rises only after the logic
behind it has left reset.

The divider is cleared only in the first cycle of a core reset and then
runs, so the sensor registers see ``sns_clk`` edges while the reset is held.
The minimum length of ``rst_n`` is the port register and tree (3 cycles),
the first cycle, and two ``sns_clk`` periods (32 cycles) for the two sensor
register edges, 36 cycles, rounded up to 48 ``clk`` cycles.

``axi_rst_n`` resets the AXI4-Lite side on ``axi_clk`` and, through a
register onto ``clk``, the ``clk`` side of the register transfer. Its
minimum length of 4 ``axi_clk`` cycles covers the port register, the
register onto ``clk`` and the clear of the transfer state.

Test
----

Every register is a scan register, and there is no asynchronous reset. Eight
chains are stitched by location after placement: seven on ``clk``, including
the sensor domain through the test clock mux, and one on ``axi_clk``. In
scan shift both clock ports carry a 100 MHz test clock with ``test_mode``
and ``scan_en`` high. The scan ports stand in the RTL with ``scan_out``
tied low until the chains are stitched.

Scan capture simulation
~~~~~~~~~~~~~~~~~~~~~~~

The scan capture simulation (``make scan-capture``) checks one capture cycle
in every chain of the final database. The netlist written from the database
is simulated with the kit's RVT cell models at zero delay, with the register
output delayed by 0.1 ns as in the shift simulation. Each simulation shifts a
random pattern into all eight chains, lowers ``scan_en`` for one rising edge
with ``test_mode`` high, and shifts the captured bits out. At the capture
edge ``clk`` and ``axi_clk`` rise together, as at every other ``clk`` edge in
function, and the sensor registers take ``clk`` through the test clock mux.

The expected bits come from the synthesized netlist before scan insertion,
simulated in the same testbench. Its registers are set by name to the state
that was shifted into the final netlist, it sees the same input values, and
it gets the same single edge on both clock ports. The state of each
register follows from the chain order traced in the database, with one
inversion per scan register and one per inverter on the chain. The
functional inputs are random, held from the start of the load to the
capture. ``bus_in_valid`` is 1 in odd seeds and 0 in even ones, so the bus
registers capture through the clock gate in half the simulations and hold in
the other half.

The read data of the 24 macros and the sensor's ``DOUT`` are forced in both
netlists to the same random word, drawn again for each pattern, so no
register captures an unknown from a macro. Just before the capture edge the
testbench also compares every output but ``scan_out`` and the inputs of each
macro and of the sensor. A bit that differs, or is unknown on either side,
fails its chain.

A register that is in one netlist only stops the run before the simulation,
with one exception. A register of the final netlist whose name starts with
``spare`` at any level of the hierarchy and whose ``D`` is tied to a constant
expects that constant. The run prints the number of registers compared and
of spare registers, chain by chain.

``make scan-capture`` runs four simulations (seeds 1 to 4), one pattern
each, four at a time. ``make scan-capture-fault`` replaces the gate in front
of ``u_regs/hosts[0]`` by its complement in the final netlist (an AND2 by a
NAND2 in run R7's layout) and leaves the chain wiring as it is. The run must
then fail at that register, with the seven other chains and the outputs
passing. On R7's database it failed with that one register wrong, in chain 5.

On the final database of run R7 all four simulations passed:

===== =========== ========= ============= ===== =======
chain clock       registers bits checked  wrong unknown
===== =========== ========= ============= ===== =======
0-5   ``clk``     1,721     6,884 each    0     0
6     ``clk``     1,716     6,864         0     0
7     ``axi_clk`` 108       432           0     0
===== =========== ========= ============= ===== =======

Every register was compared, and none is a spare. The 33 outputs and the
inputs of the 24 macros and the sensor matched in each simulation. Between
2,282 and 3,096 of the 12,150 expected bits differ from the bits loaded,
depending on the seed. The run
took 12 min 0 s (54 s for the netlists, tables and compile, 11 min 6 s for
the four simulations side by side).

The simulation does not check:

- the timing of the capture cycle. It runs at zero delay, and neither mode
  file times ``test_mode`` high with ``scan_en`` low.
- ``clk`` edges without an ``axi_clk`` edge, and any sequence longer than one
  cycle.
- the macros and the sensor themselves. Their outputs are forced, and only
  their inputs are compared.
- faults beyond those that four random patterns expose. No fault coverage is
  measured, and a unit whose reset register was set in every pattern
  captured its reset values, not its next state.
- the synthesized netlist against the RTL. That comparison is sign-off's
  equivalence check, in function mode.
- spare registers in a simulation. The database holds none, so that path
  has only been run on an edited register table.

Port budgets
------------

The port delays are counted from the mean clock arrival at the registers.
With 35 ps of setup uncertainty, a 1.176 ns cycle leaves:

============================ ========= ===========================
interface                    outside   inside (less uncertainty)
============================ ========= ===========================
north, in and out            530 ps    611 ps
south map-paging, in and out 470 ps    671 ps
pass-through bus, both ends  650 ps    491 ps
AXI4-Lite, in and out        1,176 ps  1,141 ps of the 2,352 ps cycle
============================ ========= ===========================

A north input and a north output together leave about 80 ps, so no path may
run from a north input to a north output. Every ready is driven from a
register, and the intake credit counts the requests in the hash and dispatch
stages, so ``host_ready`` and ``rel_ready`` do not depend on the command in
the same cycle.

The pass-through bus leaves 491 ps at each end for the port buffer, the wire
and the register. The bus registers therefore sit in the bus channel beside
the sensor halo, about 150 um from either edge, and never more than about
165 um from the east edge, since the output side adds the register's
clock-to-output.

Floorplan
---------

========================== ========================================
item                       size
========================== ========================================
map macro                  fakeram_256x128, 16.72 x 84 um, 16 of them
count macro                fakeregfile_128x64, 8.36 x 33.6 um, 8
sensor                     8 x 12 um, 5 um placement halo
map macro area             22,470 um2
count macro area           2,247 um2
========================== ========================================

Utilization is counted as cells, taps and macros over the core, on the
placed design after scan insertion and before the clock tree. The cell area
from the first synthesis, with scan flops and taps added, sets the core at
52%. In the floorplan report of R3 the synthesized netlist has 9,388 um2 of
cells. With 886 um2 for the scan flops, 516 um2 allowed for repair, 307 um2
of taps and 24,817 um2 of macros and sensor, the core is 321.84 x 213.84 um
(68,822 um2) at 1.5:1, 50.15% at the floorplan and 52.18% expected after
placement. The final figures are in the run records.

Each map bank occupies one quadrant as a row of four macros in two facing
pairs. The left macro of a pair is mirrored (MY), so that its M4 pins face
the right macro across a 15 um channel that holds that half of the bank
logic. Banks 0 and 1 sit flush with the north edge at the west and east, and
banks 2 and 3 flush with the south edge. Each quadrant is
4 x 16.72 + 2 x 15 = 97 um wide and 84 um high, which leaves a center column
of about 110 um and a bus channel of about 35 um at mid-height between the
north and south macro rows. Rows narrower than 14 um get no taps, so the
channels are at least 15 um wide and the narrow gaps between back-to-back
macros are blocked.

The center column holds the front end under the north pins, the south queue
over the south pins, the count macros in two rows of four in facing pairs
above and below the bus channel, the count store and victim picker between
them, and the register block near the west end of the bus channel. The
sensor sits at the center of the outline with its halo. Its LEF obstructs M1
to M5 over the macro, so no signal is routed over it below M6.

Pins are placed by edge: west for the bus input and AXI4-Lite, within the
span of the bus channel on M4 and M6; east for the bus output likewise; north
for host write, relocation, segment supply, completion, victim, sensor
sideband, clock and reset; south for miss, writeback, release and test.
The plan's pin counts are about 233 north, 237 south, 397 west and 289 east.
Signals route on M1 to M7, and M5 to M7 cross the macros, which obstruct M1
to M4 only.

Spare cells
-----------

Groups of spare cells are spread over the standard-cell area, so that a late
fix can be made in the metal layers alone. A group is one row of ten RVT
cells, 4.806 um wide and 1.30 um2:

====== ========== ========= ==============================================
kind   cell       width um  use
====== ========== ========= ==============================================
tie    TIELOx1    0.162     holds every logic input of the group low
inv    INVx2      0.216     inversion, or the select of the mux
buf    BUFx2      0.270     repeater or delay
nand2  NAND2x1    0.324
nor2   NOR2x1     0.324
aoi22  AOI22x1    0.540     also AOI21 with one input held
oai22  OAI22x1    0.540     also OAI21 with one input held
mux2   AO22x1     0.486     2:1 mux with the group's inverter on the select
xor2   XOR2x2     0.594     compare or parity
flop   SDFHx1     1.350     register, on a scan chain
====== ========== ========= ==============================================

The cells are of size x1 or x2, since the xp and x1p5 sizes are on the
flow's don't-use list and a typical fix drives a few nearby loads. The
inverter is x2 because it may also drive the select of the mux. The kit has
no 2:1 mux, so the AO22x1 takes its place, and the kit's XOR2x2 is narrower
than its XOR2x1. The flop is the scan flop that the scan stage gives every
register. The groups stay idle for the life of the part, and RVT leaks less
than the LVT and SLVT of the logic.

The scan stage inserts the groups after the scan swap and before its global
placement. The core is divided into 12 by 8 squares of 26.82 x 26.73 um (a
nominal pitch of 26 um), and each square with a free row span at least a
group wide takes one group, as close to the square's center as the rows
allow. Free means clear of taps, of macros and 2 um around them (their pins
face the channels), of the blockages between back-to-back macros and of the
sensor's 5 um halo. 84 squares take a group and 12 lie over macros.

The logic inputs of a group share its tie cell, and its outputs are left
open. The flop's D is tied low, SE is on ``scan_en`` and CLK is on ``clk``
from the start, so the tree builder clusters it with the registers around it
and its clock pin is timed like theirs. After the scan stage's global
placement each spare flop is chained right after the nearest ``clk``
register that no other spare follows. A spare flop with no ``clk`` register
within 25 um is removed, because it would drive a long chain net and have no
logic to serve. An ECO that takes a spare flop rewires its D and adds loads
to its QN, and the flop stays on its chain.

Every spare cell is placed FIRM (FIXED in DEF), so that no legalization
moves it. The gates and the tie are also marked do-not-touch, so that no
repair resizes, removes or uses them. Global connection skips a cell with
that mark, so the scan stage connects their supplies first. A flop cannot
carry the mark, because the database then refuses to connect its pins, and
the tree, the ``scan_en`` buffering and hold repair must connect them.
Instead the flop drives its chain through a BUFx2 of its own, and the net
between the two is marked. Electrical repair sizes every driver to its load
before it buffers, and timing-driven placement can pull the next register of
a chain far from a spare flop (92 um for a bus register), so without the
mark two spare flops came out as SDFHx2. A marked net cannot take a hold
buffer either, and with the flop driving the next SI pin directly, one such
pin stayed at -3.8 ps of hold after the tree. The buffer leaves the net beyond
it to repair. An ECO clears the marks of the cells and nets that it rewires.

The later steps leave the groups alone:

============================== =============================================
step                           effect on the spare cells
============================== =============================================
``repair_tie_fanout``          works on the LVT tie cells only
electrical, setup and hold     skip the marked gates and nets, and may
repair                         buffer a flop's SE and SI nets
SLVT trim                      changes SLVT cells only
detailed placement, mirroring  leave FIRM cells in place and unmirrored
clock tree                     connects each flop's CLK to a net of the tree
============================== =============================================

Trial run T2, on R7's synthesis and floorplan with the flow of 0ca1c09, ran
through the clock tree and its hold repair. It placed 84 groups with 72
flops, 828 cells and 104.6 um2, 0.90% of the standard-cell area after the
tree, and 12,222 registers on the chains. The 12 flops removed sat in the
channels of the north map banks and at both ends of the bus channel.
Release 1.1's run R11 placed the same groups and flops. Release 1.2's run
R14 placed the same 84 groups, and its scan stage removed two more flops,
since the placement of release 1.2's RTL left no ``clk`` register within
25 um of them, so R14 had 70 spare flops and 826 spare cells (103.9 um2,
0.90%). Release 1.3's run R18 placed the same 84 groups and removed 12
flops, as R11 did. Groups 1_3 and 11_6, which had no flop in R14, have one
again, so R18 has 72 spare flops and 828 spare cells (104.6 um2, 0.90%).
The ECO stage's repairs left every spare alone (``make spares`` stops
otherwise). ``make spares`` gave the largest distance from a logic cell to
the nearest spare of each kind:

====== ============ ============ ====== ============
kind   R14 cells    R14 largest  R18    R18 largest
                    um           cells  um
====== ============ ============ ====== ============
tie    84           28.08        84     28.35
inv    84           27.89        84     28.16
buf    84           27.65        84     27.92
nand2  84           27.35        84     27.62
nor2   84           27.03        84     27.30
aoi22  84           26.76        84     26.86
oai22  84           26.76        84     26.65
mux2   84           26.73        84     26.68
xor2   84           26.78        84     27.11
flop   70           68.74        72     66.74
====== ============ ============ ====== ============

On R18's final database the spare flops' clock pins lay a median 5.8 um and
at most 50.1 um from the buffer that drives them (R14: 6.7 and 44.9 um, R11:
5.5 and 34.4 um). On T2's tree database the
largest was 37.2 um, with 71 of them on leaf nets and at most 33.3 ps of slew
at TT on placement parasitics.

``make spares`` writes ``build/flow/reports/spares.tsv`` from the final
database, with every spare cell by kind, name, cell and place and each
flop's clock buffer. The script stops on a spare cell that is not FIRM, a
gate that is not marked or drives a net, a group without one of its gates, a
spare of another cell than the others of its kind, and a flop that is not
clocked by ``clk``, not on a chain or whose chain net is not marked. It also
gives the largest Manhattan distance from a logic cell's center to the
nearest spare of each kind.

Power
-----

The specification's macro power is 2.5 mW for each map macro and 1.2 mW for
each count macro, 49.6 mW in all. With about 30 mW in cells and clock, the
block draws about 80 mW over 0.06 mm2, 1.3 W/mm2.

The sign-off command adds the specification's macro power to the power that
the macros' Liberty views give at the workload's clock (about 2.4 mW for a map
macro and 4.7 mW for a count macro), so the drop is judged with 126.8 mW in
the macros and about 155 mW in all. The grid is sized for that figure.

VDD and VSS bumps each lie on a 50 um lattice, offset by 25 um from each
other, and are modelled as 16 um pads whose footprint on the M9 straps gives
the source points. The limit is 2% static drop, 14 mV at 0.7 V, on VDD and on
VDDS.

========= ============================== =========================================
layer     straps                         joins
========= ============================== =========================================
M1, M2    0.018 um rails on every row,    M2 to M5 by via stacks
          joined by V1 every 0.54 um
M5        0.12 um, a pair every 5.4 um    M4 pins of the map macros
M5        0.12 um, a pair every 1.35 um   M4 pins of the count macros
M6        0.288 um, a pair every 5.4 um
M7        0.544 um, a pair every 10.8 um  M6 pins of the sensor (VDDS)
M8, M9    1.4 um, a pair every 5.0 um     bump pads on M9
========= ============================== =========================================

M7 to M9 have 0.4 ohm a square. With one 1.6 um strap of each net on M8 and M9
under each bump, the current of a bump ran up to 25 um along the M7 straps
and the drop was 4.7% (run R2). M8 and M9 carry no signals, so both are
covered by alternating straps, ten pairs to a bump pitch, and every pad lands
on two to four straps of its net. A count macro draws as much as a map macro
from a fifth of the area, so it gets M5 straps at four times the core density.
The core M5 pattern starts 0.6 um into the core, where every strap clears
the ends of the macros' M4 supply pins. The M1 and M2 rails are joined by a
cut every 0.54 um rather than a full array, which held the detailed router to
30 GB of memory.

The sensor draws 0.4 mA (0.28 mW) from VDDS at 0.7 V. VDDS is fed by two
dedicated bumps next to the center. Under each of them the VDD straps of M9
become VDDS, one M8 strap carries VDDS from bump to bump across the center,
and the M7 strap over the sensor takes it down to the sensor's M6 pins. Each
piece keeps 1 um from the VDD around it, and no via joins the two rails. The
sensor's VSS pins join the common VSS mesh.

Protocol models
---------------

Two Murphi models (``make model``) checked the protocol before the map bank
and south queue were written. The message model holds one cache entry shared
by two LBAs, the map-paging block, the two south ports, releases returned in
any order and the counts of two segments of two pages (2,599,271 states).
The pipeline model runs one bank cycle by cycle against a serial reference,
with two sets of two ways, a one-entry queue and stalls from the south ports
(836,740 states). They leave out larger segments, the victim picker, the
count-store queues, more than two ways and deeper queues, which did not
finish within five minutes. Their findings are in the specification:

- Every increment is made at acceptance. Under a rule that counts a
  relocation at its commit, the review case DR2 underflows a count, and a
  garbage-collection destination reads zero while relocations into it wait.
- A writeback can carry a location that a later update has replaced, and the
  map-paging block accepts it.
- The per-LBA order rule of the south ports holds in both directions.
- The miss and writeback of one update enter the south queue at the same
  edge, so a later request of the evicted LBA cannot overtake its writeback.
- A read slot is used only when the compare stage is empty or sure to finish,
  because a read at R+2 finds the read word register still full while the
  compare of the previous request stalls.
- The word forwarded to the next compare stays until the next compare
  replaces it, not only until its macro write.

The bench has directed cases for DR2 (``test=reloc``), the flush that passes
a queued write (``test=flush``) and back-to-back updates of one set and one
LBA (``test=sameset``). The superseded writeback, the writeback that waits
for an older lookup, and the relocate that would overtake a writeback have
directed cases in ``test=south``, and every run checks that only the oldest
south request of an LBA is offered. In this design the flush stays busy until
its writebacks have transferred, so a superseded writeback arises only from
an eviction.

Verification
------------

The interface document is the specification. The reference model is a
SystemVerilog package of the self-checking testbench ``vam_tb``, written from
the specification alone. Two Murphi models check the protocol between the
cache and the map-paging block and one bank pipeline with its forwarding.
The SRAMs are simulated with the project's own models of the macros, written
to the LEF and Liberty pin lists, because the platform's models OR the
written data into the array and give the regfile a single port. A bank-level
testbench measures the map set write latency.
