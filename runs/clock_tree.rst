Clock trees and global routing
==============================

C1 and G1 were trials from the P4 placement with the clock tree script as it
was being written. R1 is the first run of the committed flow (``make gds`` at
commit b8d1fda, placement equal to P4). All figures are from the flow's own
session, with both corners loaded and placement or global-route parasitics.

Macro clock pins
----------------

The tree builder put the 24 SRAMs on a tree of their own. They were taken off
``clk`` before the tree and hung afterwards on a buffer of their own beside
the nearest register leaf buffer, fed from that leaf's input net. In the
first trial this left the map macros 42 to 91 ps behind the mean register
arrival at the slow corner, because the map banks' pins face the 15 um
channels and the nearest leaf buffer was up to 97 um away, and even the count
macros beside a leaf were 18 to 34 ps late, since each of their clock pins
loads 25 fF. A macro more than 20 ps late now moves one level up the tree,
at most twice.

====================== ======================= =======================
macro clock offset     leaf input net only     up to two levels up
====================== ======================= =======================
slow corner            +6 to +91 ps            -20 to +32 ps
fast corner            not measured            -12 to +50 ps
====================== ======================= =======================

The right-hand column is R1 after the repair (``reports/cts.rpt``).

The far map macros stay late at the fast corner, where their long wires weigh
more than the buffers.

axi_clk
-------

The 108 ``axi_clk`` registers sat 336 ps ahead of the ``clk`` mean after the
tree was built. The root is delayed by BUFx4 stages until the two means meet:
14 stages, 8.6 ps apart at the slow corner and 2.5 ps at the fast corner.
The first trial estimated the stage delay from one buffer (13.7 ps) and
overshot by 211 ps with 23 stages. The script now inserts a first block of
stages, measures the delay per stage (23.3 ps) and then adds or removes one
at a time.

Repair after the tree
---------------------

The SDC is read again after the tree, so that the port budgets count from the
mean arrival. In the flow's own view the free ``scan_en`` reached the bus
clock gate's test enable at the functional period (-202.6 ps), and the sensor
registers' scan enable and scan data were held against the divided clock
(-486 ps). ``constraints/flow_test.sdc`` (flow only) takes the setup of the
test inputs and the hold from ``scan_en`` to the sensor registers out. The
scan data into the sensor registers keeps its hold check, because sign-off
times SI against the divided clock in function mode as well: a single-corner
trial at FF on G1 showed -124 ps there.

=========================== ======== ======== ========
figure                      C1       G1       R1 tree
=========================== ======== ======== ========
setup WNS, slow             +20.1    +4.6     +20.0
hold WNS, slow              +14.9    +10.3    +14.9
hold buffers                3,846    +361     4,183
cells                       80,175   80,542   80,512
SLVT share                  28.26%   28.13%   28.14%
=========================== ======== ======== ========

Hold at the fast corner reads -92 to -163 ps in the flow's session on the
sensor registers alone. With both corners loaded, the sensor clock takes the
slow corner's latency up to its divider at the fast corner too (525 ps
against 238 ps for ``clk``). Read at the fast corner alone and in function
mode, the global-route database of R1 has one hold miss (-9.8 ps) and every
sensor path met, so the routed database's hold is repaired in the ECO stage
from a single-corner session.

Global routing
--------------

G1 and R1 routed globally with the platform's adjustment of 0.25 on M2 to M7
and no overflow in any layer. Usage was 16% overall, 24% on M2 and M3.

====== ========= ======== =========
layer  resource  demand   usage
====== ========= ======== =========
M2     1,213,863 291,375  24.0%
M3     1,589,638 391,466  24.6%
M4     1,231,264 245,383  19.9%
M5     1,443,174 124,126   8.6%
M6     1,157,342 197,300  17.0%
M7     1,171,989   6,322   0.5%
====== ========= ======== =========

Setup at the slow corner read -47.9 ps (G1) and -46.3 ps (R1) before the
repair at global route, and +4.6 ps and +14.1 ps after it.

Detailed routing of R1
----------------------

R1's detailed routing was stopped in its twelfth pass. The markers fell from
30,102 after the first pass to 1,355 after the fourth and then stalled (1,128
after the tenth, 1,034 after the eleventh). Every remaining marker lay at the
west and east bus pins, between y = 80 and 120 um (``route_drc.rpt-10``):

=========================== =======
rule                        markers
=========================== =======
rect only (M4)              345
metal spacing (M4, M5)      314
end-of-line keep-out (M5)   274
short (M5 to M7)            52
end-of-line spacing (M5)    25
cut spacing (V3, V4)        19
=========================== =======

The even bus bits had an M4 pin on every track (0.096 um), so the vias that
take them up to M5 could not keep their end-of-line distance. The M4 pins now
take every other track (0.192 um), which needs 27.6 um of the 45.8 um bus
channel, and the register interface's pins start above them. R2 is the run of
the committed flow with that floorplan.
