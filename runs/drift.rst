Setup and drop from S4 to S6
============================

S4 signed off run R3's database and S6 run R6's. The RTL, synthesis and the
stages before placement are the same in both runs. The worst setup slack at
SS in function mode fell from +44.8 ps (S4/R3) to +20.4 ps (S6/R6), and the
static drop rose on VDD from 1.39% (S4/R3) to 1.51% (S6/R6) while it fell on
VSS from 1.25% (S4/R3) to 1.13% (S6/R6). This record traces both changes in
the kept databases and reports.

Timing was read with OpenSTA (``openroad``, one thread) on each sign-off's
``layout/final.odb`` and ``parasitics/SS.spef``, with the sign-off's SS
Liberty files and ``constraints/func.sdc`` read with ``SIGNOFF_MODE`` set,
propagated clocks and on-chip variation. The sessions reproduce the
sign-off's worst slack exactly (+44.8 ps on S4/R3's database, +20.4 ps on
S6/R6's). The drop figures are read from the sign-off's own voltage maps and
instance powers (``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv`` and the power
lists in ``ir/VDD.tcl`` and ``ir/VSS.tcl``). The drop analysis was not run
again.

Worst setup path
----------------

The worst path of S6/R6 runs from the count store's side-lane valid
register, ``u_count/side_valid``, to the decrement segment register
``u_bank0/dec_seg[9]``. It passes the same 20 cells in both databases, with
the same drive strengths, and no hold buffer sits on it. The cells are within
about 5 um of their R3 places, so the wiring hardly changed. On S4/R3's
database the same path has +80.4 ps. It lost 60.0 ps for two reasons.

The AND3 gate ``u_count/_1970_`` is SLVT in R3 and RVT in R6. It drives
about 8 fF into the count bank 40 to 45 um away, and its cell delay is
35.9 ps longer in S6/R6. Its slower edge (132 against 90 ps) adds 5.7 ps
to the next inverter::

    S4/R3   1   7.8429  0.0903  0.0534  0.6048 ^ u_count/_1970_/Y (AND3x1_ASAP7_75t_SL)
    S6/R6   1   8.1528  0.1320  0.0893  0.6772 ^ u_count/_1970_/Y (AND3x1_ASAP7_75t_R)

The clock tree of R6 has one buffer more between the port and each of the
two registers (9 against 8). The launch clock arrives 37.1 ps later in
S6/R6 than in S4/R3 and the capture clock 22.6 ps later, so the capture
register is clocked 14.5 ps earlier relative to the launch.

=================================== ============ ============
side_valid to u_bank0/dec_seg[9]    S4/R3        S6/R6
=================================== ============ ============
launch clock arrival                359.7 ps     396.8 ps
capture clock arrival               328.0 ps     350.6 ps
capture minus launch                -31.7 ps     -46.2 ps
data path, clock pin to D           1028.3 ps    1073.6 ps
of which in cells                   962.3 ps     1015.6 ps
of which in wires                   66.2 ps      58.2 ps
wire capacitance on the path        54.0 fF      55.5 fF
driver to load distance, summed     195.5 um     189.2 um
u_count/_1970_ stage delay          53.4 ps      89.3 ps
clock reconvergence pessimism       16.8 ps      16.7 ps
library setup time                  17.4 ps      17.5 ps
slack                               +80.4 ps     +20.4 ps
=================================== ============ ============

Six stages of the data path changed by more than 2 ps, with the rest
adding 2.8 ps. A stage here is the cell delay and the wire to the next pin
of the path, with the driven net's wire capacitance and the distance to
that pin:

=============================== ================ ================ ========
stage                           S4/R3            S6/R6            change
=============================== ================ ================ ========
u_count/_1970_                  SLVT, 61.3 ps,   RVT, 96.6 ps,    +35.3 ps
                                7.3 fF, 44.9 um  7.6 fF, 39.8 um
u_count/bank[0].u_bank/_2046_   26.9 ps          32.6 ps          +5.7 ps
u_count/bank[0].u_bank/_2049_   49.4 ps          46.5 ps          -2.9 ps
u_count/_1421_                  76.8 ps,         83.0 ps,         +6.2 ps
                                10.1 fF, 36.9 um 10.8 fF, 41.5 um
u_count/_1423_                  52.3 ps          55.8 ps          +3.5 ps
u_bank0/_8100_                  98.1 ps,         92.8 ps,         -5.3 ps
                                7.9 fF, 25.0 um  7.6 fF, 18.2 um
=============================== ================ ================ ========

The gate got its SLVT cell in R3's global route stage. It is RVT in both
runs' placement and tree databases, SLVT in every R3 database from
``grt.odb`` on, and RVT in every R6 database. The global route stage
repairs setup with a 5 ps margin at the slow corner. In R3 it found 15
endpoints under the margin and made three threshold swaps. In R6 it found
only the bus clock gate enable (-35.8 ps), and after mending it the worst
was the count store's path into ``u_bank0/dec_seg[6]`` at +14.0 ps, above
the margin, so that cone kept its RVT cells::

    R3  [INFO RSZ-0094] Found 15 endpoints with setup violations.
    R3  [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
    R6  [INFO RSZ-0094] Found 1 endpoints with setup violations.
    R6  [INFO RSZ-0051] Resized 11 instances: 10 up, 0 up match, 0 down, 1 VT

The log does not name the swapped cells. To weigh the gate, it was swapped
in the OpenSTA session alone, with the sign-off's parasitics left as they
were (same footprint):

============================ ============ ============ ============
database and u_count/_1970_  to u_bank0/  to u_south/  worst
                             dec_seg[9]   u_release/
                                          count[0]
============================ ============ ============ ============
S4/R3, SLVT as built         +80.4 ps     +51.7 ps     +44.8 ps
S4/R3, RVT in the session    +41.1 ps     +12.3 ps     +12.3 ps
S6/R6, RVT as built          +20.4 ps     +56.4 ps     +20.4 ps
S6/R6, SLVT in the session   +55.6 ps     +90.3 ps     +55.6 ps
============================ ============ ============ ============

The gate also drives the path into the south release block, which was R3's
tightest count store path through the whole flow (+62.6 ps at placement,
+33.3 ps after the global route repair, +51.7 ps in S4/R3). The swap in R3
was most likely made for that path and carried the bank 0 path along. In R6
the release path is looser (+56.4 ps in S6/R6 with the RVT gate) and the
repair had no reason to touch the gate. The gate alone is worth 39.3 ps on
the bank 0 path in S4/R3's database and 35.2 ps in S6/R6's, and the clock of
S6/R6 costs it another 14.5 ps. The +80.4 ps of the bank 0 path in S4/R3 was
thus a side effect of a repair made for another path, not margin that R6
lost. R6's worst path ends a little above the global route stage's margin
once the sign-off parasitics replace the flow's estimate (+14.0 ps in R6's
global route report, +20.4 ps in S6/R6).

The S4/R3 worst path, from ``u_south/intake[1].u_intake/held`` to
``u_south/u_miss/entry_wait[9]``, has +151.1 ps on S6/R6's database, where
its worst route runs through ``u_south/_517_``. Along R3's own route
(through ``u_south/_470_`` and ``u_south/_492_``) it has +197.7 ps. The gain
is in the data path and comes from placement and the placement stage's
buffering. In R3 the register's output drove 37 loads and 43.6 fF, and
``u_south/_470_`` drove 14 loads and 26.6 fF with the next cell of the path
63 um away. In R6 they drive 26 loads and 30.1 fF, and 6 loads and 12.0 fF
with 41 um to the next cell. Along that route the data path is 1041.8 ps in
S4/R3, 174.0 ps of it in wires, and 880.5 ps in S6/R6, 72.5 ps in wires.
Both clocks of that path arrive about 38 ps later in S6/R6, so its skew did
not change. The endpoint's worst slack in S6/R6 is +113.1 ps, from the port
``wb_ready``.

Across the design the change is confined to one cone. Per endpoint, from
each sign-off's SS function-mode timing:

=========================================== ========== ==========
setup endpoints                             S4/R3      S6/R6
=========================================== ========== ==========
under 50 ps                                 2          12
under 100 ps                                108        81
under 150 ps                                378        300
worst in u_bank0                            +78.1 ps   +20.4 ps
worst in u_south/u_miss                     +44.8 ps   +97.4 ps
worst in u_south/u_release                  +51.7 ps   +56.4 ps
worst in u_bus (clock gate enable)          +49.2 ps   +73.0 ps
clk register latency, mean                  345.7 ps   372.0 ps
clk register latency, least to most         322.7 to   331.1 to
                                            384.5 ps   414.5 ps
=========================================== ========== ==========

The twelve S6/R6 endpoints under 35 ps are all ``u_bank0/dec_seg[*]`` from
``side_valid``.

The tree differs because the placement does. R6's global placement followed
R3's up to its first timing-driven iteration (558,648 um of HPWL in R3 and
558,649 um in R6 at iteration 167). From there its timing view differed.
R3's placement left ``scan_en`` and ``test_mode`` free, and its worst paths
at placement started at ``scan_en`` (+56.8 ps), while R6's held both at 0.
The placement stage's electrical repair then put 1,181 buffers on
``scan_en`` in R6 against 378 in R3 (widest net 14 loads against 79), and
the placed design had 76,327 cells against 75,478. The tree builder started
from other sink regions and built 713 buffers on ``clk_regs`` with 7 to 8
levels in R6, against 685 with 7 in R3. The mean insertion delay at SS grew
from 389.3 ps (R3) to 415.9 ps (R6) in the tree stage's report.

Static drop
-----------

On both nets and in both sign-offs the worst point is the count macros'
clock buffer ``clkbuf_macro_23`` (24.1 uW in S4/R3, 24.2 uW in S6/R6, about
35 uA). It sits at the east end of a standard cell row that stops against a
count macro at x = 185.87 um. That end of the row is fed by a single M2 to M5
via stack on the core grid's M5 strap about 5 um to the west, and the
buffer's current runs along the M1 and M2 rails from there. The power of
the design hardly changed (154.6 mW in S4/R3, 154.9 mW in S6/R6), and the
grid from M6 up has the same vias on all three nets in both databases.

=============================================== ================ ================
figure                                          S4/R3            S6/R6
=============================================== ================ ================
worst VDD drop                                  9.75 mV (1.39%)  10.59 mV (1.51%)
worst VSS drop                                  8.74 mV (1.25%)  7.91 mV (1.13%)
place of the worst VDD point                    (185.4, 83.4 um) (185.1, 85.6 um)
average drop VDD, VSS                           1.74, 1.25 mV    1.80, 1.29 mV
V1 cuts on VDD, VSS                             2,182,674,       145,912,
                                                2,184,387        146,026
M2 to M3 vias on VDD, VSS                       14,398, 14,637   14,570, 14,468
feeding M5 strap, VDD and VSS (x)               180.60, 180.79   180.90, 181.09
feed to row end, VDD and VSS                    5.21, 5.02 um    4.91, 4.72 um
current beyond the feed, VDD rail               34.6 uA          34.6 uA
current beyond the feed, VSS rail               48.4 uA          34.6 uA
VDD drop at the feed, along the rail            5.70, 4.05 mV    6.01, 4.58 mV
VSS drop at the feed, along the rail            4.08, 4.66 mV    3.77, 4.15 mV
rail resistance read from the map, VDD, VSS     24.6, 21.0       31.9, 30.3
                                                ohm/um           ohm/um
=============================================== ================ ================

Three changes meet at that point.

- The buffer moved from the row at y = 83.4 um to the row at 85.6 um. In R3
  the leaf buffer ``clkbuf_leaf_490_clk_regs`` (9.7 uW) sat beside it on the
  same VSS rail end, which then carried 48.4 uA. In R6 that rail end
  carries ``clkbuf_macro_23`` alone. The new row's feed is also about
  1.7 um further along the M5 straps from the M6 straps, which raises the
  drop at the feed. On VSS the smaller current outweighs it.
- With a V1 cut every 0.54 um instead of the continuous arrays, the M1 and
  M2 rails share the current less well. The map gives 21 to 25 ohm/um of
  rail in S4/R3 and 30 to 32 ohm/um in S6/R6, on both nets (the 0.018 um
  rails alone are 70 ohm/um on M1 and 46 ohm/um on M2, and 28 ohm/um side by
  side).
- The M5 pattern moved 0.3 um east, so both feeding straps are 0.3 um
  closer to the row end.

The drop at the rail end is roughly the rail resistance times the sum of
each current and its distance from the feed. Taking each change in turn on
that basis gives these shares of the change from S4/R3 to S6/R6:

=============================================== ========== ==========
share                                           VDD        VSS
=============================================== ========== ==========
V1 cuts, rail resistance                        +1.2 mV    +2.1 mV
M5 offset, feed 0.3 um nearer                   -0.3 mV    -0.3 mV
placement, load and distance along the rail     -0.4 mV    -2.3 mV
placement, drop at the feed                     +0.3 mV    -0.3 mV
sum                                             +0.8 mV    -0.8 mV
change in the sign-off figure                   +0.84 mV   -0.83 mV
=============================================== ========== ==========

The V1 cuts raised both nets by about the same fraction, and the rise shows
on VDD because the buffer's row end carries the same current as before. VSS
fell mainly because its rail end lost the second clock buffer's 13.8 uA.
These shares come from a one-dimensional reading of the sign-off's map. The
rail resistance read from it differs between VDD and VSS in the same
geometry (24.6 against 21.0 ohm/um in S4/R3), so each share is uncertain by
a few tenths of a mV, and with VDD's value the V1 share on VSS would be 1.3
mV instead of 2.1 mV. The change in the drop at the feed was not separated
between the new row and the M5 shift. The via matching for the sensor rail
has no share, since R3's ECO stage had already removed the one via that the
new matching no longer places. The M5 shift also changed which straps get
via stacks near macro edges (172 more M2 to M3 vias on VDD and 169 fewer on
VSS in R6), and that was not mapped away from the worst point. The VDDS drop
is 0.49% in both sign-offs.

What was not checked
--------------------

- Only SS in function mode was compared. Hold, the other corners and shift
  mode were not.
- No placement was run with only one of its inputs changed, so how much of
  the cell movement comes from the constant test inputs during timing-driven
  placement and how much from the larger ``scan_en`` buffer tree is not
  known. Why the launch branch of R6's tree grew 14.5 ps more than the
  capture branch was not traced beyond the changed sink regions.
- The cells that R3's global route repair swapped are not named in its log.
  That ``u_count/_1970_`` was swapped for the release path rests on the
  session swap above, which does not show what the flow's repair would
  choose.
- The drop analysis was not run with one grid change at a time, and the
  effect of the V1 cut pitch was read only at the worst point.
- The analysis scripts are kept with the work folder (``/var/cache/vam-drift``)
  and are not part of the repository.
